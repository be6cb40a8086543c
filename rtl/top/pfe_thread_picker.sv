// Thread picker

module pfe_thread_picker
  import pfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      dispatch_open,
  input  logic                      hdr_valid,
  output logic                      hdr_ready,
  input  logic [CORES*8-1:0]        thread_enable,

  output logic                      pick,
  output logic [PART_W-1:0]         pick_part,
  output logic [CORE_W-1:0]         pick_core,
  output logic [THREAD_W-1:0]       pick_thread,

  input  logic [PARTS-1:0]          release_valid,
  input  logic [PARTS*CORE_W-1:0]   release_core,
  input  logic [PARTS*THREAD_W-1:0] release_thread,
  input  logic [PARTS-1:0]          credit_return,

  output logic                      credits_home
);

  localparam int PART_THREADS = CORES_PER_PART * 8;
  localparam int CREDIT_W = $clog2(DSP_CREDITS + 1);

  // Thread t of core c in partition p is bit 8c + t of that partition's vector
  logic [PARTS-1:0][PART_THREADS-1:0] busy;
  logic [PARTS-1:0][PART_THREADS-1:0] release_mask;
  logic [PART_THREADS-1:0]   present;

  // Next thread each partition would give
  logic [PARTS-1:0]          candidate_valid;
  logic [CORES_PER_PART-1:0] candidate_core [PARTS];
  logic [7:0]                candidate_thread [PARTS];
  logic [CORES_PER_PART-1:0] last_core [PARTS];

  logic                      stay_valid [PARTS];
  logic [CORES_PER_PART-1:0] stay_core [PARTS];
  logic [7:0]                stay_thread [PARTS];
  logic                      taken_valid [PARTS];
  logic [CORES_PER_PART-1:0] taken_core [PARTS];
  logic [7:0]                taken_thread [PARTS];

  logic [PARTS-1:0][CREDIT_W-1:0] credit;
  logic [PARTS-1:0]          credit_ok;
  logic [PARTS-1:0]          available;
  logic [PARTS-1:0]          part_grant;
  logic [PARTS-1:0]          last_part;
  logic [PARTS-1:0]          taken;

  // Threads above THREADS do not exist
  always_comb begin
    for (int index = 0; index < PART_THREADS; index++) begin
      present[index] = (index % 8) < THREADS;
    end
  end

  // Rotate over cores, then take the lowest free thread
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] first;
    for (int index = 0; index < 8; index++) begin
      first[index] = bits[index] && (bits & ((8'd1 << index) - 8'd1)) == '0;
    end
    return first;
  endfunction

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [PART_THREADS-1:0]   free_now;
    logic [PART_THREADS-1:0]   free_after;
    logic [PART_THREADS-1:0]   candidate_bits;
    logic [CORES_PER_PART-1:0] core_free_now;
    logic [CORES_PER_PART-1:0] core_free_after;

    always_comb begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        for (int thread = 0; thread < 8; thread++) begin
          candidate_bits[8*core + thread] = candidate_core[part][core] && candidate_thread[part][thread];
        end
      end
    end

    assign free_now = thread_enable[part*PART_THREADS +: PART_THREADS] & present & ~busy[part];
    assign free_after = free_now & ~candidate_bits;

    always_comb begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        core_free_now[core] = |free_now[8*core +: 8];
        core_free_after[core] = |free_after[8*core +: 8];
      end
    end

    // Without a pick the rotation keeps its place
    pfe_rr_arbiter #(
      .WIDTH (CORES_PER_PART)
    ) u_stay (
      .request    (core_free_now),
      .last_grant (last_core[part]),
      .grant      (stay_core[part])
    );

    // After a pick the rotation moves past the picked core, which loses the thread
    pfe_rr_arbiter #(
      .WIDTH (CORES_PER_PART)
    ) u_taken (
      .request    (core_free_after),
      .last_grant (candidate_core[part]),
      .grant      (taken_core[part])
    );

    always_comb begin
      stay_thread[part] = '0;
      taken_thread[part] = '0;
      for (int core = 0; core < CORES_PER_PART; core++) begin
        stay_thread[part] = stay_thread[part] | (stay_core[part][core] ? lowest(free_now[8*core +: 8]) : '0);
        taken_thread[part] = taken_thread[part] | (taken_core[part][core] ? lowest(free_after[8*core +: 8]) : '0);
      end
    end

    assign stay_valid[part] = |core_free_now;
    assign taken_valid[part] = |core_free_after;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[part] <= 1'b0;
        candidate_core[part] <= '0;
        candidate_thread[part] <= '0;
        last_core[part] <= '0;
      end else if (taken[part]) begin
        candidate_valid[part] <= taken_valid[part];
        candidate_core[part] <= taken_core[part];
        candidate_thread[part] <= taken_thread[part];
        last_core[part] <= candidate_core[part];
      end else begin
        candidate_valid[part] <= stay_valid[part];
        candidate_core[part] <= stay_core[part];
        candidate_thread[part] <= stay_thread[part];
      end
    end

    // Set busy on a pick, clear it on a release report
    always_comb begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        for (int thread = 0; thread < 8; thread++) begin
          release_mask[part][8*core + thread] = release_valid[part]
            && release_core[part*CORE_W +: CORE_W] == CORE_W'(core)
            && release_thread[part*THREAD_W +: THREAD_W] == THREAD_W'(thread);
        end
      end
    end

    // Busy registers exist for threads below THREADS only
    for (genvar index = 0; index < PART_THREADS; index++) begin : g_busy
      if (index % 8 < THREADS) begin : g_present
        logic stored;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            stored <= 1'b0;
          end else begin
            stored <= (stored || (taken[part] && candidate_bits[index])) && !release_mask[part][index];
          end
        end

        assign busy[part][index] = stored;
      end else begin : g_absent
        assign busy[part][index] = 1'b0;
      end
    end

    // Dispatch credits. credit_ok registers that one is left, which keeps
    // the count's compare off hdr_ready.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[part] <= CREDIT_W'(DSP_CREDITS);
        credit_ok[part] <= 1'b1;
      end else begin
        if (taken[part] && !credit_return[part]) begin
          credit[part] <= credit[part] - CREDIT_W'(1);
        end else if (credit_return[part] && !taken[part]) begin
          credit[part] <= credit[part] + CREDIT_W'(1);
        end
        if (taken[part]) begin
          credit_ok[part] <= credit[part] > CREDIT_W'(1) || credit_return[part];
        end else begin
          credit_ok[part] <= credit[part] != '0 || credit_return[part];
        end
      end
    end

    assign available[part] = candidate_valid[part] && credit_ok[part];

    // A release names a busy thread, and a pick a free one
    assert property (@(posedge clk) disable iff (!rst_n)
      (release_mask[part] & ~busy[part]) == '0);
    assert property (@(posedge clk) disable iff (!rst_n)
      !(taken[part] && (candidate_bits & busy[part]) != '0));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(credit_return[part] && credit[part] == CREDIT_W'(DSP_CREDITS)));
    assert property (@(posedge clk) disable iff (!rst_n)
      credit_ok[part] == (credit[part] != '0));
  end

  // Rotate over partitions
  pfe_rr_arbiter #(
    .WIDTH (PARTS)
  ) u_part (
    .request    (available),
    .last_grant (last_part),
    .grant      (part_grant)
  );

  assign hdr_ready = dispatch_open && available != '0;
  assign pick = hdr_valid && hdr_ready;
  assign taken = pick ? part_grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_part <= '0;
    end else if (pick) begin
      last_part <= part_grant;
    end
  end

  // Encode the granted partition's candidate
  always_comb begin
    pick_part = '0;
    pick_core = '0;
    pick_thread = '0;
    for (int part = 0; part < PARTS; part++) begin
      if (part_grant[part]) begin
        pick_part = pick_part | PART_W'(part);
        for (int core = 0; core < CORES_PER_PART; core++) begin
          if (candidate_core[part][core]) begin
            pick_core = pick_core | CORE_W'(core);
          end
        end
        for (int thread = 0; thread < 8; thread++) begin
          if (candidate_thread[part][thread]) begin
            pick_thread = pick_thread | THREAD_W'(thread);
          end
        end
      end
    end
  end

  always_comb begin
    credits_home = 1'b1;
    for (int part = 0; part < PARTS; part++) begin
      credits_home = credits_home && credit[part] == CREDIT_W'(DSP_CREDITS);
    end
  end

endmodule
