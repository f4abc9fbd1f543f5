// Window shifter

module rxba_window_shifter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] window_in,
  input  logic [3:0]   coarse_shift,
  input  logic         clear_window,
  input  logic [3:0]   fine_shift,
  input  logic         set_enable,
  input  logic [7:0]   set_index,
  output logic [255:0] window_out
);

  logic         stage_clk;
  logic [255:0] coarse_window;
  logic [255:0] stage_window;
  logic [3:0]   stage_fine_shift;
  logic         stage_set_enable;
  logic [7:0]   stage_set_index;
  logic [255:0] set_mask;

  rxba_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // shift down by whole groups of 16 bits
  always_comb begin
    coarse_window = window_in >> {coarse_shift, 4'd0};
    if (clear_window)
      coarse_window = '0;
  end

  // hold the first stage until the update commits
  always_ff @(posedge stage_clk) begin
    stage_window     <= coarse_window;
    stage_fine_shift <= fine_shift;
    stage_set_enable <= set_enable;
    stage_set_index  <= set_index;
  end

  // shift the rest and mark the new sequence number
  always_comb begin
    set_mask = '0;
    set_mask[stage_set_index] = stage_set_enable;
  end

  assign window_out = (stage_window >> stage_fine_shift) | set_mask;

endmodule
