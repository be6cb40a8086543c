// Partition memory BIST engine

module pfe_mbist_engine
  import pfe_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       bist_start,
  output logic                                       bist_done,
  output logic [MACROS_PER_PART-1:0]                 bist_fail,
  output logic [MACROS_PER_PART-1:0][MEM_ADDR_W-1:0] bist_fail_addr,

  output logic                                       active,
  output logic                                       active_next,
  output logic                                       clear,
  output logic                                       mem_ce,
  output logic                                       mem_we,
  output logic [MEM_ADDR_W-1:0]                      mem_addr,
  output logic [LINE_W-1:0]                          mem_wdata,
  input  logic [MACROS_PER_PART-1:0][LINE_W-1:0]     mem_rdata
);

  // Register the reset for the engine, to split its fan-out
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Run six March C- elements, from up w0 to down r0
  localparam int ELEMENTS = 6;
  localparam int DRAIN_CYCLES = 3;

  logic                    start_in;
  logic                    running;
  logic [2:0]              element;
  logic [MEM_ADDR_W-1:0]   address;
  logic                    second;
  logic [1:0]              drain;
  logic                    draining;

  // Register the start at its pin
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      start_in <= 1'b0;
    end else begin
      start_in <= bist_start;
    end
  end

  // Decode the operation of this cycle
  logic element_down;
  logic element_read;
  logic element_write;
  logic read_value;
  logic write_value;
  logic do_read;
  logic last_op;
  logic last_address;

  always_comb begin
    element_down = element >= 3'd3;
    element_read = element != 3'd0;
    element_write = element != 3'(ELEMENTS - 1);
    read_value = element == 3'd2 || element == 3'd4;
    write_value = element == 3'd1 || element == 3'd3;
    do_read = element_read && !second;
    last_address = element_down ? address == '0 : address == '1;
    last_op = !(element_read && element_write && !second);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start_in && !running && !draining) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          if (element == 3'(ELEMENTS - 1)) begin
            running <= 1'b0;
          end else begin
            element <= element + 1'b1;
            address <= element + 1'b1 >= 3'd3 ? '1 : '0;
          end
        end else begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  // Drive every macro's BIST path from registers
  logic op_read;
  logic op_expect;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      op_read <= 1'b0;
    end else begin
      mem_ce <= running;
      mem_we <= running && !do_read;
      op_read <= running && do_read;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= address;
    mem_wdata <= {LINE_W{write_value}};
    op_expect <= read_value;
  end

  // Compare each macro's read data a cycle after the macro
  logic                  macro_read;
  logic                  macro_expect;
  logic [MEM_ADDR_W-1:0] macro_addr;
  logic [MACROS_PER_PART-1:0] mismatch;
  logic                  compare_valid;
  logic [MEM_ADDR_W-1:0] compare_addr;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      macro_read <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      macro_read <= op_read;
      compare_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_expect <= op_expect;
    macro_addr <= mem_addr;
    compare_addr <= macro_addr;
    for (int macro = 0; macro < MACROS_PER_PART; macro++) begin
      mismatch[macro] <= mem_rdata[macro] != {LINE_W{macro_expect}};
    end
  end

  // Keep the first failing address of each macro
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_fail <= '0;
      bist_fail_addr <= '0;
    end else if (start_in && !running && !draining) begin
      bist_fail <= '0;
      bist_fail_addr <= '0;
    end else if (compare_valid) begin
      for (int macro = 0; macro < MACROS_PER_PART; macro++) begin
        if (mismatch[macro] && !bist_fail[macro]) begin
          bist_fail[macro] <= 1'b1;
          bist_fail_addr[macro] <= compare_addr;
        end
      end
    end
  end

  // Drain the compare pipeline, then finish. Send the clear two cycles ahead
  // of done, so the tracker, which registers it once more, and the class
  // flags are clear by then.
  assign draining = drain != '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      drain <= '0;
      bist_done <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (start_in && !running && !draining) begin
        bist_done <= 1'b0;
      end
      if (running && last_op && last_address && element == 3'(ELEMENTS - 1)) begin
        drain <= 2'(DRAIN_CYCLES);
      end else if (draining) begin
        drain <= drain - 1'b1;
        clear <= drain == 2'd3;
        bist_done <= bist_done || drain == 2'd1;
      end
    end
  end

  // Keep the macros on the BIST path until the last read is compared
  assign active_next = local_rst_n && (running || draining || (start_in && !active));

  always_ff @(posedge clk) begin
    active <= active_next;
  end

endmodule
