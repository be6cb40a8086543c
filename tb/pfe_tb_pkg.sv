// Bingley-PFE testbench package

`timescale 1ns/1ps

package pfe_tb_pkg;

  // error count and report
  int unsigned errors = 0;
  int unsigned error_limit = 20;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // random numbers
  // A local xorshift generator keeps a run repeatable from its +seed alone,
  // whatever the simulator does with $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    int unsigned bound;
    bound = limit;
    return int'(random_word() % bound);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // packet memory contents
  function automatic logic [7:0] memory_byte_of_line(input logic [23:0] line, input int index);
    logic [31:0] hash;
    hash = ({8'h00, line} * 32'h9E37_79B1) ^ (32'(index) * 32'h85EB_CA77 + 32'h1656_67B1);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7:0] ^ hash[23:16];
  endfunction

  function automatic logic [255:0] memory_line(input logic [23:0] line);
    logic [255:0] data;
    for (int index = 0; index < 32; index++) begin
      data[8*index +: 8] = memory_byte_of_line(line, index);
    end
    return data;
  endfunction

  function automatic logic [7:0] packet_byte(input logic [23:0] handle, input int position);
    logic [23:0] line;
    line = handle + 24'(position / 32);
    return memory_byte_of_line(line, position % 32);
  endfunction

  function automatic logic [2:0] bank_of_line(input logic [23:0] line);
    logic [2:0] bank;
    bank = '0;
    for (int group = 0; group < 8; group++) begin
      bank = bank ^ line[3*group +: 3];
    end
    return bank;
  endfunction

  // edit record of a thread
  typedef struct packed {
    bit has_edit;
    int edit_point;
    int zero_run;
    int shift;
  } edit_record_t;

  localparam edit_record_t NO_EDIT = '{has_edit: 1'b0, edit_point: 0, zero_run: 0, shift: 0};

  // Return whether a notice composes into the record, and the new record.
  // A notice that would take the shift outside -512 to 511, or the zero run
  // above 511, is ignored.
  function automatic bit compose_edit(input edit_record_t record, input int offset, input int delta,
                                      output edit_record_t result);
    result = record;
    if (!record.has_edit) begin
      result.has_edit = 1'b1;
      result.edit_point = offset;
      result.zero_run = 0;
      result.shift = 0;
    end else if (offset < record.edit_point || offset > record.edit_point + record.zero_run) begin
      return 1'b0;
    end
    result.shift = result.shift + delta;
    if (delta > 0) begin
      result.zero_run = result.zero_run + delta;
    end else if (result.zero_run + delta < offset - result.edit_point) begin
      result.zero_run = offset - result.edit_point;
    end else begin
      result.zero_run = result.zero_run + delta;
    end
    if (result.shift < -512 || result.shift > 511 || result.zero_run > 511) begin
      result = record;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [7:0] window_byte(input logic [23:0] handle, input edit_record_t record,
                                             input int position);
    if (!record.has_edit || position < record.edit_point) begin
      return packet_byte(handle, position);
    end
    if (position < record.edit_point + record.zero_run) begin
      return 8'h00;
    end
    return packet_byte(handle, position - record.shift);
  endfunction

  function automatic logic [127:0] window_word(input logic [23:0] handle, input edit_record_t record,
                                               input int address);
    logic [127:0] data;
    for (int index = 0; index < 16; index++) begin
      data[8*index +: 8] = window_byte(handle, record, 16 * address + index);
    end
    return data;
  endfunction

  // header parse
  typedef struct packed {
    logic [7:0] l2;
    logic [7:0] l3;
    logic [7:0] l4;
    logic [39:0] key;
  } parse_result_t;

  function automatic logic [7:0] header_byte(input logic [511:0] header, input int position);
    if (position < 0 || position > 63) begin
      return 8'h00;
    end
    return header[8*position +: 8];
  endfunction

  function automatic parse_result_t parse_header(input logic [511:0] header);
    parse_result_t result;
    int vlan_count;
    int mpls_count;
    int l2;
    int l3;
    int l4;
    logic [15:0] ether_type;
    logic [1:0] kind;
    logic options;
    logic fragment;
    logic port_valid;
    logic [5:0] dscp;
    logic [7:0] protocol;
    logic [15:0] port;
    logic bottom;
    logic [3:0] version;
    int header_length;

    // Ethernet and VLAN tags
    vlan_count = 0;
    ether_type = {header_byte(header, 12), header_byte(header, 13)};
    while (vlan_count < 2 && (ether_type == 16'h8100 || ether_type == 16'h88A8)) begin
      vlan_count++;
      ether_type = {header_byte(header, 12 + 4 * vlan_count), header_byte(header, 13 + 4 * vlan_count)};
    end
    l2 = 14 + 4 * vlan_count;

    // MPLS stack
    mpls_count = 0;
    kind = 2'd0;
    if (ether_type == 16'h8847 || ether_type == 16'h8848) begin
      bottom = 1'b0;
      while (!bottom && mpls_count < 4) begin
        bottom = header_byte(header, l2 + 4 * mpls_count + 2)[0];
        mpls_count++;
      end
      l3 = l2 + 4 * mpls_count;
      version = header_byte(header, l3)[7:4];
      if (bottom && version == 4'd4) begin
        kind = 2'd1;
      end else if (bottom && version == 4'd6) begin
        kind = 2'd2;
      end
    end else begin
      l3 = l2;
      if (ether_type == 16'h0800) begin
        kind = 2'd1;
      end else if (ether_type == 16'h86DD) begin
        kind = 2'd2;
      end
    end

    // layer 3
    options = 1'b0;
    fragment = 1'b0;
    dscp = '0;
    protocol = '0;
    l4 = l3;
    if (kind == 2'd1) begin
      header_length = int'(header_byte(header, l3)[3:0]);
      if (header_length < 5) begin
        kind = 2'd0;
      end else begin
        l4 = l3 + 4 * header_length;
        options = header_length > 5;
        protocol = header_byte(header, l3 + 9);
        dscp = header_byte(header, l3 + 1)[7:2];
        fragment = header_byte(header, l3 + 6)[5] ||
                   ({header_byte(header, l3 + 6)[4:0], header_byte(header, l3 + 7)} != 13'd0);
      end
    end else if (kind == 2'd2) begin
      l4 = l3 + 40;
      protocol = header_byte(header, l3 + 6);
      dscp = {header_byte(header, l3)[3:0], header_byte(header, l3 + 1)[7:6]};
    end

    // layer 4 port
    port_valid = (protocol == 8'd6 || protocol == 8'd17) && (l4 + 3 <= 63);
    port = port_valid ? {header_byte(header, l4 + 2), header_byte(header, l4 + 3)} : 16'h0000;

    result.l2 = 8'(l2);
    result.l3 = 8'(l3);
    result.l4 = 8'(l4);
    result.key = {kind, 2'(vlan_count), 3'(mpls_count), options, fragment, port_valid, dscp, protocol, port};
    return result;
  endfunction

  // template word fields
  function automatic logic [31:0] template_range(input bit enabled, input logic [1:0] base,
                                                 input int start, input int length);
    return {enabled, base, 10'(start), 9'(length), 10'b0};
  endfunction

  // Slots that a template fetches for the given offsets.
  function automatic logic [7:0] template_slots(input logic [255:0] template, input logic [7:0] l2,
                                                input logic [7:0] l3, input logic [7:0] l4);
    logic [7:0] slots;
    slots = '0;
    for (int range = 0; range < 8; range++) begin
      logic [31:0] word;
      int base;
      int first;
      int last;
      word = template[32*range +: 32];
      if (word[31] && word[18:10] != 0) begin
        case (word[30:29])
          2'd0: base = 0;
          2'd1: base = int'(l2);
          2'd2: base = int'(l3);
          default: base = int'(l4);
        endcase
        first = base + int'($signed(word[28:19]));
        last = first + int'(word[18:10]) - 1;
        if (first < 0) begin
          first = 0;
        end
        if (last > 255) begin
          last = 255;
        end
        for (int slot = first / 32; first <= last && slot <= last / 32; slot++) begin
          slots[slot] = 1'b1;
        end
      end
    end
    return slots;
  endfunction

  // classification
  typedef struct packed {
    logic valid;
    logic [5:0] class_id;
    logic [39:0] value;
    logic [39:0] mask;
  } rule_t;

  function automatic int count_ones(input logic [63:0] bits);
    int count;
    count = 0;
    for (int index = 0; index < 64; index++) begin
      count += int'(bits[index]);
    end
    return count;
  endfunction

endpackage
