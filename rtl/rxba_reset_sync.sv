// Reset synchronizer

module rxba_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] release_stages;
  logic [1:0] sample_stages;

  // assert at once, release through two stages
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  // sample the pin on clock edges only
  always_ff @(posedge clk) begin
    sample_stages <= {sample_stages[0], reset_pin_n};
  end

  // bypass both in test mode so that scan controls every reset
  assign rst_async_n = test_mode ? reset_pin_n : release_stages[1];
  assign rst_sync_n  = test_mode ? reset_pin_n : sample_stages[1];

endmodule
