// Request crossbar

module pfe_req_xbar
  import pfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        quiet,

  input  logic [PARTS-1:0]            in_valid,
  input  logic [PARTS*ADDR_W-1:0]     in_addr,
  input  logic [PARTS*TAG_W-1:0]      in_tag,
  input  logic [PARTS*BANK_W-1:0]     in_bank,
  output logic [PARTS*BANKS-1:0]      credit_pulse,

  input  logic [BANKS-1:0]            bank_release,

  output logic [BANKS-1:0]            bank_req_valid,
  output logic [BANKS*ADDR_W-1:0]     bank_req_addr,
  output logic [BANKS*BANK_TAG_W-1:0] bank_req_tag,

  output logic                        empty
);

  localparam int ENTRY_W = ADDR_W + TAG_W;
  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);
  localparam int COUNT_W = $clog2(VOQ_DEPTH + 1);

  logic [BANKS-1:0]    push [PARTS];
  logic [ENTRY_W-1:0]  head [PARTS][BANKS];
  logic [COUNT_W-1:0]  count [PARTS][BANKS];

  logic [BANKS-1:0]    not_empty [PARTS];
  logic [BANKS-1:0]    input_choice [PARTS];
  logic [PARTS-1:0]    bank_grant [BANKS];
  logic [BANKS-1:0]    granted [PARTS];
  logic [PARTS-1:0]    part_granted;
  logic [BANKS-1:0]    bank_ok;
  logic [BANKS-1:0]    bank_home;

  // Sort arrivals by the bank found at the partition's port
  for (genvar part = 0; part < PARTS; part++) begin : g_sort
    logic [BANK_W-1:0] bank;

    assign bank = in_bank[part*BANK_W +: BANK_W];

    for (genvar index = 0; index < BANKS; index++) begin : g_bank
      assign push[part][index] = in_valid[part] && bank == BANK_W'(index);
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !in_valid[part] || bank == bank_of(in_addr[part*ADDR_W +: ADDR_W]));
  end

  // One queue per partition and bank
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      pfe_voq #(
        .DEPTH  (VOQ_DEPTH),
        .DATA_W (ENTRY_W)
      ) u_voq (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[part][bank]),
        .push_data ({in_addr[part*ADDR_W +: ADDR_W], in_tag[part*TAG_W +: TAG_W]}),
        .pop       (granted[part][bank]),
        .head      (head[part][bank]),
        .count     (count[part][bank])
      );
    end
  end

  // Pick one bank per partition. Each partition registers which of its
  // queues hold an entry, and keeps the pointer as the mask of the banks
  // after the last grant, which takes its decode out of the cycle. A
  // partition's grant can only be its own choice, so the next mask comes
  // from the choice, and the output stage only says whether it won.
  for (genvar part = 0; part < PARTS; part++) begin : g_input
    logic [BANKS-1:0] filled;
    logic [BANKS-1:0] after_last;
    logic [BANKS-1:0] choice_after;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= '0;
        after_last <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          filled[bank] <= push[part][bank] || count[part][bank] > COUNT_W'(granted[part][bank]);
        end
        if (part_granted[part]) begin
          after_last <= choice_after;
        end
      end
    end

    assign not_empty[part] = filled;

    pfe_rr_mask_arbiter #(
      .WIDTH (BANKS)
    ) u_input (
      .request     (filled & bank_ok),
      .after_last  (after_last),
      .grant       (input_choice[part]),
      .grant_after (choice_after)
    );
  end

  // Grant one partition per bank, against a bank credit. A credit stands for
  // one return-store entry. open registers that a credit is left outside
  // the quiet window, so that the one-cycle allocation starts from a flop.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_output
    logic [CREDIT_W-1:0] credit;
    logic                open;
    logic [PARTS-1:0]    request;
    logic [PARTS-1:0]    after_last;
    logic [PARTS-1:0]    grant_after;
    logic [CREDIT_W-1:0] credit_next;
    logic                open_next;

    always_comb begin
      for (int part = 0; part < PARTS; part++) begin
        request[part] = input_choice[part][bank];
      end
    end

    pfe_rr_mask_arbiter #(
      .WIDTH (PARTS)
    ) u_output (
      .request     (request),
      .after_last  (after_last),
      .grant       (bank_grant[bank]),
      .grant_after (grant_after)
    );

    // Select the next count and whether a credit is left by the grant, which
    // arrives late in the cycle, from values that are ready early
    always_comb begin
      logic some;
      logic many;
      some = credit != '0;
      many = credit > CREDIT_W'(1);
      if (bank_grant[bank] != '0) begin
        credit_next = bank_release[bank] ? credit : credit - CREDIT_W'(1);
        open_next = many || (some && bank_release[bank]);
      end else begin
        credit_next = bank_release[bank] ? credit + CREDIT_W'(1) : credit;
        open_next = some || bank_release[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDIT_W'(BANK_CREDITS);
        open <= 1'b0;
        after_last <= '0;
      end else begin
        credit <= credit_next;
        open <= open_next && !quiet;
        if (bank_grant[bank] != '0) begin
          after_last <= grant_after;
        end
      end
    end

    // Count a credit released in this cycle already. No line reaches a store
    // in the quiet window, so no credit is released there.
    assign bank_ok[bank] = open || bank_release[bank];
    assign bank_home[bank] = credit == CREDIT_W'(BANK_CREDITS);

    // Bank credits stay between zero and their depth
    assert property (@(posedge clk) disable iff (!rst_n)
      open_next == (credit_next != '0));
    assert property (@(posedge clk) disable iff (!rst_n)
      credit <= CREDIT_W'(BANK_CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_release[bank] && credit == CREDIT_W'(BANK_CREDITS)));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_grant[bank] != '0 && !bank_ok[bank]));
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        granted[part][bank] = bank_grant[bank][part];
      end
      part_granted[part] = granted[part] != '0;
    end
  end

  // Issue registers. The bank pins are far from the allocator, so the grants
  // and each partition's offered entry are registered beside it, and the port
  // registers select the entry for their bank. A partition can only be
  // granted the bank it offered. The extra cycle makes the bank credit loop
  // 5 + L.
  logic [PARTS-1:0]   issue_grant [BANKS];
  logic [ENTRY_W-1:0] issue_entry [PARTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_grant[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_grant[bank] <= bank_grant[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      logic [ENTRY_W-1:0] entry;
      entry = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        entry = entry | (input_choice[part][bank] ? head[part][bank] : '0);
      end
      issue_entry[part] <= entry;
    end
  end

  // Bank port registers. Each holds the complement of its port, so that the
  // flop's inverted output drives the pin with no cell between them, and
  // nothing else loads it.
  logic [BANKS-1:0]            bank_req_valid_n;
  logic [BANKS*ADDR_W-1:0]     bank_req_addr_n;
  logic [BANKS*BANK_TAG_W-1:0] bank_req_tag_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid_n <= '1;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_req_valid_n[bank] <= issue_grant[bank] == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ENTRY_W-1:0] entry;
      logic [PART_W-1:0]  source;
      entry = '0;
      source = '0;
      for (int part = 0; part < PARTS; part++) begin
        entry = entry | (issue_grant[bank][part] ? issue_entry[part] : '0);
        source = source | (issue_grant[bank][part] ? PART_W'(part) : '0);
      end
      bank_req_addr_n[bank*ADDR_W +: ADDR_W] <= ~entry[TAG_W +: ADDR_W];
      bank_req_tag_n[bank*BANK_TAG_W +: BANK_TAG_W] <= ~{source, entry[TAG_W-1:0]};
    end
  end

  assign bank_req_valid = ~bank_req_valid_n;
  assign bank_req_addr = ~bank_req_addr_n;
  assign bank_req_tag = ~bank_req_tag_n;

  // Queue credit back to the partition as its entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        credit_pulse[part*BANKS +: BANKS] <= granted[part];
      end
    end
  end

  // Empty when no queue holds an entry and every bank credit is home,
  // registered here so that the flag leaves the crossbar from a flop. A
  // request at a bank port holds a bank credit, so the port registers need
  // no load of their own for this, and neither do the issue registers.
  logic empty_now;

  always_comb begin
    empty_now = bank_home == '1 && credit_pulse == '0;
    for (int part = 0; part < PARTS; part++) begin
      empty_now = empty_now && not_empty[part] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_now;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(quiet && bank_req_valid != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(quiet && bank_release != '0));

  // The fill flags follow their queues
  for (genvar part = 0; part < PARTS; part++) begin : g_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_n)
        not_empty[part][bank] == (count[part][bank] != '0));
    end
  end

endmodule
