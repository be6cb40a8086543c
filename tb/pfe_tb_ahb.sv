// AHB-Lite master for the testbench

`timescale 1ns/1ps

module pfe_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import pfe_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // transfer list for one pipelined sequence
  localparam int LIST_SIZE = 16;
  logic        list_write [LIST_SIZE];
  logic [11:0] list_addr  [LIST_SIZE];
  logic [31:0] list_wdata [LIST_SIZE];
  logic [2:0]  list_size  [LIST_SIZE];
  logic [31:0] list_rdata [LIST_SIZE];
  logic        list_error [LIST_SIZE];
  int          list_waits [LIST_SIZE];

  // Outputs change this long after the edge of hclk, clear of the edge at
  // which the design samples them.
  localparam real DRIVE_DELAY = 0.1;

  bit busy = 0;
  bit aborted = 0;
  int unsigned max_waits = 0;

  // time of the edge that sampled the first address phase of a list
  real address_ns = 0.0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
  endtask

  task automatic drive_address(input int index);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = list_write[index];
    haddr = list_addr[index];
    hsize = list_size[index];
  endtask

  // Run list entries 0 to count-1 back to back, each address phase in the
  // data phase of the one before. Returns early with aborted set when
  // hresetn falls.
  // With immediate set the caller is already at an edge of hclk, and the
  // first address phase is driven at once.
  task automatic run_list(input int count, input bit immediate = 0);
    int next_address;
    int in_data;
    int waits;
    wait (!busy);
    busy = 1;
    aborted = 0;
    if (!immediate) begin
      @(posedge hclk);
    end
    if (!hresetn && !immediate) begin
      aborted = 1;
      busy = 0;
      return;
    end
    #(DRIVE_DELAY);
    drive_address(0);
    next_address = 1;
    in_data = -1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        drive_idle();
        aborted = 1;
        busy = 0;
        return;
      end
      if (hreadyout) begin
        if (in_data < 0) begin
          address_ns = $realtime;
        end
        if (in_data >= 0) begin
          list_rdata[in_data] = hrdata;
          list_error[in_data] = hresp;
          list_waits[in_data] = waits;
          if (waits > max_waits) begin
            max_waits = waits;
          end
          if (in_data == count - 1) begin
            busy = 0;
            return;
          end
        end
        in_data = next_address - 1;
        waits = 0;
        #(DRIVE_DELAY);
        hwdata = list_wdata[in_data];
        if (next_address < count) begin
          drive_address(next_address);
          next_address++;
        end else begin
          drive_idle();
        end
      end else begin
        waits++;
        if (waits > 2000) begin
          fail($sformatf("AHB transfer at 0x%03h has no response after 2000 cycles", list_addr[in_data]));
          #(DRIVE_DELAY);
          drive_idle();
          busy = 0;
          aborted = 1;
          return;
        end
      end
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    list_write[0] = 1'b1;
    list_addr[0] = addr;
    list_wdata[0] = data;
    list_size[0] = 3'd2;
    run_list(1);
    if (!aborted && list_error[0]) begin
      fail($sformatf("AHB write to 0x%03h got an ERROR response", addr));
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    list_write[0] = 1'b0;
    list_addr[0] = addr;
    list_wdata[0] = '0;
    list_size[0] = 3'd2;
    run_list(1);
    data = list_rdata[0];
    if (!aborted && list_error[0]) begin
      fail($sformatf("AHB read of 0x%03h got an ERROR response", addr));
    end
  endtask

  // Read in the cycle after the current edge of hclk.
  task automatic read_now(input logic [11:0] addr, output logic [31:0] data);
    list_write[0] = 1'b0;
    list_addr[0] = addr;
    list_wdata[0] = '0;
    list_size[0] = 3'd2;
    run_list(1, 1);
    data = list_rdata[0];
    if (!aborted && list_error[0]) begin
      fail($sformatf("AHB read of 0x%03h got an ERROR response", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    read(addr, data);
    if (!aborted && ((data ^ expected) & mask) != 0) begin
      fail($sformatf("AHB read of 0x%03h gave 0x%08h, expected 0x%08h", addr, data & mask, expected & mask));
    end
  endtask

  // Issue one transfer of any size and return its response.
  task automatic raw(input logic write_flag, input logic [11:0] addr, input logic [2:0] size,
                     input logic [31:0] data, output logic [31:0] rdata, output logic error);
    list_write[0] = write_flag;
    list_addr[0] = addr;
    list_wdata[0] = data;
    list_size[0] = size;
    run_list(1);
    rdata = list_rdata[0];
    error = list_error[0];
  endtask

  // protocol checks
  logic error_first = 1'b0;
  logic data_phase = 1'b0;
  logic hwrite_data = 1'b0;
  int reset_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is not high while hresetn is low");
      end
      error_first <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      reset_edges <= 0;
      if ($isunknown({hreadyout, hresp})) begin
        fail("ahb_hreadyout or ahb_hresp is unknown");
      end
      if (error_first && !(hresp && hreadyout)) begin
        fail("ERROR response is not two cycles long");
      end
      if (hresp && !data_phase) begin
        fail("ahb_hresp is high outside a data phase");
      end
      if (data_phase && hreadyout && !hresp && !hwrite_data && $isunknown(hrdata)) begin
        fail("ahb_hrdata is unknown at the end of a read");
      end
      error_first <= hresp && !hreadyout;
      if (hreadyout) begin
        data_phase <= hsel && htrans == NONSEQ;
        hwrite_data <= hwrite;
      end
    end
  end

endmodule
