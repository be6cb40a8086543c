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

  logic [BANKS-1:0]    push [PARTS];
  logic [ENTRY_W-1:0]  head [PARTS][BANKS];
  logic [BANKS-1:0]    not_empty [PARTS];

  logic [BANKS-1:0][CREDIT_W-1:0] bank_credit;
  logic [BANKS-1:0]    bank_ok;

  logic [BANKS-1:0]    input_request [PARTS];
  logic [BANKS-1:0]    input_choice [PARTS];
  logic [BANKS-1:0]    input_after [PARTS];

  logic [PARTS-1:0]    bank_request [BANKS];
  logic [PARTS-1:0]    bank_grant [BANKS];
  logic [PARTS-1:0]    bank_last [BANKS];
  logic [BANKS-1:0]    granted [PARTS];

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
        .not_empty (not_empty[part][bank])
      );
    end
  end

  // Bank credits, one for each return-store entry. bank_open registers that
  // a bank has a credit outside the quiet window, so that the one-cycle
  // allocation starts from a flop.
  logic [BANKS-1:0][CREDIT_W-1:0] credit_next;
  logic [BANKS-1:0]               bank_open;
  logic [BANKS-1:0]               open_next;

  // Select the next count and open_next by the grant, which arrives late in
  // the cycle, from values that are ready early.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic some;
      logic several;
      some = bank_credit[bank] != '0;
      several = bank_credit[bank] > CREDIT_W'(1);
      if (bank_grant[bank] != '0) begin
        credit_next[bank] = bank_release[bank] ? bank_credit[bank] : bank_credit[bank] - CREDIT_W'(1);
        open_next[bank] = several || (some && bank_release[bank]);
      end else begin
        credit_next[bank] = bank_release[bank] ? bank_credit[bank] + CREDIT_W'(1) : bank_credit[bank];
        open_next[bank] = some || bank_release[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_credit[bank] <= CREDIT_W'(BANK_CREDITS);
      end
      bank_open <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_credit[bank] <= credit_next[bank];
        bank_open[bank] <= open_next[bank] && !quiet;
      end
    end
  end

  // Count a credit released in this cycle already. No line reaches a store in
  // the quiet window, so no credit is released there.
  assign bank_ok = bank_open | bank_release;

  // Pick one bank per partition. The pointer is kept as the mask of the banks
  // after the last grant, which takes its decode out of the cycle.
  for (genvar part = 0; part < PARTS; part++) begin : g_input
    assign input_request[part] = not_empty[part] & bank_ok;

    pfe_rr_mask_arbiter #(
      .WIDTH (BANKS)
    ) u_input (
      .request    (input_request[part]),
      .after_last (input_after[part]),
      .grant      (input_choice[part])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_after[part] <= '0;
      end else if (granted[part] != '0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          input_after[part][bank] <= |(granted[part] & ((BANKS'(1) << bank) - BANKS'(1)));
        end
      end
    end
  end

  // Grant one partition per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_output
    always_comb begin
      for (int part = 0; part < PARTS; part++) begin
        bank_request[bank][part] = input_choice[part][bank];
      end
    end

    pfe_rr_arbiter #(
      .WIDTH (PARTS)
    ) u_output (
      .request    (bank_request[bank]),
      .last_grant (bank_last[bank]),
      .grant      (bank_grant[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_last[bank] <= '0;
      end else if (bank_grant[bank] != '0) begin
        bank_last[bank] <= bank_grant[bank];
      end
    end
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        granted[part][bank] = bank_grant[bank][part];
      end
    end
  end

  // Bank port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_req_valid[bank] <= |bank_grant[bank];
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
        entry = entry | (bank_grant[bank][part] ? head[part][bank] : '0);
        source = source | (bank_grant[bank][part] ? PART_W'(part) : '0);
      end
      bank_req_addr[bank*ADDR_W +: ADDR_W] <= entry[TAG_W +: ADDR_W];
      bank_req_tag[bank*BANK_TAG_W +: BANK_TAG_W] <= {source, entry[TAG_W-1:0]};
    end
  end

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

  // Empty when no queue holds an entry and every bank credit is home
  always_comb begin
    empty = 1'b1;
    for (int part = 0; part < PARTS; part++) begin
      empty = empty && not_empty[part] == '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      empty = empty && bank_credit[bank] == CREDIT_W'(BANK_CREDITS);
    end
    empty = empty && bank_req_valid == '0 && credit_pulse == '0;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(quiet && bank_req_valid != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(quiet && bank_release != '0));

  // Bank credits stay between zero and their depth
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      open_next[bank] == (credit_next[bank] != '0));
    assert property (@(posedge clk) disable iff (!rst_n)
      bank_credit[bank] <= CREDIT_W'(BANK_CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_release[bank] && bank_credit[bank] == CREDIT_W'(BANK_CREDITS)));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_grant[bank] != '0 && !bank_ok[bank]));
  end

endmodule
