// Release reports to the top

module pfe_release_report
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [CORES_PER_PART-1:0]                   release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] release_select,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] thread_clean,

  input  logic [CORES_PER_PART-1:0]                   issue_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] issue_thread,

  input  logic                                        align_busy,
  input  logic [CORES_PER_PART-1:0]                   align_core,
  input  logic [THREAD_SPACE-1:0]                     align_thread,

  output logic                                        rel_valid,
  output logic [CORE_W-1:0]                           rel_core,
  output logic [THREAD_W-1:0]                         rel_thread,

  output logic                                        idle
);

  // Mark a released thread ready once no line of it is in flight, counting
  // a fetch that is granted but not yet in the tracker, and the aligner
  // holds none of it. Nothing new goes in flight for a thread once it is
  // released but a fetch granted in the cycle of its release, so a thread
  // once ready stays ready, and the flag is registered. That late fetch is
  // caught at the report by the grant register.
  logic [CORES_PER_PART-1:0][THREADS-1:0] pending;
  logic [CORES_PER_PART-1:0][THREADS-1:0] ready;
  logic [CORES_PER_PART-1:0][THREADS-1:0] reported;
  logic                                   report;
  logic [CORE_W-1:0]                      report_core;
  logic [THREAD_W-1:0]                    report_thread;

  // Report one ready thread
  always_comb begin
    report = 1'b0;
    report_core = '0;
    report_thread = '0;
    reported = '0;
    for (int core = CORES_PER_PART - 1; core >= 0; core--) begin
      for (int thread = THREADS - 1; thread >= 0; thread--) begin
        if (ready[core][thread] && !(issue_valid[core] && issue_thread[core][thread])) begin
          report = 1'b1;
          report_core = CORE_W'(core);
          report_thread = THREAD_W'(thread);
          reported = '0;
          reported[core][thread] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ready <= '0;
    end else begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          logic pending_next;
          logic granted;
          logic aligning;
          pending_next = (release_valid[core] && release_select[core][thread])
                         || (pending[core][thread] && !reported[core][thread]);
          granted = issue_valid[core] && issue_thread[core][thread];
          aligning = align_busy && align_core[core] && align_thread[thread];
          pending[core][thread] <= pending_next;
          ready[core][thread] <= pending_next && thread_clean[core][thread] && !granted && !aligning;
        end
      end
    end
  end

  // Register the report at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= report;
    end
  end

  always_ff @(posedge clk) begin
    rel_core <= report_core;
    rel_thread <= report_thread;
  end

  assign idle = pending == '0;

endmodule
