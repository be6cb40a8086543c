// Return crossbar

module pfe_ret_xbar
  import pfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        quiet,

  input  logic [BANKS-1:0]            bank_ret_valid,
  input  logic [BANKS*BANK_TAG_W-1:0] bank_ret_tag,
  input  logic [BANKS*LINE_W-1:0]     bank_ret_data,

  output logic [BANKS-1:0]            bank_release,

  output logic [PARTS-1:0]            out_valid,
  output logic [PARTS*TAG_W-1:0]      out_tag,
  output logic [PARTS*LINE_W-1:0]     out_data,
  input  logic [PARTS-1:0]            credit_return,

  output logic                        empty
);

  localparam int CREDIT_W = $clog2(RET_CREDITS + 1);

  logic [BANKS-1:0]            pin_valid;
  logic [BANKS*BANK_TAG_W-1:0] pin_tag;
  logic [BANKS*LINE_W-1:0]     pin_data;

  logic [PARTS-1:0][CREDIT_W-1:0] part_credit;
  logic [PARTS-1:0]    part_ok;
  logic [PARTS-1:0]    part_ok_early;

  logic [PARTS-1:0]    choice [BANKS];
  logic [BANKS-1:0]    bank_grant;
  logic [PARTS-1:0]    store_grant [BANKS];
  logic [TAG_W-1:0]    head_tag [BANKS];
  logic [LINE_W-1:0]   head_data [BANKS];
  logic [BANKS-1:0]    store_empty;

  logic [BANKS-1:0]    part_request [PARTS];
  logic [BANKS-1:0]    part_grant [PARTS];
  logic [BANKS-1:0]    part_after [PARTS];
  logic [BANKS-1:0]    part_grant_after [PARTS];

  // Bank return registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= bank_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_tag <= bank_ret_tag;
    pin_data <= bank_ret_data;
  end

  // Return credits per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        part_credit[part] <= CREDIT_W'(RET_CREDITS);
      end
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        if (part_grant[part] != '0 && !credit_return[part]) begin
          part_credit[part] <= part_credit[part] - CREDIT_W'(1);
        end else if (part_grant[part] == '0 && credit_return[part]) begin
          part_credit[part] <= part_credit[part] + CREDIT_W'(1);
        end
      end
    end
  end

  // part_ok registers that a partition has a credit, so that the
  // allocation starts from a flop. The count's next value is selected by
  // the late grant from terms that are ready early. The stores' choices
  // take a copy of their own, which keeps their fan-out off the grant.
  logic [PARTS-1:0] store_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ok <= '1;
      store_ok <= '1;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        if (part_grant[part] != '0) begin
          part_ok[part] <= part_credit[part] > CREDIT_W'(1) || credit_return[part];
          store_ok[part] <= part_credit[part] > CREDIT_W'(1) || credit_return[part];
        end else begin
          part_ok[part] <= part_credit[part] != '0 || credit_return[part];
          store_ok[part] <= part_credit[part] != '0 || credit_return[part];
        end
      end
    end
  end

  assign part_ok_early = store_ok | credit_return;

  // One store per bank, returns in the quiet window are dropped
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [BANK_TAG_W-1:0] tag;

    assign tag = pin_tag[bank*BANK_TAG_W +: BANK_TAG_W];

    pfe_ret_store u_store (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (pin_valid[bank] && !quiet),
      .in_dest   (tag[TAG_W +: PART_W]),
      .in_tag    (tag[TAG_W-1:0]),
      .in_data   (pin_data[bank*LINE_W +: LINE_W]),
      .credit_ok (part_ok_early),
      .choice    (choice[bank]),
      .granted   (store_grant[bank]),
      .head_tag  (head_tag[bank]),
      .head_data (head_data[bank]),
      .empty     (store_empty[bank])
    );
  end

  // Each partition port takes one offered line
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        part_request[part][bank] = choice[bank][part] && part_ok[part];
      end
    end

    pfe_rr_mask_arbiter #(
      .WIDTH (BANKS)
    ) u_output (
      .request     (part_request[part]),
      .after_last  (part_after[part]),
      .grant       (part_grant[part]),
      .grant_after (part_grant_after[part])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_after[part] <= '0;
      end else if (part_grant[part] != '0) begin
        part_after[part] <= part_grant_after[part];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int part = 0; part < PARTS; part++) begin
        store_grant[bank][part] = part_grant[part][bank];
      end
      bank_grant[bank] = store_grant[bank] != '0;
    end
  end

  // Partition port registers, which are the first spine stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      bank_release <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        out_valid[part] <= |part_grant[part];
      end
      bank_release <= bank_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      logic [TAG_W-1:0]  tag;
      logic [LINE_W-1:0] data;
      tag = '0;
      data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        tag = tag | (part_grant[part][bank] ? head_tag[bank] : '0);
        data = data | (part_grant[part][bank] ? head_data[bank] : '0);
      end
      out_tag[part*TAG_W +: TAG_W] <= tag;
      out_data[part*LINE_W +: LINE_W] <= data;
    end
  end

  // Empty when no line is held and every return credit is home, registered
  // so that the flag leaves the crossbar from a flop
  logic empty_now;

  always_comb begin
    empty_now = store_empty == '1 && pin_valid == '0 && out_valid == '0 && bank_release == '0;
    for (int part = 0; part < PARTS; part++) begin
      empty_now = empty_now && part_credit[part] == CREDIT_W'(RET_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_now;
    end
  end

  // Return credits stay between zero and their depth
  for (genvar part = 0; part < PARTS; part++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(credit_return[part] && part_credit[part] == CREDIT_W'(RET_CREDITS)));
    assert property (@(posedge clk) disable iff (!rst_n)
      part_ok[part] == (part_credit[part] != '0) && store_ok[part] == part_ok[part]);
  end

endmodule
