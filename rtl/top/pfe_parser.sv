// Header parser

module pfe_parser
  import pfe_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [SIDE_W-1:0]   in_side,
  input  logic [HDR_W-1:0]    in_window,

  output logic                out_valid,
  output logic [SIDE_W-1:0]   out_side,
  output logic [KEY_W-1:0]    out_key,
  output logic [OFFSET_W-1:0] out_l2,
  output logic [OFFSET_W-1:0] out_l3,
  output logic [OFFSET_W-1:0] out_l4,

  output logic                active
);

  localparam int WINDOW_BYTES = HDR_W / 8;

  // Later stages keep only the bytes they still read
  localparam int L2_LOW = 8 * 14;
  localparam int L4_LOW = 8 * 16;

  // L3 handling decided by the L2 stage
  localparam logic [1:0] MODE_OTHER = 2'd0;
  localparam logic [1:0] MODE_IPV4 = 2'd1;
  localparam logic [1:0] MODE_IPV6 = 2'd2;
  localparam logic [1:0] MODE_VERSION = 2'd3;

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_IPV4 = 2'd1;
  localparam logic [1:0] KIND_IPV6 = 2'd2;

  function automatic logic [7:0] window_byte(input logic [HDR_W-1:0] window, input int index);
    if (index >= WINDOW_BYTES) begin
      return 8'h00;
    end
    return window[8*index +: 8];
  endfunction

  function automatic logic [15:0] window_half(input logic [HDR_W-1:0] window, input int index);
    return {window_byte(window, index), window_byte(window, index + 1)};
  endfunction

  function automatic logic is_vlan_tpid(input logic [15:0] type_field);
    return type_field == 16'h8100 || type_field == 16'h88A8;
  endfunction

  // Find VLAN tags and the EtherType
  logic        l2_outer_tag;
  logic        l2_inner_tag;
  logic [15:0] l2_ethertype;
  logic [1:0]  l2_vlan_count;
  logic [5:0]  l2_bottom;

  logic              a_valid;
  logic [SIDE_W-1:0] a_side;
  logic [HDR_W-1:L2_LOW] a_window;
  logic [1:0]        a_vlan_count;
  logic              a_mpls;
  logic              a_ipv4;
  logic              a_ipv6;
  logic [5:0]        a_bottom;

  assign l2_outer_tag = is_vlan_tpid(window_half(in_window, 12));
  assign l2_inner_tag = l2_outer_tag && is_vlan_tpid(window_half(in_window, 16));
  assign l2_vlan_count = l2_inner_tag ? 2'd2 : (l2_outer_tag ? 2'd1 : 2'd0);

  always_comb begin
    if (l2_inner_tag) begin
      l2_ethertype = window_half(in_window, 20);
    end else if (l2_outer_tag) begin
      l2_ethertype = window_half(in_window, 16);
    end else begin
      l2_ethertype = window_half(in_window, 12);
    end
  end

  // Collect the bottom-of-stack bits of every label position
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      l2_bottom[index] = in_window[8 * (16 + 4 * index)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_side <= in_side;
    a_window <= in_window[HDR_W-1:L2_LOW];
    a_vlan_count <= l2_vlan_count;
    a_mpls <= l2_ethertype == 16'h8847 || l2_ethertype == 16'h8848;
    a_ipv4 <= l2_ethertype == 16'h0800;
    a_ipv6 <= l2_ethertype == 16'h86DD;
    a_bottom <= l2_bottom;
  end

  // Count MPLS labels and place L3
  logic [2:0] label_count;
  logic       label_bottom;
  logic [2:0] label_position;

  logic              b_valid;
  logic [SIDE_W-1:0] b_side;
  logic [HDR_W-1:L2_LOW] b_window;
  logic [1:0]        b_vlan_count;
  logic [2:0]        b_mpls_count;
  logic [2:0]        b_position;
  logic [1:0]        b_mode;

  // Pad the bottom-of-stack bits to eight, so that no index runs off the end
  logic [7:0] bottom_bits;

  assign bottom_bits = {2'b00, a_bottom};

  always_comb begin
    label_count = 3'd4;
    label_bottom = 1'b0;
    for (int label = 3; label >= 0; label--) begin
      if (bottom_bits[3'(a_vlan_count) + 3'(label)]) begin
        label_count = 3'(label + 1);
        label_bottom = 1'b1;
      end
    end
  end

  assign label_position = 3'(a_vlan_count) + (a_mpls ? label_count : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_side <= a_side;
    b_window <= a_window;
    b_vlan_count <= a_vlan_count;
    b_mpls_count <= a_mpls ? label_count : 3'd0;
    b_position <= label_position;
    if (a_mpls) begin
      b_mode <= label_bottom ? MODE_VERSION : MODE_OTHER;
    end else if (a_ipv4) begin
      b_mode <= MODE_IPV4;
    end else if (a_ipv6) begin
      b_mode <= MODE_IPV6;
    end else begin
      b_mode <= MODE_OTHER;
    end
  end

  // Read the IP header at 14 + 4 * position
  logic [7:0] ip_byte0;
  logic [5:0] ip_byte1_high;
  logic [7:0] ip_byte6;
  logic [7:0] ip_byte7;
  logic [7:0] ip_byte9;
  logic [3:0] ip_ihl;
  logic       ip_version4;
  logic       ip_version6;
  logic       ipv4;
  logic       ipv6;

  logic              c_valid;
  logic [SIDE_W-1:0] c_side;
  logic [HDR_W-1:L4_LOW] c_window;
  logic [1:0]        c_kind;
  logic [1:0]        c_vlan_count;
  logic [2:0]        c_mpls_count;
  logic [2:0]        c_position;
  logic              c_options;
  logic              c_fragment;
  logic [5:0]        c_dscp;
  logic [7:0]        c_protocol;
  logic [4:0]        c_l4_word;

  always_comb begin
    ip_byte0 = '0;
    ip_byte1_high = '0;
    ip_byte6 = '0;
    ip_byte7 = '0;
    ip_byte9 = '0;
    for (int position = 0; position < 7; position++) begin
      if (b_position == 3'(position)) begin
        ip_byte0 = window_byte({b_window, L2_LOW'(0)}, 14 + 4 * position);
        ip_byte1_high = b_window[8 * (15 + 4 * position) + 2 +: 6];
        ip_byte6 = window_byte({b_window, L2_LOW'(0)}, 20 + 4 * position);
        ip_byte7 = window_byte({b_window, L2_LOW'(0)}, 21 + 4 * position);
        ip_byte9 = window_byte({b_window, L2_LOW'(0)}, 23 + 4 * position);
      end
    end
  end

  assign ip_ihl = ip_byte0[3:0];
  assign ip_version4 = b_mode == MODE_IPV4 || (b_mode == MODE_VERSION && ip_byte0[7:4] == 4'd4);
  assign ip_version6 = b_mode == MODE_IPV6 || (b_mode == MODE_VERSION && ip_byte0[7:4] == 4'd6);
  assign ipv4 = ip_version4 && ip_ihl >= 4'd5;
  assign ipv6 = ip_version6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  // The L4 offset is 2 + 4 * c_l4_word
  always_ff @(posedge clk) begin
    c_side <= b_side;
    c_window <= b_window[HDR_W-1:L4_LOW];
    c_vlan_count <= b_vlan_count;
    c_mpls_count <= b_mpls_count;
    c_position <= b_position;
    if (ipv4) begin
      c_kind <= KIND_IPV4;
      c_options <= ip_ihl > 4'd5;
      c_fragment <= ip_byte6[5] || ip_byte6[4:0] != '0 || ip_byte7 != '0;
      c_dscp <= ip_byte1_high;
      c_protocol <= ip_byte9;
      c_l4_word <= 5'd3 + 5'(b_position) + 5'(ip_ihl);
    end else if (ipv6) begin
      c_kind <= KIND_IPV6;
      c_options <= 1'b0;
      c_fragment <= 1'b0;
      c_dscp <= {ip_byte0[3:0], ip_byte1_high[5:4]};
      c_protocol <= ip_byte6;
      c_l4_word <= 5'd13 + 5'(b_position);
    end else begin
      c_kind <= KIND_OTHER;
      c_options <= 1'b0;
      c_fragment <= 1'b0;
      c_dscp <= '0;
      c_protocol <= '0;
      c_l4_word <= 5'd3 + 5'(b_position);
    end
  end

  // Read the destination port at byte 4 * (c_l4_word + 1)
  logic        port_valid;
  logic [15:0] port;

  assign port_valid = (c_protocol == 8'd6 || c_protocol == 8'd17) && c_l4_word <= 5'd14;

  always_comb begin
    port = '0;
    for (int word = 3; word <= 14; word++) begin
      if (c_l4_word == 5'(word)) begin
        port = window_half({c_window, L4_LOW'(0)}, 4 * (word + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_side <= c_side;
    out_key <= {c_kind, c_vlan_count, c_mpls_count, c_options, c_fragment, port_valid,
                c_dscp, c_protocol, port_valid ? port : 16'h0000};
    out_l2 <= OFFSET_W'(14) + OFFSET_W'({c_vlan_count, 2'b00});
    out_l3 <= OFFSET_W'(14) + OFFSET_W'({c_position, 2'b00});
    out_l4 <= OFFSET_W'(2) + OFFSET_W'({c_l4_word, 2'b00});
  end

  assign active = a_valid || b_valid || c_valid || out_valid;

endmodule
