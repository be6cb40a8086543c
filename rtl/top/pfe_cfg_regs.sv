// Configuration and status registers

module pfe_cfg_regs
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    request,
  input  logic [11:2]             request_addr,
  input  logic                    request_write,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic                    link_up,
  output logic [31:0]             response_rdata,

  output logic                    dispatch_enable,
  output logic [CORES*8-1:0]      thread_enable,

  output logic                    rule_write,
  output logic                    rule_read,
  output logic [7:0]              rule_addr,
  output logic [31:0]             rule_wdata,
  input  logic                    rule_rvalid,
  input  logic [31:0]             rule_rdata,

  output logic                    tmpl_valid,
  output logic                    tmpl_write,
  output logic [PART_W-1:0]       tmpl_part,
  output logic [CFG_ADDR_W-1:0]   tmpl_addr,
  output logic [31:0]             tmpl_wdata,
  input  logic                    tmpl_done,
  input  logic [31:0]             tmpl_rdata,

  output logic                    bist_request,
  output logic                    refused_clear,
  input  logic                    bist_running,
  input  logic                    bist_status_done,
  input  logic                    bist_status_refused,
  input  logic                    bist_status_pass,
  input  logic [MACROS-1:0]       bist_fail_flags,
  input  logic [MACROS*6-1:0]     bist_fail_addrs,

  input  logic                    engine_idle,
  input  logic                    quiet,
  input  logic                    test_mode,
  input  logic                    hdr_accepted
);

  localparam logic [31:0] BLOCK_ID = 32'h5046_4501;
  localparam int THREAD_WORDS = CORES * 8 / 32;

  // word index within the first 256 bytes
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_TMPL_SEL = 6'h03;
  localparam logic [5:0] WORD_DISPATCH_COUNT = 6'h04;
  localparam logic [5:0] WORD_BIST_CTRL = 6'h08;
  localparam logic [5:0] WORD_BIST_STATUS = 6'h09;
  localparam logic [5:0] WORD_BIST_FAIL_LO = 6'h0A;
  localparam logic [5:0] WORD_BIST_FAIL_HI = 6'h0B;

  // cycles until the request synchronizer shows the live flag after reset
  localparam int SETTLE_CYCLES = 2;

  typedef enum logic [2:0] {
    LINK_DOWN,
    IDLE,
    ACCESS,
    RULE_WAIT,
    TMPL_WAIT,
    DONE
  } state_t;

  state_t                   state;
  logic [SETTLE_CYCLES-1:0] settle;
  logic                     request_sync;
  logic                     abandoned;
  logic [11:2]              access_addr;
  logic [63:0]              access_word;
  logic                     access_write;
  logic                     access_ignored;
  logic [31:0]              access_wdata;
  logic [PART_W-1:0]        template_select;
  logic [31:0]              dispatch_count;

  logic                     access_local;
  logic                     access_rule;
  logic                     access_template;
  logic [1:0]               group;
  logic [5:0]               word;
  logic                     template_absent;
  logic                     local_write;
  logic [31:0]              local_rdata;
  logic                     finish;
  logic                     answer;

  // Synchronize the request flag
  pfe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Decode the captured address
  assign access_template = access_addr[11];
  assign access_rule = access_addr[11:10] == 2'b01;
  assign access_local = access_addr[11:10] == 2'b00;
  assign group = access_addr[9:8];
  assign word = access_addr[7:2];
  assign template_absent = !access_write && int'(template_select) >= PARTS;
  assign local_write = state == ACCESS && access_local && access_write && !access_ignored;

  // Read the local registers. The word comes from a one-hot copy of the
  // address, decoded as the request is taken, so that the wide selects start
  // from flops.
  always_comb begin
    local_rdata = '0;
    case (group)
      2'd0: begin
        local_rdata = local_rdata | (access_word[WORD_ID] ? BLOCK_ID : '0);
        local_rdata = local_rdata | (access_word[WORD_CTRL] ? {31'b0, dispatch_enable} : '0);
        local_rdata = local_rdata | (access_word[WORD_STATUS] ? {29'b0, bist_running, quiet, engine_idle} : '0);
        local_rdata = local_rdata | (access_word[WORD_TMPL_SEL] ? {{(32 - PART_W){1'b0}}, template_select} : '0);
        local_rdata = local_rdata | (access_word[WORD_DISPATCH_COUNT] ? dispatch_count : '0);
        local_rdata = local_rdata | (access_word[WORD_BIST_STATUS]
                                     ? {28'b0, bist_status_pass, bist_status_refused, bist_running, bist_status_done}
                                     : '0);
        local_rdata = local_rdata | (access_word[WORD_BIST_FAIL_LO] ? bist_fail_flags[31:0] : '0);
        local_rdata = local_rdata | (access_word[WORD_BIST_FAIL_HI]
                                     ? {{(64 - MACROS){1'b0}}, bist_fail_flags[MACROS-1:32]} : '0);
      end
      2'd1: begin
        for (int macro = 0; macro < MACROS; macro++) begin
          local_rdata = local_rdata | (access_word[macro] ? {26'b0, bist_fail_addrs[6*macro +: 6]} : '0);
        end
      end
      2'd2: begin
        for (int index = 0; index < THREAD_WORDS; index++) begin
          local_rdata = local_rdata | (access_word[index] ? thread_enable[32*index +: 32] : '0);
        end
      end
      default: local_rdata = '0;
    endcase
  end

  // An access ends with an answer only if hclk still holds its request
  assign finish = (state == ACCESS && (access_local || (access_rule && access_write)
                                       || (access_template && (template_absent || access_ignored))))
                  || (state == RULE_WAIT && rule_rvalid)
                  || (state == TMPL_WAIT && tmpl_done);
  assign answer = request_sync && !abandoned;

  // Handshake and access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      settle <= '0;
      link_up <= 1'b0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      access_addr <= '0;
      access_word <= 64'(1);
      access_write <= 1'b0;
      access_ignored <= 1'b0;
      access_wdata <= '0;
    end else begin
      settle <= {settle[SETTLE_CYCLES-2:0], 1'b1};

      case (state)
        // Wait for the request flag to be seen low, so that a request
        // answered just before the reset is not performed twice
        LINK_DOWN: begin
          if (settle[SETTLE_CYCLES-1] && !request_sync) begin
            link_up <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            access_addr <= request_addr;
            access_word <= 64'(1) << request_addr[7:2];
            access_write <= request_write;
            access_ignored <= test_mode && (request_write || request_addr[11]);
            access_wdata <= request_wdata;
            abandoned <= 1'b0;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (access_rule && !access_write) begin
            state <= RULE_WAIT;
          end else if (access_template && !template_absent && !access_ignored) begin
            state <= TMPL_WAIT;
          end
        end

        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: ;
      endcase

      // Note a request dropped by an hclk reset while the access runs
      if ((state == ACCESS || state == RULE_WAIT || state == TMPL_WAIT) && !request_sync) begin
        abandoned <= 1'b1;
      end

      if (finish) begin
        if (answer) begin
          acknowledge <= 1'b1;
          state <= DONE;
        end else begin
          state <= IDLE;
        end
      end
    end
  end

  // Load the answer. No reset, so that a clk reset never changes it while
  // hclk may be sampling it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (state == ACCESS) begin
        response_rdata <= access_local ? local_rdata : '0;
      end else if (state == RULE_WAIT && rule_rvalid) begin
        response_rdata <= rule_rdata;
      end else if (state == TMPL_WAIT && tmpl_done) begin
        response_rdata <= tmpl_rdata;
      end
    end
  end

  // Issue the classifier and template strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_write <= 1'b0;
      rule_read <= 1'b0;
      tmpl_valid <= 1'b0;
    end else begin
      rule_write <= state == ACCESS && access_rule && access_write && !access_ignored;
      rule_read <= state == ACCESS && access_rule && !access_write;
      tmpl_valid <= state == ACCESS && access_template && !template_absent && !access_ignored;
    end
  end

  assign rule_addr = access_addr[9:2];
  assign rule_wdata = access_wdata;
  assign tmpl_write = access_write;
  assign tmpl_part = template_select;
  assign tmpl_addr = access_addr[10:2];
  assign tmpl_wdata = access_wdata;

  // Write the local registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_enable <= 1'b1;
      template_select <= '0;
      bist_request <= 1'b0;
      refused_clear <= 1'b0;
    end else begin
      bist_request <= local_write && group == 2'd0 && word == WORD_BIST_CTRL && access_wdata[0];
      refused_clear <= local_write && group == 2'd0 && word == WORD_BIST_STATUS && access_wdata[2];

      if (local_write && group == 2'd0 && word == WORD_CTRL) begin
        dispatch_enable <= access_wdata[0];
      end

      if (local_write && group == 2'd0 && word == WORD_TMPL_SEL) begin
        template_select <= access_wdata[PART_W-1:0];
      end

    end
  end

  // Thread enables, with a register only for threads below THREADS
  for (genvar index = 0; index < CORES * 8; index++) begin : g_thread
    if (index % 8 < THREADS) begin : g_present
      logic stored;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stored <= 1'b1;
        end else if (local_write && group == 2'd2 && int'(word) == index / 32) begin
          stored <= access_wdata[index % 32];
        end
      end

      assign thread_enable[index] = stored;
    end else begin : g_absent
      assign thread_enable[index] = 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) access_word == 64'(1) << access_addr[7:2]);

  // Count accepted headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_count <= '0;
    end else if (hdr_accepted) begin
      dispatch_count <= dispatch_count + 32'd1;
    end
  end

endmodule
