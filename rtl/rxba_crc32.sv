// CRC-32 engine for one MPDU at a time

module rxba_crc32 (
  input  logic        clk,
  input  logic        step_enable,
  input  logic        step_first,
  input  logic        step_offset,
  input  logic [31:0] data_term,
  input  logic [2:0]  zero_bytes,
  output logic        residue_ok
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] RESIDUE    = 32'hDEBB_20E3;

  // Shift the reflected IEEE 802.3 register by zero bytes, forwards or backwards
  function automatic logic [31:0] zero_bytes_forward(input logic [31:0] state, input int count);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8 * count; i++)
      next = (next >> 1) ^ (POLYNOMIAL & {32{next[0]}});
    return next;
  endfunction

  function automatic logic [31:0] zero_bytes_backward(input logic [31:0] state, input int count);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8 * count; i++)
      next = {next[30:0] ^ (POLYNOMIAL[30:0] & {31{next[31]}}), next[31]};
    return next;
  endfunction

  // Build a row of the state term of an 8-byte step
  function automatic logic [31:0] state_row(input logic [4:0] bit_index);
    logic [31:0] row;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = zero_bytes_forward(32'd1 << i, 8);
      row[i] = column[bit_index];
    end
    return row;
  endfunction

  // An MPDU that starts at byte 4 sees four zero bytes first, so it starts from the state that they turn into all
  // ones.
  localparam logic [31:0] PRESET        = 32'hFFFF_FFFF;
  localparam logic [31:0] PRESET_OFFSET = zero_bytes_backward(PRESET, 4);

  logic [31:0] state;
  logic [31:0] start_state;
  logic [31:0] next_state;

  // Step in stage 3, one balanced parity tree per bit
  assign start_state = step_first ? (step_offset ? PRESET_OFFSET : PRESET) : state;

  for (genvar j = 0; j < 32; j++) begin : gen_step
    localparam logic [31:0] ROW = state_row(5'(j));
    assign next_state[j] = ^(ROW & start_state) ^ data_term[j];
  end

  always_ff @(posedge clk) begin
    if (step_enable)
      state <= next_state;
  end

  // Compare the residue in stage 5
  // The residue moves on with each zero byte that follows the MPDU's end in its last word.
  localparam logic [31:0] RESIDUE_AFTER_0 = zero_bytes_forward(RESIDUE, 0);
  localparam logic [31:0] RESIDUE_AFTER_1 = zero_bytes_forward(RESIDUE, 1);
  localparam logic [31:0] RESIDUE_AFTER_2 = zero_bytes_forward(RESIDUE, 2);
  localparam logic [31:0] RESIDUE_AFTER_3 = zero_bytes_forward(RESIDUE, 3);
  localparam logic [31:0] RESIDUE_AFTER_4 = zero_bytes_forward(RESIDUE, 4);
  localparam logic [31:0] RESIDUE_AFTER_5 = zero_bytes_forward(RESIDUE, 5);
  localparam logic [31:0] RESIDUE_AFTER_6 = zero_bytes_forward(RESIDUE, 6);
  localparam logic [31:0] RESIDUE_AFTER_7 = zero_bytes_forward(RESIDUE, 7);

  logic [31:0] expected;

  always_comb begin
    case (zero_bytes)
      3'd0:    expected = RESIDUE_AFTER_0;
      3'd1:    expected = RESIDUE_AFTER_1;
      3'd2:    expected = RESIDUE_AFTER_2;
      3'd3:    expected = RESIDUE_AFTER_3;
      3'd4:    expected = RESIDUE_AFTER_4;
      3'd5:    expected = RESIDUE_AFTER_5;
      3'd6:    expected = RESIDUE_AFTER_6;
      default: expected = RESIDUE_AFTER_7;
    endcase
  end

  assign residue_ok = state == expected;

endmodule
