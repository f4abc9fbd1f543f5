// MPDU link output registers

module rxba_mpdu_out (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        checked_valid,
  input  logic [63:0] checked_data,
  input  logic [7:0]  checked_user,
  input  logic [7:0]  checked_enable,
  input  logic        checked_first,
  input  logic        checked_last,
  input  logic        checked_fcs_ok,
  output logic        mpdu_valid,
  output logic [63:0] mpdu_data,
  output logic [7:0]  mpdu_be,
  output logic        mpdu_first,
  output logic        mpdu_last,
  output logic        mpdu_fcs_ok,
  output logic [7:0]  mpdu_user
);

  // Register the word at the east edge
  // Nothing sits between the stage 5 registers and these, because the wire between them crosses the die.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      mpdu_valid  <= 1'b0;
      mpdu_be     <= 8'd0;
      mpdu_first  <= 1'b0;
      mpdu_last   <= 1'b0;
      mpdu_fcs_ok <= 1'b0;
    end else begin
      mpdu_valid  <= checked_valid;
      mpdu_be     <= checked_enable;
      mpdu_first  <= checked_first;
      mpdu_last   <= checked_last;
      mpdu_fcs_ok <= checked_fcs_ok;
    end
  end

  always_ff @(posedge clk) begin
    mpdu_data <= checked_data;
    mpdu_user <= checked_user;
  end

endmodule
