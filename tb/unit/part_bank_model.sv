// Packet memory and crossbar model for partition unit tests

module part_bank_model
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_valid,
  input  logic [ADDR_W-1:0] req_addr,
  input  logic [TAG_W-1:0]  req_tag,
  output logic [BANKS-1:0]  req_credit,

  output logic              ret_valid,
  output logic [TAG_W-1:0]  ret_tag,
  output logic [LINE_W-1:0] ret_data,
  input  logic              ret_credit
);

  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    longint            due;
  } request_t;

  request_t pending[$];
  longint   now;
  int       return_credits;
  int       latency_min;
  int       latency_max;
  bit       hold;
  int       send_count;
  int       requests;
  int       returns;
  int       errors;

  // Give byte X of packet memory
  function automatic logic [7:0] memory_byte(input longint position);
    logic [31:0] value;
    value = 32'(position);
    return value[7:0] ^ value[15:8] ^ value[23:16] ^ 8'h5a;
  endfunction

  function automatic logic [LINE_W-1:0] line_of(input logic [ADDR_W-1:0] addr);
    logic [LINE_W-1:0] line;
    for (int index = 0; index < LINE_W / 8; index++) begin
      line[8*index +: 8] = memory_byte(longint'(addr) * 32 + index);
    end
    return line;
  endfunction

  // Count the fetches in flight for one slot
  function automatic int in_flight(input logic [TAG_W-1:0] tag);
    int count;
    count = 0;
    foreach (pending[index]) begin
      if (pending[index].tag[TAG_W-1:1] == tag[TAG_W-1:1]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    now = 0;
    return_credits = RET_CREDITS;
    latency_min = 2;
    latency_max = 12;
    hold = 0;
    send_count = 0;
    requests = 0;
    returns = 0;
    errors = 0;
  end

  // Take requests and give the queue credit back at once
  always @(posedge clk) begin
    now <= now + 1;
    req_credit <= '0;
    if (!rst_n) begin
      pending.delete();
      return_credits = RET_CREDITS;
    end else begin
      if (ret_credit) begin
        return_credits++;
      end
      if (req_valid) begin
        request_t request;
        request.addr = req_addr;
        request.tag = req_tag;
        request.due = now + longint'($urandom_range(latency_max, latency_min));
        if (!req_tag[TAG_KIND] && in_flight(req_tag) != 0) begin
          $display("ERROR: second fetch in flight for tag %03x", req_tag);
          errors++;
        end
        pending.push_back(request);
        req_credit[bank_of(req_addr)] <= 1'b1;
        requests++;
      end
    end

    // Return one line per cycle against a return credit
    ret_valid <= 1'b0;
    if (rst_n && return_credits > 0 && pending.size() > 0) begin
      int chosen;
      chosen = -1;
      foreach (pending[index]) begin
        if (chosen < 0 && ((!hold && pending[index].due <= now) || send_count > 0)) begin
          chosen = index;
        end
      end
      if (chosen >= 0) begin
        ret_valid <= 1'b1;
        ret_tag <= pending[chosen].tag;
        ret_data <= line_of(pending[chosen].addr);
        pending.delete(chosen);
        return_credits--;
        returns++;
        if (send_count > 0) begin
          send_count--;
        end
      end
    end
  end

endmodule
