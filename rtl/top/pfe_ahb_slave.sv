// AHB-Lite slave

module pfe_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        link_up,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    ERROR_LAST,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        hreadyout_reg;
  logic        hresp_reg;
  logic        phase_valid;
  logic [11:2] phase_addr;
  logic        phase_write;
  logic        phase_error;
  logic        phase_taken;
  logic [11:2] pending_addr;
  logic        pending_write;
  logic        acknowledge_sync;
  logic        link_sync;
  logic        clk_up;
  logic        issue;

  // Synchronize the answer flags
  pfe_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  pfe_sync u_link_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (link_up),
    .sync_out (link_sync)
  );

  // Watch the clk reset. It is seen at once, so that an access whose answer
  // is still on its way when the reset clears the registers is withdrawn
  // and issued again, not completed.
  pfe_reset_sync u_clk_reset_sync (
    .clk         (hclk),
    .rst_async_n (clk_rst_n),
    .rst_sync_n  (clk_up)
  );

  // Sample every address phase. These registers take no reset, so that a
  // transfer whose address phase meets the release of the reset synchronizer
  // is still taken once the state leaves reset.
  always_ff @(posedge hclk) begin
    phase_valid <= ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
    phase_addr <= ahb_haddr[11:2];
    phase_write <= ahb_hwrite;
    phase_error <= ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00;
  end

  // Stall the first data phase cycle, or give the first ERROR cycle
  assign phase_taken = hrst_n && state == IDLE && phase_valid;
  assign ahb_hreadyout = hreadyout_reg && !phase_taken;
  assign ahb_hresp = hresp_reg || (phase_taken && phase_error);

  // Raise a request only while clk is up and its last answer has dropped
  assign issue = ((state == IDLE && phase_valid && !phase_error) || state == ISSUE)
                 && clk_up && link_sync && !acknowledge_sync;

  // Transfer state
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
      pending_addr <= '0;
      pending_write <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hreadyout_reg <= 1'b1;
          hresp_reg <= 1'b0;
          state <= IDLE;
          if (state == IDLE && phase_valid) begin
            pending_addr <= phase_addr;
            pending_write <= phase_write;
            if (phase_error) begin
              hresp_reg <= 1'b1;
              state <= ERROR_LAST;
            end else if (issue) begin
              hreadyout_reg <= 1'b0;
              request <= 1'b1;
              state <= WAIT;
            end else begin
              hreadyout_reg <= 1'b0;
              state <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (issue) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!clk_up || !link_sync) begin
            // clk went through reset: withdraw and issue again once it is up
            request <= 1'b0;
            state <= ISSUE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= response_rdata;
            hreadyout_reg <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
          hreadyout_reg <= 1'b1;
          hresp_reg <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Load the request payload with the request flag. These registers take no
  // reset because clk may still be sampling them after an hclk reset has
  // dropped the flag.
  always_ff @(posedge hclk) begin
    if (hrst_n && issue) begin
      request_addr <= state == ISSUE ? pending_addr : phase_addr;
      request_write <= state == ISSUE ? pending_write : phase_write;
      request_wdata <= ahb_hwdata;
    end
  end

endmodule
