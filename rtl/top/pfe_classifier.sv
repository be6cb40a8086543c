// Ternary classifier

module pfe_classifier
  import pfe_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [SIDE_W-1:0]  in_side,
  input  logic [KEY_W-1:0]   in_key,

  output logic               out_valid,
  output logic [SIDE_W-1:0]  out_side,
  output logic [CLASS_W-1:0] out_class,

  input  logic               rule_write,
  input  logic               rule_read,
  input  logic [7:0]         rule_addr,
  input  logic [31:0]        rule_wdata,
  output logic               rule_rvalid,
  output logic [31:0]        rule_rdata,

  output logic               active
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = RULES / GROUPS;

  localparam logic [1:0] FIELD_VALUE_LO = 2'd0;
  localparam logic [1:0] FIELD_VALUE_HI = 2'd1;
  localparam logic [1:0] FIELD_MASK_LO = 2'd2;
  localparam logic [1:0] FIELD_CTRL = 2'd3;

  logic [31:0]        value_lo [RULES];
  logic [7:0]         value_hi [RULES];
  logic [31:0]        mask_lo [RULES];
  logic [7:0]         mask_hi [RULES];
  logic [CLASS_W-1:0] rule_class [RULES];
  logic [RULES-1:0]   rule_valid;

  logic               write_strobe;
  logic [7:0]         write_addr;
  logic [31:0]        write_data;
  logic [31:0]        write_word;

  // Register the write, whose data fans out to every rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= rule_write;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= rule_addr;
    write_word <= rule_wdata;
  end

  // Write a rule's class a cycle after the rest of its CTRL word. The group
  // stage reads the class a cycle after the match stage reads the other
  // fields, so a header always pairs a rule's match and class from one table.
  logic               class_strobe;
  logic [5:0]         class_rule;
  logic [CLASS_W-1:0] class_word;
  logic [CLASS_W-1:0] class_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_strobe <= 1'b0;
    end else begin
      class_strobe <= write_strobe && write_addr[1:0] == FIELD_CTRL;
    end
  end

  always_ff @(posedge clk) begin
    class_rule <= write_addr[7:2];
    class_word <= write_word[13:8];
  end

  // Rule table, one gated clock per field
  // Reset loads zero through the write path, so every field gate opens in reset.
  assign write_data = rst_n ? write_word : '0;
  assign class_data = rst_n ? class_word : '0;

  for (genvar rule = 0; rule < RULES; rule++) begin : g_rule
    logic [3:0] field_enable;
    logic [3:0] field_clk;
    logic       class_enable;
    logic       class_clk;

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign field_enable[field] = !rst_n
                                || (write_strobe && write_addr == {6'(rule), 2'(field)});

      pfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (field_enable[field]),
        .scan_en   (scan_en),
        .gated_clk (field_clk[field])
      );
    end

    assign class_enable = !rst_n || (class_strobe && class_rule == 6'(rule));

    pfe_clock_gate u_class_gate (
      .clk       (clk),
      .enable    (class_enable),
      .scan_en   (scan_en),
      .gated_clk (class_clk)
    );

    logic [31:0]        stored_value_lo;
    logic [7:0]         stored_value_hi;
    logic [31:0]        stored_mask_lo;
    logic [7:0]         stored_mask_hi;
    logic [CLASS_W-1:0] stored_class;
    logic               stored_valid;

    always_ff @(posedge field_clk[FIELD_VALUE_LO]) begin
      stored_value_lo <= write_data;
    end

    always_ff @(posedge field_clk[FIELD_VALUE_HI]) begin
      stored_value_hi <= write_data[7:0];
    end

    always_ff @(posedge field_clk[FIELD_MASK_LO]) begin
      stored_mask_lo <= write_data;
    end

    always_ff @(posedge field_clk[FIELD_CTRL]) begin
      stored_mask_hi <= write_data[7:0];
      stored_valid <= write_data[31];
    end

    always_ff @(posedge class_clk) begin
      stored_class <= class_data;
    end

    assign value_lo[rule] = stored_value_lo;
    assign value_hi[rule] = stored_value_hi;
    assign mask_lo[rule] = stored_mask_lo;
    assign mask_hi[rule] = stored_mask_hi;
    assign rule_class[rule] = stored_class;
    assign rule_valid[rule] = stored_valid;
  end

  // Rule read-back, in two steps: the addressed rule's four fields, then
  // the field. The rule is decoded into a one-hot register first, so that
  // the 64-way select starts from flops.
  logic              read_pending;
  logic              fields_valid;
  logic [RULES-1:0]  read_rule;
  logic [1:0]        read_field;
  logic [1:0]        field_select;
  logic [31:0]       field_value_lo;
  logic [7:0]        field_value_hi;
  logic [31:0]       field_mask_lo;
  logic [14:0]       field_ctrl;
  logic [31:0]       read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fields_valid <= 1'b0;
      rule_rvalid <= 1'b0;
    end else begin
      read_pending <= rule_read;
      fields_valid <= read_pending;
      rule_rvalid <= fields_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int rule = 0; rule < RULES; rule++) begin
      read_rule[rule] <= rule_addr[7:2] == 6'(rule);
    end
    read_field <= rule_addr[1:0];
  end

  always_ff @(posedge clk) begin
    logic [31:0] value_lo_word;
    logic [7:0]  value_hi_word;
    logic [31:0] mask_lo_word;
    logic [14:0] ctrl_word;
    value_lo_word = '0;
    value_hi_word = '0;
    mask_lo_word = '0;
    ctrl_word = '0;
    for (int rule = 0; rule < RULES; rule++) begin
      value_lo_word = value_lo_word | (read_rule[rule] ? value_lo[rule] : '0);
      value_hi_word = value_hi_word | (read_rule[rule] ? value_hi[rule] : '0);
      mask_lo_word = mask_lo_word | (read_rule[rule] ? mask_lo[rule] : '0);
      ctrl_word = ctrl_word | (read_rule[rule] ? {rule_valid[rule], rule_class[rule], mask_hi[rule]} : '0);
    end
    field_value_lo <= value_lo_word;
    field_value_hi <= value_hi_word;
    field_mask_lo <= mask_lo_word;
    field_ctrl <= ctrl_word;
    field_select <= read_field;
  end

  always_comb begin
    case (field_select)
      FIELD_VALUE_LO: read_word = field_value_lo;
      FIELD_VALUE_HI: read_word = {24'h0, field_value_hi};
      FIELD_MASK_LO:  read_word = field_mask_lo;
      default:        read_word = {field_ctrl[14], 17'h0, field_ctrl[13:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    rule_rdata <= read_word;
  end

  // Match stage. Each half of the key is compared into a register of its
  // own, and the group stage joins them, because the key's fan-out to every
  // rule leaves no time for a 40-bit compare in the same cycle.
  localparam int KEY_LO_W = 20;

  logic              m_valid;
  logic [SIDE_W-1:0] m_side;
  logic [RULES-1:0]  m_hit_lo;
  logic [RULES-1:0]  m_hit_hi;
  logic [RULES-1:0]  m_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_side <= in_side;
    for (int rule = 0; rule < RULES; rule++) begin
      logic [KEY_W-1:0] differ;
      differ = (in_key ^ {value_hi[rule], value_lo[rule]}) & {mask_hi[rule], mask_lo[rule]};
      m_hit_lo[rule] <= differ[KEY_LO_W-1:0] == '0;
      m_hit_hi[rule] <= rule_valid[rule] && differ[KEY_W-1:KEY_LO_W] == '0;
    end
  end

  assign m_hit = m_hit_lo & m_hit_hi;

  // Take the first hit in each group of eight
  logic               g_valid;
  logic [SIDE_W-1:0]  g_side;
  logic [GROUPS-1:0]  g_any;
  logic [CLASS_W-1:0] g_class [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    g_side <= m_side;
    for (int group = 0; group < GROUPS; group++) begin
      logic [CLASS_W-1:0] first_class;
      first_class = '0;
      for (int member = GROUP_SIZE - 1; member >= 0; member--) begin
        if (m_hit[group * GROUP_SIZE + member]) begin
          first_class = rule_class[group * GROUP_SIZE + member];
        end
      end
      g_any[group] <= |m_hit[group * GROUP_SIZE +: GROUP_SIZE];
      g_class[group] <= first_class;
    end
  end

  // Take the first group with a hit, else class 0
  logic [CLASS_W-1:0] final_class;

  always_comb begin
    final_class = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (g_any[group]) begin
        final_class = g_class[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_side <= g_side;
    out_class <= final_class;
  end

  assign active = m_valid || g_valid || out_valid;

endmodule
