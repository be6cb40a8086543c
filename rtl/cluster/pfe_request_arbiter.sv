// Line request arbiter

module pfe_request_arbiter
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        block,

  input  logic [CORES_PER_PART-1:0]                   demand_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]     demand_thread,
  input  logic [CORES_PER_PART-1:0][SLOT_W-1:0]       demand_slot,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] demand_thread_select,
  input  logic [CORES_PER_PART-1:0][SLOTS-1:0]        demand_slot_select,
  input  logic [CORES_PER_PART-1:0]                   demand_gen,
  input  logic [CORES_PER_PART-1:0][ADDR_W-1:0]       demand_addr,
  input  logic [CORES_PER_PART-1:0][BANKS-1:0]        demand_bank,

  input  logic                                        align_valid,
  input  logic [CORE_W-1:0]                           align_core,
  input  logic [THREAD_W-1:0]                         align_thread,
  input  logic [STAGE_W-1:0]                          align_entry,
  input  logic [ADDR_W-1:0]                           align_addr,
  input  logic [BANKS-1:0]                            align_bank,
  output logic                                        align_issued,

  input  logic                                        expand_valid,
  input  logic [CORE_W-1:0]                           expand_core,
  input  logic [CORES_PER_PART-1:0]                   expand_core_select,
  input  logic [THREAD_W-1:0]                         expand_thread,
  input  logic [THREAD_SPACE-1:0]                     expand_thread_select,
  input  logic [SLOT_W-1:0]                           expand_slot,
  input  logic [SLOTS-1:0]                            expand_slot_select,
  input  logic [ADDR_W-1:0]                           expand_addr,
  input  logic [BANKS-1:0]                            expand_bank,
  input  logic                                        expand_fetchable,
  input  logic                                        expand_wait,
  input  logic                                        expand_gen,
  output logic                                        expand_done,

  output logic [CORES_PER_PART-1:0]                   issue_valid,
  output logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] issue_thread,
  output logic [CORES_PER_PART-1:0][SLOTS-1:0]        issue_slot,

  input  logic [BANKS-1:0]                            req_credit,
  output logic                                        req_valid,
  output logic [ADDR_W-1:0]                           req_addr,
  output logic [TAG_W-1:0]                            req_tag,

  output logic                                        credits_home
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

  // Count request credits per bank. The count takes each grant a cycle
  // late, from a register, and the credit flag makes up for the grant of
  // the last cycle. So neither the count nor the flag waits for this
  // cycle's grant.
  logic [BANKS-1:0][CREDIT_W-1:0] credits;
  logic [BANKS-1:0]               credits_many;
  logic [BANKS-1:0]               credits_some;
  logic [BANKS-1:0]               taken;
  logic [BANKS-1:0]               has_credit;
  logic                           grant_valid;
  logic [BANKS-1:0]               grant_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [CREDIT_W-1:0] count;

    assign count = credits[bank] + CREDIT_W'(credit_in[bank]) - CREDIT_W'(taken[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[bank] <= CREDIT_W'(VOQ_DEPTH);
        credits_many[bank] <= 1'b1;
        credits_some[bank] <= 1'b1;
        taken[bank] <= 1'b0;
      end else begin
        credits[bank] <= count;
        credits_many[bank] <= count > CREDIT_W'(1);
        credits_some[bank] <= count != '0;
        taken[bank] <= grant_valid && grant_bank[bank];
      end
    end
  end

  assign has_credit = credits_many | (credits_some & ~taken);
  assign credits_home = credits == {BANKS{CREDIT_W'(VOQ_DEPTH)}} && taken == '0;

  // Keep a private copy of the last grant for the compares below, to split
  // the fan-out of the issue registers, which reach every tracker bank
  logic                      recent_valid;
  logic [CORES_PER_PART-1:0] recent_core;
  logic [THREAD_SPACE-1:0]   recent_thread;
  logic [SLOTS-1:0]          recent_slot;

  // Find eligible requests. A slot fetch reaches the tracker a cycle after
  // its grant, and each candidate was checked a cycle before it is offered.
  // Grants from two cycles back and releases are taken out where the
  // candidates are registered, so only the grant of the last cycle is
  // compared here.
  logic [CORES_PER_PART-1:0] demand_ok;
  logic                      align_ok;
  logic                      expand_recent;
  logic                      expand_ok;

  always_comb begin
    for (int core = 0; core < CORES_PER_PART; core++) begin
      logic recent;
      recent = recent_valid && recent_core[core]
               && (recent_thread & demand_thread_select[core]) != '0
               && (recent_slot & demand_slot_select[core]) != '0;
      demand_ok[core] = demand_valid[core] && (demand_bank[core] & has_credit) != '0 && !recent;
    end
    align_ok = align_valid && (align_bank & has_credit) != '0;
    expand_recent = recent_valid && (recent_core & expand_core_select) != '0
                    && (recent_thread & expand_thread_select) != '0
                    && (recent_slot & expand_slot_select) != '0;
    expand_ok = expand_valid && expand_fetchable && (expand_bank & has_credit) != '0 && !expand_recent;
  end

  // Rotate over the cores' demand fetches, which go first, then the aligner,
  // then the template expander. The rotation mask marks the cores after
  // the last one granted.
  logic [CORES_PER_PART-1:0] rotate_mask;
  logic                      demand_pick;
  logic [CORES_PER_PART-1:0] demand_grant;

  function automatic logic [CORES_PER_PART-1:0] first_one(input logic [CORES_PER_PART-1:0] value);
    logic [CORES_PER_PART-1:0] result;
    logic                      found;
    result = '0;
    found = 1'b0;
    for (int index = 0; index < CORES_PER_PART; index++) begin
      result[index] = value[index] && !found;
      found = found || value[index];
    end
    return result;
  endfunction

  always_comb begin
    logic [CORES_PER_PART-1:0] masked;
    masked = demand_ok & rotate_mask;
    demand_pick = demand_ok != '0;
    demand_grant = masked != '0 ? first_one(masked) : first_one(demand_ok);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= '1;
    end else if (!block && demand_pick) begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        rotate_mask[core] <= (demand_grant & ((CORES_PER_PART'(1) << core) - 1'b1)) != '0;
      end
    end
  end

  logic pick_align;
  logic pick_expand;

  assign pick_align = !demand_pick && align_ok;
  assign pick_expand = !demand_pick && !align_ok && expand_ok;
  assign grant_valid = !block && (demand_pick || align_ok || expand_ok);
  assign align_issued = !block && pick_align;

  // Drop template lines whose slot needs no fetch, or whose slot a demand
  // fetch took in the last cycle
  assign expand_done = expand_valid
                       && ((!block && pick_expand) || (!expand_fetchable && !expand_wait) || expand_recent);

  // Steer the granted request to the pins
  logic [ADDR_W-1:0]         grant_addr;
  logic [TAG_W-1:0]          grant_tag;
  logic [THREAD_SPACE-1:0]   grant_thread;
  logic [SLOTS-1:0]          grant_slot;

  always_comb begin
    grant_addr = '0;
    grant_tag = '0;
    grant_bank = '0;
    grant_thread = '0;
    grant_slot = '0;
    for (int core = 0; core < CORES_PER_PART; core++) begin
      if (demand_grant[core]) begin
        grant_addr = grant_addr | demand_addr[core];
        grant_tag = grant_tag | slot_tag(CORE_W'(core), demand_thread[core], demand_slot[core],
                                         demand_gen[core]);
        grant_bank = grant_bank | demand_bank[core];
        grant_thread = grant_thread | demand_thread_select[core];
        grant_slot = grant_slot | demand_slot_select[core];
      end
    end
    if (pick_align) begin
      grant_addr = grant_addr | align_addr;
      grant_tag = grant_tag | align_tag(align_core, align_thread, align_entry);
      grant_bank = grant_bank | align_bank;
    end
    if (pick_expand) begin
      grant_addr = grant_addr | expand_addr;
      grant_tag = grant_tag | slot_tag(expand_core, expand_thread, expand_slot, expand_gen);
      grant_bank = grant_bank | expand_bank;
      grant_thread = grant_thread | expand_thread_select;
      grant_slot = grant_slot | expand_slot_select;
    end
  end

  // Register the request at the pins, and the slot fetch for the tracker
  // with a copy for each core, to split its fan-out over the banks
  logic                      grant_fetch;
  logic [CORES_PER_PART-1:0] grant_core;

  assign grant_fetch = !block && (demand_pick || pick_expand);
  assign grant_core = demand_pick ? demand_grant : expand_core_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      issue_valid <= '0;
      recent_valid <= 1'b0;
    end else begin
      req_valid <= grant_valid;
      issue_valid <= grant_core & {CORES_PER_PART{grant_fetch}};
      recent_valid <= grant_fetch;
    end
  end

  always_ff @(posedge clk) begin
    req_addr <= grant_addr;
    req_tag <= grant_tag;
    issue_thread <= {CORES_PER_PART{grant_thread}};
    issue_slot <= {CORES_PER_PART{grant_slot}};
    recent_core <= grant_core;
    recent_thread <= grant_thread;
    recent_slot <= grant_slot;
  end

endmodule
