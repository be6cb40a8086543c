// Parser unit test

`timescale 1ns/1ps

module top_parser_tb;
  import pfe_pkg::*;

  localparam int CASES_MAX = 512;
  localparam int RANDOM_CASES = 400;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [15:0]         in_side = '0;
  logic [HDR_W-1:0]    in_window = '0;
  logic                out_valid;
  logic [15:0]         out_side;
  logic [KEY_W-1:0]    out_key;
  logic [OFFSET_W-1:0] out_l2;
  logic [OFFSET_W-1:0] out_l3;
  logic [OFFSET_W-1:0] out_l4;
  logic                active;

  pfe_parser #(
    .SIDE_W (16)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_side   (in_side),
    .in_window (in_window),
    .out_valid (out_valid),
    .out_side  (out_side),
    .out_key   (out_key),
    .out_l2    (out_l2),
    .out_l3    (out_l3),
    .out_l4    (out_l4),
    .active    (active)
  );

  always #1 clk = !clk;

  // Expected results, indexed by case number
  string            case_name [CASES_MAX];
  logic [HDR_W-1:0] case_window [CASES_MAX];
  logic [KEY_W-1:0] case_key [CASES_MAX];
  logic [7:0]       case_l2 [CASES_MAX];
  logic [7:0]       case_l3 [CASES_MAX];
  logic [7:0]       case_l4 [CASES_MAX];
  int               cases = 0;
  int               checked = 0;
  int               errors = 0;

  logic [7:0] frame [64];

  function automatic logic [KEY_W-1:0] key(input int kind, input int vlans, input int labels,
                                           input bit options, input bit fragment, input bit port_valid,
                                           input int dscp, input int protocol, input int port);
    return {2'(kind), 2'(vlans), 3'(labels), options, fragment, port_valid, 6'(dscp), 8'(protocol), 16'(port)};
  endfunction

  function automatic void clear_frame();
    for (int index = 0; index < 64; index++) begin
      frame[index] = 8'(index * 7 + 3);
    end
  endfunction

  function automatic void put16(input int index, input logic [15:0] value);
    frame[index] = value[15:8];
    frame[index + 1] = value[7:0];
  endfunction

  function automatic logic [HDR_W-1:0] pack_frame();
    logic [HDR_W-1:0] window;
    for (int index = 0; index < 64; index++) begin
      window[8*index +: 8] = frame[index];
    end
    return window;
  endfunction

  function automatic void add_case(input string name, input logic [KEY_W-1:0] expected_key,
                                   input int l2, input int l3, input int l4);
    case_name[cases] = name;
    case_window[cases] = pack_frame();
    case_key[cases] = expected_key;
    case_l2[cases] = 8'(l2);
    case_l3[cases] = 8'(l3);
    case_l4[cases] = 8'(l4);
    cases++;
  endfunction

  // Independent reading of the parse rules, byte by byte
  function automatic logic [7:0] byte_at(input logic [HDR_W-1:0] window, input int index);
    return (index < 64) ? window[8*index +: 8] : 8'h00;
  endfunction

  task automatic reference(input logic [HDR_W-1:0] window, output logic [KEY_W-1:0] result,
                           output int l2, output int l3, output int l4);
    int vlans;
    int labels;
    int kind;
    int ihl;
    bit options;
    bit fragment;
    bit port_valid;
    bit bottom;
    int dscp;
    int protocol;
    int port;
    logic [15:0] ethertype;

    vlans = 0;
    ethertype = {byte_at(window, 12), byte_at(window, 13)};
    if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
      vlans = 1;
      ethertype = {byte_at(window, 16), byte_at(window, 17)};
      if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
        vlans = 2;
        ethertype = {byte_at(window, 20), byte_at(window, 21)};
      end
    end
    l2 = 14 + 4 * vlans;

    labels = 0;
    kind = 0;
    l3 = l2;
    if (ethertype == 16'h8847 || ethertype == 16'h8848) begin
      bottom = 1'b0;
      while (!bottom && labels < 4) begin
        bottom = byte_at(window, l2 + 4 * labels + 2) & 8'h01;
        labels++;
      end
      l3 = l2 + 4 * labels;
      if (bottom && byte_at(window, l3) >> 4 == 4) kind = 1;
      if (bottom && byte_at(window, l3) >> 4 == 6) kind = 2;
    end else if (ethertype == 16'h0800) begin
      kind = 1;
    end else if (ethertype == 16'h86DD) begin
      kind = 2;
    end

    options = 1'b0;
    fragment = 1'b0;
    dscp = 0;
    protocol = 0;
    l4 = l3;
    ihl = byte_at(window, l3) & 8'h0F;
    if (kind == 1 && ihl < 5) begin
      kind = 0;
    end
    if (kind == 1) begin
      l4 = l3 + 4 * ihl;
      options = ihl > 5;
      protocol = byte_at(window, l3 + 9);
      dscp = byte_at(window, l3 + 1) >> 2;
      fragment = (byte_at(window, l3 + 6) & 8'h3F) != 0 || byte_at(window, l3 + 7) != 0;
    end else if (kind == 2) begin
      l4 = l3 + 40;
      protocol = byte_at(window, l3 + 6);
      dscp = ((byte_at(window, l3) & 8'h0F) << 2) | (byte_at(window, l3 + 1) >> 6);
    end

    port_valid = (protocol == 6 || protocol == 17) && l4 + 3 <= 63;
    port = port_valid ? {byte_at(window, l4 + 2), byte_at(window, l4 + 3)} : 0;
    result = key(kind, vlans, labels, options, fragment, port_valid, dscp, protocol, port);
  endtask

  // Directed headers
  task automatic build_directed();
    clear_frame();
    put16(12, 16'h0800);
    frame[14] = 8'h45;
    frame[15] = 8'hB8;
    put16(20, 16'h4000);
    frame[23] = 8'd6;
    put16(36, 16'd443);
    add_case("IPv4 TCP", key(1, 0, 0, 0, 0, 1, 46, 6, 443), 14, 14, 34);

    clear_frame();
    put16(12, 16'h8100);
    put16(16, 16'h0800);
    frame[18] = 8'h47;
    frame[19] = 8'h00;
    put16(24, 16'h2000);
    frame[27] = 8'd17;
    put16(48, 16'd53);
    add_case("VLAN IPv4 options UDP, MF", key(1, 1, 0, 1, 1, 1, 0, 17, 53), 18, 18, 46);

    clear_frame();
    put16(12, 16'h88A8);
    put16(16, 16'h8100);
    put16(20, 16'h86DD);
    frame[22] = 8'h6B;
    frame[23] = 8'h80;
    frame[28] = 8'd6;
    add_case("QinQ IPv6 TCP, port past the window", key(2, 2, 0, 0, 0, 0, 46, 6, 0), 22, 22, 62);

    clear_frame();
    put16(12, 16'h8847);
    frame[16] = 8'h00;
    frame[20] = 8'h01;
    frame[22] = 8'h45;
    frame[23] = 8'h28;
    put16(28, 16'h0000);
    frame[31] = 8'd17;
    put16(44, 16'h1234);
    add_case("MPLS 2 labels IPv4 UDP", key(1, 0, 2, 0, 0, 1, 10, 17, 16'h1234), 14, 22, 42);

    clear_frame();
    put16(12, 16'h8848);
    frame[16] = 8'h00;
    frame[20] = 8'h00;
    frame[24] = 8'h00;
    frame[28] = 8'h00;
    frame[30] = 8'h45;
    add_case("MPLS 4 labels without bottom", key(0, 0, 4, 0, 0, 0, 0, 0, 0), 14, 30, 30);

    clear_frame();
    put16(12, 16'h86DD);
    frame[14] = 8'h60;
    frame[15] = 8'h00;
    frame[20] = 8'd17;
    put16(56, 16'd4001);
    add_case("IPv6 UDP", key(2, 0, 0, 0, 0, 1, 0, 17, 4001), 14, 14, 54);

    clear_frame();
    put16(12, 16'h8847);
    frame[16] = 8'h01;
    frame[18] = 8'h50;
    add_case("MPLS bottom, version 5", key(0, 0, 1, 0, 0, 0, 0, 0, 0), 14, 18, 18);

    clear_frame();
    put16(12, 16'h88CC);
    add_case("Unknown EtherType", key(0, 0, 0, 0, 0, 0, 0, 0, 0), 14, 14, 14);

    clear_frame();
    put16(12, 16'h0800);
    frame[14] = 8'h44;
    frame[23] = 8'd6;
    add_case("IPv4 IHL 4", key(0, 0, 0, 0, 0, 0, 0, 0, 0), 14, 14, 14);

    clear_frame();
    put16(12, 16'h0800);
    frame[14] = 8'h4F;
    frame[15] = 8'h00;
    put16(20, 16'h0010);
    frame[23] = 8'd6;
    add_case("IPv4 IHL 15, offset fragment", key(1, 0, 0, 1, 1, 0, 0, 6, 0), 14, 14, 74);

    clear_frame();
    put16(12, 16'h8100);
    put16(16, 16'h8100);
    put16(20, 16'h8847);
    frame[24] = 8'h00;
    frame[28] = 8'h00;
    frame[32] = 8'h01;
    frame[34] = 8'h46;
    frame[35] = 8'h04;
    put16(40, 16'h0000);
    frame[43] = 8'd6;
    put16(60, 16'hBEEF);
    add_case("Two VLANs, MPLS 3 labels, IPv4 TCP", key(1, 2, 3, 1, 0, 1, 1, 6, 16'hBEEF), 22, 34, 58);

    clear_frame();
    put16(12, 16'h8100);
    put16(16, 16'h8100);
    put16(20, 16'h8100);
    add_case("Third VLAN tag", key(0, 2, 0, 0, 0, 0, 0, 0, 0), 22, 22, 22);

    clear_frame();
    put16(12, 16'h0800);
    frame[14] = 8'h45;
    frame[15] = 8'h00;
    put16(20, 16'h0000);
    frame[23] = 8'd1;
    add_case("IPv4 ICMP", key(1, 0, 0, 0, 0, 0, 0, 1, 0), 14, 14, 34);
  endtask

  // Random headers, biased towards the interesting EtherTypes
  task automatic build_random(input int count);
    logic [15:0] types [8];
    logic [KEY_W-1:0] expected;
    int l2;
    int l3;
    int l4;
    types = '{16'h8100, 16'h88A8, 16'h8847, 16'h8848, 16'h0800, 16'h86DD, 16'h0806, 16'h8100};
    for (int index = 0; index < count; index++) begin
      for (int position = 0; position < 64; position++) begin
        frame[position] = 8'($urandom);
      end
      for (int position = 12; position <= 20; position += 4) begin
        if ($urandom_range(0, 3) != 0) begin
          put16(position, types[$urandom_range(0, 7)]);
        end
      end
      for (int position = 14; position <= 42; position += 4) begin
        case ($urandom_range(0, 3))
          0: frame[position] = 8'h40 | 8'($urandom_range(0, 15));
          1: frame[position] = 8'h60 | 8'($urandom_range(0, 15));
          default: ;
        endcase
        if ($urandom_range(0, 2) == 0) begin
          frame[position + 9] = $urandom_range(0, 1) ? 8'd6 : 8'd17;
          frame[position + 6] = $urandom_range(0, 1) ? 8'd6 : 8'd17;
        end
      end
      reference(pack_frame(), expected, l2, l3, l4);
      add_case($sformatf("random %0d", index), expected, l2, l3, l4);
    end
  endtask

  // Compare every result in order of its case number
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [KEY_W-1:0] reference_key;
      int reference_l2;
      int reference_l3;
      int reference_l4;
      int number;
      number = int'(out_side);
      if (number != checked) begin
        $display("ERROR result for case %0d arrived as number %0d", checked, number);
        errors++;
      end
      reference(case_window[number], reference_key, reference_l2, reference_l3, reference_l4);
      if (out_key !== case_key[number] || out_l2 !== case_l2[number] || out_l3 !== case_l3[number]
          || out_l4 !== case_l4[number]) begin
        $display("ERROR %s: key %h l2 %0d l3 %0d l4 %0d, expected key %h l2 %0d l3 %0d l4 %0d",
                 case_name[number], out_key, out_l2, out_l3, out_l4,
                 case_key[number], case_l2[number], case_l3[number], case_l4[number]);
        errors++;
      end else if (reference_key !== case_key[number]) begin
        $display("ERROR %s: reference gives key %h", case_name[number], reference_key);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    $display("parser: building cases");
    build_directed();
    $display("parser: %0d directed cases", cases);
    build_random(RANDOM_CASES);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    $display("parser: streaming %0d headers back to back", cases);
    for (int number = 0; number < cases; number++) begin
      in_valid <= 1'b1;
      in_side <= 16'(number);
      in_window <= case_window[number];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (10) @(posedge clk);

    if (checked != cases) begin
      $display("ERROR %0d results for %0d headers", checked, cases);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "parser: FAIL, %0d errors", errors);
    end
    $display("parser: PASS, %0d headers", checked);
    $finish;
  end

endmodule
