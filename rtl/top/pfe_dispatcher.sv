// Header dispatcher

module pfe_dispatcher
  import pfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      hdr_valid,
  output logic                      hdr_ready,
  input  logic [HDR_W-1:0]          hdr_data,
  input  logic [ADDR_W-1:0]         hdr_handle,
  input  logic [LEN_W-1:0]          hdr_length,
  output logic                      hdr_accepted,

  input  logic                      dispatch_enable,
  input  logic                      bist_running,
  input  logic                      quiet,
  input  logic [CORES*8-1:0]        thread_enable,

  input  logic                      rule_write,
  input  logic                      rule_read,
  input  logic [7:0]                rule_addr,
  input  logic [31:0]               rule_wdata,
  output logic                      rule_rvalid,
  output logic [31:0]               rule_rdata,

  output logic                      dsp_valid,
  output logic [PART_W-1:0]         dsp_part,
  output logic [CORE_W-1:0]         dsp_core,
  output logic [THREAD_W-1:0]       dsp_thread,
  output logic [ADDR_W-1:0]         dsp_handle,
  output logic [LEN_W-1:0]          dsp_length,
  output logic [CLASS_W-1:0]        dsp_class,
  output logic [OFFSET_W-1:0]       dsp_l2,
  output logic [OFFSET_W-1:0]       dsp_l3,
  output logic [OFFSET_W-1:0]       dsp_l4,

  input  logic [PARTS-1:0]          release_valid,
  input  logic [PARTS*CORE_W-1:0]   release_core,
  input  logic [PARTS*THREAD_W-1:0] release_thread,
  input  logic [PARTS-1:0]          credit_return,

  output logic                      empty
);

  localparam int PICK_W = PART_W + CORE_W + THREAD_W;
  localparam int PARSE_SIDE_W = PICK_W + ADDR_W + LEN_W;
  localparam int CLASS_SIDE_W = PARSE_SIDE_W + 3 * OFFSET_W;

  // Dispatch gate, registered to keep the ready path short
  // The reset term drops hdr_ready as soon as rst_n is asserted, before the
  // first clock edge in reset clears the picker.
  logic dispatch_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_open <= 1'b0;
    end else begin
      dispatch_open <= dispatch_enable && !bist_running && !quiet;
    end
  end

  // Thread picker
  logic                pick;
  logic [PART_W-1:0]   pick_part;
  logic [CORE_W-1:0]   pick_core;
  logic [THREAD_W-1:0] pick_thread;
  logic                credits_home;

  pfe_thread_picker u_picker (
    .clk            (clk),
    .rst_n          (rst_n),
    .dispatch_open  (dispatch_open && rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .thread_enable  (thread_enable),
    .pick           (pick),
    .pick_part      (pick_part),
    .pick_core      (pick_core),
    .pick_thread    (pick_thread),
    .release_valid  (release_valid),
    .release_core   (release_core),
    .release_thread (release_thread),
    .credit_return  (credit_return),
    .credits_home   (credits_home)
  );

  // Header register at the pins
  logic                    header_valid;
  logic [HDR_W-1:0]        header_window;
  logic [PARSE_SIDE_W-1:0] header_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    header_window <= hdr_data;
    header_side <= {pick_part, pick_core, pick_thread, hdr_handle, hdr_length};
  end

  assign hdr_accepted = header_valid;

  // Parse
  logic                    parsed_valid;
  logic [PARSE_SIDE_W-1:0] parsed_side;
  logic [KEY_W-1:0]        parsed_key;
  logic [OFFSET_W-1:0]     parsed_l2;
  logic [OFFSET_W-1:0]     parsed_l3;
  logic [OFFSET_W-1:0]     parsed_l4;
  logic                    parser_active;

  pfe_parser #(
    .SIDE_W (PARSE_SIDE_W)
  ) u_parser (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (header_valid),
    .in_side   (header_side),
    .in_window (header_window),
    .out_valid (parsed_valid),
    .out_side  (parsed_side),
    .out_key   (parsed_key),
    .out_l2    (parsed_l2),
    .out_l3    (parsed_l3),
    .out_l4    (parsed_l4),
    .active    (parser_active)
  );

  // Classify, the last register is the dispatch output
  logic [CLASS_SIDE_W-1:0] classified_side;
  logic                    classifier_active;

  pfe_classifier #(
    .SIDE_W (CLASS_SIDE_W)
  ) u_classifier (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (parsed_valid),
    .in_side     ({parsed_side, parsed_l2, parsed_l3, parsed_l4}),
    .in_key      (parsed_key),
    .out_valid   (dsp_valid),
    .out_side    (classified_side),
    .out_class   (dsp_class),
    .rule_write  (rule_write),
    .rule_read   (rule_read),
    .rule_addr   (rule_addr),
    .rule_wdata  (rule_wdata),
    .rule_rvalid (rule_rvalid),
    .rule_rdata  (rule_rdata),
    .active      (classifier_active)
  );

  assign {dsp_part, dsp_core, dsp_thread, dsp_handle, dsp_length, dsp_l2, dsp_l3, dsp_l4} = classified_side;

  assign empty = !header_valid && !parser_active && !classifier_active && credits_home;

endmodule
