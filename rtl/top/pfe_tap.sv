// Test access port

module pfe_tap #(
  parameter int STATUS_BITS = 298
) (
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,
  output logic                   test_mode,

  output logic                   start_request,
  input  logic                   start_acknowledge,
  output logic                   status_request,
  input  logic                   status_acknowledge,
  input  logic [STATUS_BITS-1:0] status_snapshot
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B1E_0001;

  // instruction codes
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_MODE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;

  // controller states with the standard encoding
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [3:0]             instruction_shift;
  logic [3:0]             instruction;
  logic [31:0]            idcode_shift;
  logic                   bypass_shift;
  logic                   control_shift;
  logic [STATUS_BITS-1:0] status_shift;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   data_out;
  logic                   tap_rst_n;
  logic                   start_acknowledge_sync;
  logic                   status_acknowledge_sync;
  logic                   start_update;
  logic                   start_wanted;
  logic                   start_issue;
  logic                   start_pending;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  // Update the instruction and test mode on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode <= instruction_shift == SCAN_MODE;
    end
  end

  // Data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      bypass_shift <= 1'b0;
      control_shift <= 1'b0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       idcode_shift <= IDCODE_VALUE;
        MBIST_CTRL:   control_shift <= 1'b0;
        MBIST_STATUS: status_shift <= status_copy;
        default:      bypass_shift <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       idcode_shift <= {tap_tdi, idcode_shift[31:1]};
        MBIST_CTRL:   control_shift <= tap_tdi;
        MBIST_STATUS: status_shift <= {tap_tdi, status_shift[STATUS_BITS-1:1]};
        default:      bypass_shift <= tap_tdi;
      endcase
    end
  end

  // Drive tdo from the falling edge
  always_comb begin
    case (instruction)
      IDCODE:       data_out = idcode_shift[0];
      MBIST_CTRL:   data_out = control_shift;
      MBIST_STATUS: data_out = status_shift[0];
      default:      data_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_out;
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // Synchronize the answers from clk
  pfe_reset_sync u_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .rst_sync_n  (tap_rst_n)
  );

  pfe_sync u_start_acknowledge_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .async_in (start_acknowledge),
    .sync_out (start_acknowledge_sync)
  );

  pfe_sync u_status_acknowledge_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  // Hold a start until clk has taken the previous one
  assign start_update = state == UPDATE_DR && instruction == MBIST_CTRL && control_shift;
  assign start_wanted = start_pending || start_update;
  assign start_issue = start_wanted && !start_request && !start_acknowledge_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_pending <= start_wanted && !start_issue;
      if (start_issue) begin
        start_request <= 1'b1;
      end else if (start_acknowledge_sync) begin
        start_request <= 1'b0;
      end
    end
  end

  // Refresh the status copy continuously. The snapshot in clk is stable
  // from its acknowledge until this side drops the request, so the copy is
  // taken only while both are high.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_request <= 1'b0;
      status_copy <= '0;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
      status_copy <= status_snapshot;
    end else if (!status_request && !status_acknowledge_sync) begin
      status_request <= 1'b1;
    end
  end

endmodule
