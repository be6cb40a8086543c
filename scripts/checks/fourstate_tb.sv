// Four-state reset bench

`timescale 1ns/1ps

module fourstate_tb;

  import pfe_tb_pkg::*;

  localparam int CORES = 36;
  localparam int PARTS = 6;
  localparam real CLK_PERIOD = 0.6666;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5046_4501;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic           hdr_valid = 1'b0;
  logic           hdr_ready;
  logic [511:0]   hdr_data = '0;
  logic [23:0]    hdr_handle = '0;
  logic [13:0]    hdr_length = 14'd256;

  logic [35:0]    core_rd_valid = '0;
  logic [35:0]    core_rd_ready;
  logic [107:0]   core_rd_thread = '0;
  logic [143:0]   core_rd_addr = '0;
  logic [143:0]   core_rd_tag = '0;
  logic [35:0]    core_rd_rvalid;
  logic [4607:0]  core_rd_rdata;
  logic [143:0]   core_rd_rtag;
  logic [35:0]    core_ed_ready;
  logic [35:0]    core_ds_valid;
  logic [107:0]   core_ds_thread;
  logic [35:0]    core_rl_valid = '0;
  logic [107:0]   core_rl_thread = '0;

  logic [7:0]     bank_req_valid;
  logic [191:0]   bank_req_addr;
  logic [119:0]   bank_req_tag;
  logic [7:0]     bank_ret_valid;
  logic [119:0]   bank_ret_tag;
  logic [2047:0]  bank_ret_data;

  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;

  logic           tap_tms;
  logic           tap_tdi;
  logic           tap_tdo;
  logic [27:0]    scan_out;

  pfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .trst_n          (trst_n),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_handle      (hdr_handle),
    .hdr_length      (hdr_length),
    .core_rd_valid   (core_rd_valid),
    .core_rd_ready   (core_rd_ready),
    .core_rd_thread  (core_rd_thread),
    .core_rd_addr    (core_rd_addr),
    .core_rd_tag     (core_rd_tag),
    .core_rd_rvalid  (core_rd_rvalid),
    .core_rd_rdata   (core_rd_rdata),
    .core_rd_rtag    (core_rd_rtag),
    .core_ed_valid   (36'd0),
    .core_ed_ready   (core_ed_ready),
    .core_ed_thread  (108'd0),
    .core_ed_offset  (288'd0),
    .core_ed_delta   (324'd0),
    .core_ds_valid   (core_ds_valid),
    .core_ds_thread  (core_ds_thread),
    .core_ds_handle  (),
    .core_ds_length  (),
    .core_ds_class   (),
    .core_ds_l2      (),
    .core_ds_l3      (),
    .core_ds_l4      (),
    .core_rl_valid   (core_rl_valid),
    .core_rl_thread  (core_rl_thread),
    .bank_req_valid  (bank_req_valid),
    .bank_req_addr   (bank_req_addr),
    .bank_req_tag    (bank_req_tag),
    .bank_ret_valid  (bank_ret_valid),
    .bank_ret_tag    (bank_ret_tag),
    .bank_ret_data   (bank_ret_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (1'b0),
    .scan_in         (28'd0),
    .scan_out        (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #1.0 hclk = ~hclk;
      end
      begin
        #3.1;
        forever #10.0 tck = ~tck;
      end
    join_none
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Packet memory, AHB master and TAP driver of the top-level bench
  int ret_issue [8];
  logic [23:0] ret_addr [8];

  pfe_tb_memory u_memory (
    .clk            (clk),
    .cycle          (cycle),
    .in_reset       (!rst_n),
    .check_enable   (1'b1),
    .bank_req_valid (bank_req_valid),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_tag   (bank_ret_tag),
    .bank_ret_data  (bank_ret_data),
    .ret_issue      (ret_issue),
    .ret_addr       (ret_addr)
  );

  pfe_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  pfe_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // Control signals between the top and each partition
  localparam int PART_CONTROLS = 16;
  localparam string PART_NAMES = "dsp_valid, dsp_credit, req_valid, req_credit, ret_valid, ret_credit, rel_valid, cfg_valid, cfg_rvalid";
  logic [PART_CONTROLS-1:0] part_control [PARTS];

  for (genvar part = 0; part < PARTS; part++) begin : g_probe
    assign part_control[part] = {
      dut.g_part[part].u_cluster.dsp_valid,
      dut.g_part[part].u_cluster.dsp_credit,
      dut.g_part[part].u_cluster.req_valid,
      dut.g_part[part].u_cluster.req_credit,
      dut.g_part[part].u_cluster.ret_valid,
      dut.g_part[part].u_cluster.ret_credit,
      dut.g_part[part].u_cluster.rel_valid,
      dut.g_part[part].u_cluster.cfg_valid,
      dut.g_part[part].u_cluster.cfg_rvalid
    };
  end

  // Unknown control outputs
  bit checking = 1'b0;
  string phase = "power-on reset";
  int unsigned samples = 0;
  int unsigned unknown = 0;

  function automatic void report_unknown(input string name, input string value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("fourstate: %0.3f ns, %s: %s is unknown (%s)", $realtime, phase, name, value);
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(hdr_ready)) begin
        report_unknown("hdr_ready", $sformatf("%b", hdr_ready));
      end
      if ($isunknown(core_rd_ready)) begin
        report_unknown("core_rd_ready", $sformatf("%b", core_rd_ready));
      end
      if ($isunknown(core_rd_rvalid)) begin
        report_unknown("core_rd_rvalid", $sformatf("%b", core_rd_rvalid));
      end
      if ($isunknown(core_ed_ready)) begin
        report_unknown("core_ed_ready", $sformatf("%b", core_ed_ready));
      end
      if ($isunknown(core_ds_valid)) begin
        report_unknown("core_ds_valid", $sformatf("%b", core_ds_valid));
      end
      if ($isunknown(bank_req_valid)) begin
        report_unknown("bank_req_valid", $sformatf("%b", bank_req_valid));
      end
      for (int part = 0; part < PARTS; part++) begin
        if ($isunknown(part_control[part])) begin
          report_unknown($sformatf("partition %0d boundary (%s)", part, PART_NAMES),
                         $sformatf("%b", part_control[part]));
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      report_unknown("ahb_hreadyout, ahb_hresp", $sformatf("%b", {ahb_hreadyout, ahb_hresp}));
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(tap_tdo)) begin
      report_unknown("tap_tdo", $sformatf("%b", tap_tdo));
    end
  end

  // Header source: a new known window after every acceptance
  bit traffic = 1'b0;
  int unsigned headers = 0;
  int unsigned answers = 0;
  int unsigned releases = 0;

  always @(posedge clk) begin
    if (rst_n && hdr_valid && hdr_ready === 1'b1) begin
      headers++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !traffic) begin
      hdr_valid <= 1'b0;
    end else if (!hdr_valid || hdr_ready) begin
      hdr_valid <= 1'b1;
      for (int word = 0; word < 16; word++) begin
        hdr_data[32*word +: 32] <= random_word();
      end
      hdr_handle <= hdr_handle + 24'd8;
    end
  end

  // Cores: read two words of each dispatched thread, then release it
  int held_thread [CORES][$];
  int reads_done [CORES];
  bit read_waiting [CORES];
  logic [3:0] next_tag [CORES];

  always @(posedge clk) begin
    core_rl_valid <= '0;
    for (int core = 0; core < CORES; core++) begin
      if (!rst_n) begin
        held_thread[core].delete();
        reads_done[core] = 0;
        read_waiting[core] = 1'b0;
        core_rd_valid[core] <= 1'b0;
      end else begin
        if (core_ds_valid[core] === 1'b1) begin
          held_thread[core].push_back(int'(core_ds_thread[3*core +: 3]));
        end
        if (core_rd_valid[core] && core_rd_ready[core] === 1'b1) begin
          core_rd_valid[core] <= 1'b0;
          read_waiting[core] = 1'b1;
        end else if (read_waiting[core] && core_rd_rvalid[core] === 1'b1) begin
          read_waiting[core] = 1'b0;
          reads_done[core]++;
          answers++;
          if (reads_done[core] == 2) begin
            core_rl_valid[core] <= 1'b1;
            releases++;
            core_rl_thread[3*core +: 3] <= 3'(held_thread[core].pop_front());
            reads_done[core] = 0;
          end
        end else if (!core_rd_valid[core] && !read_waiting[core] && held_thread[core].size() > 0) begin
          core_rd_valid[core] <= 1'b1;
          core_rd_thread[3*core +: 3] <= 3'(held_thread[core][0]);
          core_rd_addr[4*core +: 4] <= 4'(random_below(16));
          core_rd_tag[4*core +: 4] <= next_tag[core];
          next_tag[core] <= next_tag[core] + 4'd1;
        end
      end
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_rst_n(input int count);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(count);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic bus_check(input string when);
    logic [31:0] data;
    u_ahb.read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h %s", data, when));
    end
    u_ahb.read(REG_STATUS, data);
  endtask

  task automatic tap_check(input string when);
    u_tap.move(1'b0);
    u_tap.load_ir(4'b0001);
    u_tap.expect_idcode(when);
  endtask

  initial begin
    for (int core = 0; core < CORES; core++) begin
      reads_done[core] = 0;
      read_waiting[core] = 1'b0;
      next_tag[core] = '0;
    end
    $display("fourstate: all resets asserted");

    // Hold the design's assertions off until reset has reached its registers.
    // Their disable conditions are unknown before then.
    $assertoff(0, dut);

    // Power-on: every reset held long enough to reach the outputs
    #200.0;
    $asserton(0, dut);
    checking = 1'b1;
    $display("fourstate: checking control outputs from %0.1f ns", $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #5.0;
    trst_n = 1'b1;
    phase = "after power-on reset";
    wait_clk(40);
    traffic = 1'b1;
    bus_check("after power-on reset");
    tap_check("after power-on reset");
    wait_clk(400);
    $display("fourstate: traffic running, %0d bank requests so far", u_memory.requests);

    // clk reset alone, in mid-traffic
    phase = "clk reset";
    $display("fourstate: rst_n alone, 20 cycles in mid-traffic");
    pulse_rst_n(20);
    phase = "after clk reset";
    wait_clk(400);
    bus_check("after the clk reset");

    // hclk reset alone, during an AHB transfer
    phase = "hclk reset";
    $display("fourstate: hresetn alone, during an AHB read");
    fork
      begin
        logic [31:0] data;
        u_ahb.read(REG_STATUS, data);
      end
      begin
        repeat (2) @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
    phase = "after hclk reset";
    repeat (4) @(posedge hclk);
    bus_check("after the hclk reset");
    wait_clk(100);

    // tck reset alone, during a TAP scan
    phase = "tck reset";
    $display("fourstate: trst_n alone, during an IDCODE scan");
    fork
      begin
        logic [511:0] data_out;
        u_tap.move(1'b0);
        u_tap.shift_dr(32, '0, data_out, 12);
      end
      begin
        repeat (8) @(posedge tck);
        #3.0;
        trst_n = 1'b0;
        @(posedge tck);
        #3.0;
        trst_n = 1'b1;
      end
    join
    phase = "after tck reset";
    tap_check("after the tck reset");
    wait_clk(200);

    // Verdict
    traffic = 1'b0;
    wait_clk(100);
    $display("fourstate: %0d clk samples, %0d unknown control outputs, %0d bench errors", samples, unknown, errors);
    $display("fourstate: traffic of %0d headers, %0d reads answered, %0d releases, %0d bank requests",
             headers, answers, releases, u_memory.requests);
    if (headers == 0 || answers == 0 || releases == 0) begin
      fail("no traffic passed through the engine");
    end
    if (unknown == 0 && errors == 0 && samples > 0) begin
      $display("fourstate: PASS");
    end else begin
      $error("fourstate: FAIL");
    end
    $finish;
  end

endmodule
