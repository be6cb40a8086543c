// Release reports to the top

module pfe_release_report
  import pfe_pkg::*;
  import pfe_cluster_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [CORES_PER_PART-1:0]                 release_valid,
  input  logic [CORES_PER_PART-1:0][THREAD_W-1:0]   release_thread,
  input  logic [CORES_PER_PART-1:0][THREAD_SPACE-1:0] thread_clean,

  input  logic                                      issue_valid,
  input  logic [CORE_W-1:0]                         issue_core,
  input  logic [THREAD_W-1:0]                       issue_thread,

  input  logic                                      align_busy,
  input  logic [CORE_W-1:0]                         align_core,
  input  logic [THREAD_W-1:0]                       align_thread,

  output logic                                      rel_valid,
  output logic [CORE_W-1:0]                         rel_core,
  output logic [THREAD_W-1:0]                       rel_thread,

  output logic                                      idle
);

  logic [CORES_PER_PART-1:0][THREADS-1:0] pending;
  logic                                   report;
  logic [CORE_W-1:0]                      report_core;
  logic [THREAD_W-1:0]                    report_thread;

  // Report a thread once no line of it is in flight, counting a fetch that
  // is granted but not yet in the tracker, and the aligner holds none of it
  always_comb begin
    report = 1'b0;
    report_core = '0;
    report_thread = '0;
    for (int core = CORES_PER_PART - 1; core >= 0; core--) begin
      for (int thread = THREADS - 1; thread >= 0; thread--) begin
        logic granted;
        logic aligning;
        granted = issue_valid && issue_core == CORE_W'(core) && issue_thread == THREAD_W'(thread);
        aligning = align_busy && align_core == CORE_W'(core) && align_thread == THREAD_W'(thread);
        if (pending[core][thread] && thread_clean[core][thread] && !granted && !aligning) begin
          report = 1'b1;
          report_core = CORE_W'(core);
          report_thread = THREAD_W'(thread);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int core = 0; core < CORES_PER_PART; core++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          if (release_valid[core] && release_thread[core] == THREAD_W'(thread)) begin
            pending[core][thread] <= 1'b1;
          end else if (report && report_core == CORE_W'(core) && report_thread == THREAD_W'(thread)) begin
            pending[core][thread] <= 1'b0;
          end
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
