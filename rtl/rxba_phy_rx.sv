// PHY input and PPDU framing

module rxba_phy_rx (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        phy_valid,
  input  logic [63:0] phy_data,
  input  logic        phy_ppdu_start,
  input  logic        phy_ppdu_end,
  input  logic [7:0]  phy_user,
  input  logic        sb_init_done,
  output logic        rx_valid,
  output logic        rx_start,
  output logic        rx_end,
  output logic        rx_inside,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_user
);

  logic input_valid;
  logic input_start;
  logic input_end;
  logic init_done;
  logic in_ppdu;
  logic ignoring;

  // Register the pins
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_end   <= 1'b0;
    end else begin
      input_valid <= phy_valid;
      input_start <= phy_ppdu_start;
      input_end   <= phy_ppdu_end;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= phy_data;
    rx_user <= phy_user;
  end

  // Sample the end of initialization with the word
  // The flag comes from the east zone, so it is registered here to keep the long wire out of the hunter's cycle.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      init_done <= 1'b0;
    else
      init_done <= sb_init_done;
  end

  // Frame the word
  assign rx_start  = input_valid & input_start & init_done;
  assign rx_inside = input_valid & (input_start ? init_done : in_ppdu);
  assign rx_end    = rx_inside & input_end;
  assign rx_valid  = input_valid & (input_start ? init_done : !ignoring);

  // Track accepted and ignored PPDUs
  // A PPDU may have started while the core was in reset, so its words are ignored until a start or an end is seen.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      in_ppdu  <= 1'b0;
      ignoring <= 1'b1;
    end else if (input_valid & (input_start | input_end)) begin
      in_ppdu  <= input_start & init_done & !input_end;
      ignoring <= input_start & !init_done & !input_end;
    end
  end

endmodule
