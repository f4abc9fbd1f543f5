// Window shifter, one 64-bit word

module rxba_window_shifter #(
  parameter int WORD = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         prepare,
  input  logic [3:0]   coarse_shift,
  input  logic         clear_window,
  input  logic [3:0]   fine_shift,
  input  logic         set_enable,
  input  logic [7:0]   set_index,
  input  logic         load,
  input  logic [255:0] window_in,
  input  logic [14:0]  upper_stage,
  output logic [14:0]  lower_stage,
  output logic [63:0]  window_out
);

  localparam int BASE = 64 * WORD;

  logic [3:0]      prepared_coarse;
  logic            prepared_clear;
  logic [3:0]      prepared_fine;
  logic            prepared_set_enable;
  logic [7:0]      prepared_set_index;

  logic            stage_clk;
  logic [255:0]    coarse_window;
  logic [63:0]     stage_window;
  logic [3:0]      stage_set_high;
  logic [15:0]     stage_set_low;
  logic [63:0]     set_mask;

  // hold the step controls from the step cycle
  always_ff @(posedge clk) begin
    if (prepare) begin
      prepared_coarse     <= coarse_shift;
      prepared_clear      <= clear_window;
      prepared_fine       <= fine_shift;
      prepared_set_enable <= set_enable;
      prepared_set_index  <= set_index;
    end
  end

  rxba_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // shift down by whole groups of 16 bits
  always_comb begin
    coarse_window = window_in >> {prepared_coarse, 4'd0};
    if (prepared_clear)
      coarse_window = '0;
  end

  // hold this word's part of the coarse stage until the window is written
  always_ff @(posedge stage_clk) begin
    stage_window   <= coarse_window[BASE +: 64];
    stage_set_high <= prepared_set_enable && prepared_set_index[7:6] == 2'(WORD) ? 4'd1 << prepared_set_index[5:4]
                                                                                  : 4'd0;
    stage_set_low  <= 16'd1 << prepared_set_index[3:0];
  end

  // The fine shift still reads the controls held since the step cycle. The next update's step comes at least three
  // cycles after the window is written, so they cannot change under it.
  always_comb begin
    for (int index = 0; index < 64; index++)
      set_mask[index] = stage_set_high[index / 16] && stage_set_low[index % 16];
  end

  // Shift the rest and mark the new sequence number. The fine shift reaches 15 bits into the next word's stage,
  // which the next instance passes down (zeros above the top word).
  assign lower_stage = stage_window[14:0];
  assign window_out  = 64'({upper_stage, stage_window} >> prepared_fine) | set_mask;

endmodule
