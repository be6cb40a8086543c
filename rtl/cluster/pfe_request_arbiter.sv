// Line request arbiter

module pfe_request_arbiter
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     block,

  input  logic [CORES_PER_PART-1:0]                demand_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]  demand_thread,
  input  logic [CORES_PER_PART-1:0][SLOT_W-1:0]    demand_slot,
  input  logic [CORES_PER_PART-1:0]                demand_gen,
  input  logic [CORES_PER_PART-1:0][ADDR_W-1:0]    demand_addr,
  input  logic [CORES_PER_PART-1:0][BANK_W-1:0]    demand_bank,

  input  logic                                     align_valid,
  input  logic [CORE_W-1:0]                        align_core,
  input  logic [THREAD_W-1:0]                      align_thread,
  input  logic [STAGE_W-1:0]                       align_entry,
  input  logic [ADDR_W-1:0]                        align_addr,
  input  logic [BANK_W-1:0]                        align_bank,
  output logic                                     align_issued,

  input  logic                                     expand_valid,
  input  logic [CORE_W-1:0]                        expand_core,
  input  logic [THREAD_W-1:0]                      expand_thread,
  input  logic [SLOT_W-1:0]                        expand_slot,
  input  logic [ADDR_W-1:0]                        expand_addr,
  input  logic [BANK_W-1:0]                        expand_bank,
  input  logic                                     expand_check_fetchable,
  input  logic                                     expand_check_wait,
  input  logic                                     expand_check_gen,
  output logic                                     expand_done,

  input  logic [CORES_PER_PART-1:0]                release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]  release_thread,

  output logic                                     issue_valid,
  output logic [CORE_W-1:0]                        issue_core,
  output logic [THREAD_W-1:0]                      issue_thread,
  output logic [SLOT_W-1:0]                        issue_slot,

  input  logic [BANKS-1:0]                         req_credit,
  output logic                                     req_valid,
  output logic [ADDR_W-1:0]                        req_addr,
  output logic [TAG_W-1:0]                         req_tag,

  output logic                                     credits_home
);

  localparam int CREDIT_W = $clog2(VOQ_DEPTH + 1);

  // Register credit returns at the pins
  logic [BANKS-1:0] credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= req_credit;
    end
  end

  // Count request credits per bank
  logic [BANKS-1:0][CREDIT_W-1:0] credits;
  logic [BANKS-1:0]               has_credit;
  logic                           grant_valid;
  logic [BANK_W-1:0]              grant_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic take;

    assign take = grant_valid && grant_bank == BANK_W'(bank);
    assign has_credit[bank] = credits[bank] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[bank] <= CREDIT_W'(VOQ_DEPTH);
      end else if (credit_in[bank] && !take) begin
        credits[bank] <= credits[bank] + 1'b1;
      end else if (take && !credit_in[bank]) begin
        credits[bank] <= credits[bank] - 1'b1;
      end
    end
  end

  assign credits_home = credits == {BANKS{CREDIT_W'(VOQ_DEPTH)}};

  // Compare the grants of the last two cycles and the releases of the last
  // cycle with each candidate. Slot fetches reach the tracker a cycle after
  // their grant, and the candidates were checked a cycle before it.
  logic                                    grant_slot;
  logic [CORE_W-1:0]                       grant_core;
  logic [THREAD_W-1:0]                     grant_thread;
  logic [SLOT_W-1:0]                       grant_slot_index;
  logic                                    issue_late_valid;
  logic [CORE_W-1:0]                       issue_late_core;
  logic [THREAD_W-1:0]                     issue_late_thread;
  logic [SLOT_W-1:0]                       issue_late_slot;
  logic [CORES_PER_PART-1:0]               release_late_valid;
  logic [CORES_PER_PART-1:0][THREAD_W-1:0] release_late_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_late_valid <= 1'b0;
      release_late_valid <= '0;
    end else begin
      issue_valid <= grant_slot;
      issue_late_valid <= issue_valid;
      release_late_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_core <= grant_core;
    issue_thread <= grant_thread;
    issue_slot <= grant_slot_index;
    issue_late_core <= issue_core;
    issue_late_thread <= issue_thread;
    issue_late_slot <= issue_slot;
    release_late_thread <= release_thread;
  end

  function automatic logic recent(
    input logic [CORE_W-1:0]   core,
    input logic [THREAD_W-1:0] thread,
    input logic [SLOT_W-1:0]   slot
  );
    logic hit;
    hit = (issue_valid && issue_core == core && issue_thread == thread && issue_slot == slot)
          || (issue_late_valid && issue_late_core == core && issue_late_thread == thread
              && issue_late_slot == slot);
    for (int other = 0; other < CORES_PER_PART; other++) begin
      if (release_late_valid[other] && CORE_W'(other) == core
          && release_late_thread[other] == thread) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // Register the tracker check of the template candidate
  logic expand_fetchable;
  logic expand_wait;
  logic expand_gen;

  always_ff @(posedge clk) begin
    expand_fetchable <= expand_check_fetchable;
    expand_wait <= expand_check_wait;
    expand_gen <= expand_check_gen;
  end

  // Find eligible requests
  logic [CORES_PER_PART-1:0] demand_ok;
  logic                      align_ok;
  logic                      expand_ok;

  always_comb begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      demand_ok[core] = demand_valid[core] && has_credit[demand_bank[core]]
                        && !recent(CORE_W'(core), demand_thread[core], demand_slot[core]);
    end
    align_ok = align_valid && has_credit[align_bank];
    expand_ok = expand_valid && expand_fetchable && has_credit[expand_bank]
                && !recent(expand_core, expand_thread, expand_slot);
  end

  // Rotate over the cores' demand fetches, which go first, then the aligner,
  // then the template expander
  logic [CORE_W-1:0] next_core;
  logic              demand_pick;
  logic [CORE_W-1:0] demand_core;

  always_comb begin
    demand_pick = 1'b0;
    demand_core = '0;
    for (int step = CORES_PER_PART - 1; step >= 0; step--) begin
      int core;
      core = (int'(next_core) + step) % CORES_PER_PART;
      if (demand_ok[core]) begin
        demand_pick = 1'b1;
        demand_core = CORE_W'(core);
      end
    end
  end

  logic pick_align;
  logic pick_expand;

  assign pick_align = !demand_pick && align_ok;
  assign pick_expand = !demand_pick && !align_ok && expand_ok;
  assign grant_valid = !block && (demand_pick || align_ok || expand_ok);
  assign align_issued = grant_valid && pick_align;

  // Drop template lines whose slot needs no fetch
  assign expand_done = expand_valid
                       && ((grant_valid && pick_expand)
                           || (!expand_fetchable && !expand_wait));

  always_comb begin
    grant_slot = 1'b0;
    grant_core = demand_core;
    grant_thread = demand_thread[demand_core];
    grant_slot_index = demand_slot[demand_core];
    grant_bank = demand_bank[demand_core];
    if (demand_pick) begin
      grant_slot = !block;
    end else if (pick_align) begin
      grant_core = align_core;
      grant_thread = align_thread;
      grant_bank = align_bank;
    end else begin
      grant_slot = !block && pick_expand;
      grant_core = expand_core;
      grant_thread = expand_thread;
      grant_slot_index = expand_slot;
      grant_bank = expand_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_core <= '0;
    end else if (!block && demand_pick) begin
      next_core <= demand_core == CORE_W'(CORES_PER_PART - 1) ? '0 : demand_core + 1'b1;
    end
  end

  // Register the request at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_pick) begin
      req_addr <= demand_addr[demand_core];
      req_tag <= slot_tag(demand_core, demand_thread[demand_core], demand_slot[demand_core],
                          demand_gen[demand_core]);
    end else if (align_ok) begin
      req_addr <= align_addr;
      req_tag <= align_tag(align_core, align_thread, align_entry);
    end else begin
      req_addr <= expand_addr;
      req_tag <= slot_tag(expand_core, expand_thread, expand_slot, expand_gen);
    end
  end

endmodule
