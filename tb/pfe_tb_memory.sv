// Packet memory model on the eight bank ports

`timescale 1ns/1ps

module pfe_tb_memory (
  input  logic            clk,
  input  int              cycle,
  input  logic            in_reset,
  input  logic            check_enable,
  input  logic [7:0]      bank_req_valid,
  input  logic [191:0]    bank_req_addr,
  input  logic [119:0]    bank_req_tag,
  output logic [7:0]      bank_ret_valid,
  output logic [119:0]    bank_ret_tag,
  output logic [2047:0]   bank_ret_data,
  output int              ret_issue [8],
  output logic [23:0]     ret_addr [8]
);

  import pfe_tb_pkg::*;

  localparam int BANKS = 8;
  localparam int ENTRIES = 16;
  localparam int LATENCY_MIN = 2;
  localparam int LATENCY_MAX = pfe_pkg::BANK_LATENCY_MAX;
  localparam int CREDITS = pfe_pkg::BANK_CREDITS;

  logic        entry_valid [BANKS][ENTRIES];
  logic [14:0] entry_tag   [BANKS][ENTRIES];
  logic [23:0] entry_addr  [BANKS][ENTRIES];
  int          entry_issue [BANKS][ENTRIES];
  int          entry_due   [BANKS][ENTRIES];

  int outstanding [BANKS];
  int unsigned requests = 0;
  int max_outstanding = 0;

  initial begin
    bank_ret_valid = '0;
    bank_ret_tag = '0;
    bank_ret_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      outstanding[bank] = 0;
      ret_issue[bank] = 0;
      ret_addr[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[bank][entry] = 1'b0;
        entry_tag[bank][entry] = '0;
        entry_addr[bank][entry] = '0;
        entry_issue[bank][entry] = 0;
        entry_due[bank][entry] = 0;
      end
    end
  end

  function automatic bit due_taken(input int bank, input int due);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[bank][entry] && entry_due[bank][entry] == due) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pick a random free return cycle within the latency bounds.
  function automatic int pick_due(input int bank);
    int span;
    int first;
    span = LATENCY_MAX - LATENCY_MIN + 1;
    first = random_below(span);
    for (int step = 0; step < span; step++) begin
      int due;
      due = cycle + LATENCY_MIN + (first + step) % span;
      if (!due_taken(bank, due)) begin
        return due;
      end
    end
    return -1;
  endfunction

  function automatic int busy_banks();
    int count;
    count = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      count += int'(outstanding[bank] != 0);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [23:0] addr;
      logic [14:0] tag;

      // accept a request
      if (bank_req_valid[bank] === 1'b1) begin
        addr = bank_req_addr[24*bank +: 24];
        tag = bank_req_tag[15*bank +: 15];
        requests++;

        // A request in the first cycles of a reset may come from a state
        // that the reset has not yet cleared, so only its return is owed.
        if (check_enable && !in_reset && $isunknown({addr, tag})) begin
          fail($sformatf("bank %0d request has unknown address or tag", bank));
        end
        if (check_enable && !in_reset && bank_of_line(addr) != 3'(bank)) begin
          fail($sformatf("line 0x%06h requested on bank %0d, belongs to bank %0d", addr, bank, bank_of_line(addr)));
        end
        if (check_enable && !in_reset && outstanding[bank] >= CREDITS) begin
          fail($sformatf("bank %0d has more than %0d requests outstanding", bank, CREDITS));
        end
        begin
          int slot;
          int due;
          slot = -1;
          for (int entry = 0; entry < ENTRIES; entry++) begin
            if (!entry_valid[bank][entry] && slot < 0) begin
              slot = entry;
            end
          end
          due = pick_due(bank);
          if (slot >= 0 && due >= 0) begin
            entry_valid[bank][slot] = 1'b1;
            entry_tag[bank][slot] = tag;
            entry_addr[bank][slot] = addr;
            entry_issue[bank][slot] = cycle;
            entry_due[bank][slot] = due;
            outstanding[bank]++;
            if (outstanding[bank] > max_outstanding) begin
              max_outstanding = outstanding[bank];
            end
          end else begin
            fail($sformatf("bank %0d model overflow, request for line 0x%06h lost", bank, addr));
          end
        end
      end

      // retire the return sampled at this edge
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[bank][entry] && entry_due[bank][entry] == cycle) begin
          entry_valid[bank][entry] = 1'b0;
          outstanding[bank]--;
        end
      end

      // drive the return sampled at the next edge
      bank_ret_valid[bank] <= 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[bank][entry] && entry_due[bank][entry] == cycle + 1) begin
          bank_ret_valid[bank] <= 1'b1;
          bank_ret_tag[15*bank +: 15] <= entry_tag[bank][entry];
          bank_ret_data[256*bank +: 256] <= memory_line(entry_addr[bank][entry]);
          ret_issue[bank] <= entry_issue[bank][entry];
          ret_addr[bank] <= entry_addr[bank][entry];
        end
      end
    end
  end

endmodule
