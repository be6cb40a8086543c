// Template access fan-out

module pfe_cfg_fanout
  import pfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  tmpl_valid,
  input  logic                  tmpl_write,
  input  logic [PART_W-1:0]     tmpl_part,
  input  logic [CFG_ADDR_W-1:0] tmpl_addr,
  input  logic [31:0]           tmpl_wdata,
  output logic                  tmpl_done,
  output logic [31:0]           tmpl_rdata,

  input  logic                  bist_start,

  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [PART_W-1:0]     cfg_part,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [31:0]           cfg_wdata,
  output logic                  cfg_bist_start,

  input  logic [PARTS-1:0]      cfg_rvalid,
  input  logic [PARTS*32-1:0]   cfg_rdata,

  output logic                  empty
);

  logic [PARTS-1:0] waiting;
  logic [PARTS-1:0] waiting_next;
  logic             orphan_read;
  logic [31:0]      answer;

  // Spine bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_bist_start <= 1'b0;
    end else begin
      cfg_valid <= tmpl_valid && !orphan_read;
      cfg_bist_start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= tmpl_write;
    cfg_part <= tmpl_part;
    cfg_addr <= tmpl_addr;
    cfg_wdata <= tmpl_wdata;
  end

  // A read of a partition that does not exist completes at once with zero
  assign orphan_read = !tmpl_write && tmpl_part >= PART_W'(PARTS);

  // Wait for every partition on a write, the selected one on a read
  always_comb begin
    waiting_next = waiting & ~cfg_rvalid;
    if (tmpl_valid && tmpl_write) begin
      waiting_next = '1;
    end else if (tmpl_valid) begin
      for (int part = 0; part < PARTS; part++) begin
        waiting_next[part] = tmpl_part == PART_W'(part);
      end
    end
  end

  always_comb begin
    answer = '0;
    for (int part = 0; part < PARTS; part++) begin
      answer = answer | (cfg_rvalid[part] ? cfg_rdata[part*32 +: 32] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      tmpl_done <= 1'b0;
    end else begin
      waiting <= waiting_next;
      tmpl_done <= (waiting != '0 && (waiting & ~cfg_rvalid) == '0) || (tmpl_valid && orphan_read);
    end
  end

  // Keep the read data, writes answer with zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmpl_rdata <= '0;
    end else if (tmpl_valid) begin
      tmpl_rdata <= '0;
    end else if (cfg_rvalid != '0 && !cfg_write) begin
      tmpl_rdata <= answer;
    end
  end

  assign empty = waiting == '0 && !cfg_valid && !tmpl_done;

  // One access at a time, and answers only from partitions asked
  assert property (@(posedge clk) disable iff (!rst_n) !(tmpl_valid && waiting != '0));
  assert property (@(posedge clk) disable iff (!rst_n) (cfg_rvalid & ~waiting) == '0);

endmodule
