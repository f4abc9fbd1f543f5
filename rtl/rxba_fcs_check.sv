// FCS check with two CRC-32 engines

module rxba_fcs_check (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic        marked_valid,
  input  logic [63:0] marked_data,
  input  logic [63:0] marked_bytes,
  input  logic [7:0]  marked_user,
  input  logic [7:0]  marked_enable,
  input  logic        marked_first,
  input  logic        marked_last,
  input  logic        marked_fail,
  input  logic        marked_start,
  input  logic        marked_header,
  output logic        checked_valid,
  output logic [63:0] checked_data,
  output logic [7:0]  checked_user,
  output logic [7:0]  checked_enable,
  output logic        checked_first,
  output logic        checked_last,
  output logic        checked_fcs_ok,
  output logic        fe_vrd_valid,
  output logic        fe_vrd_ok,
  output logic        fe_vrd_hdr,
  output logic [15:0] cnt_mpdu_ok,
  output logic [15:0] cnt_fcs_errors
);

  // Carry the word through stages 3 and 4
  logic        valid_3;
  logic [63:0] data_3;
  logic [7:0]  user_3;
  logic [7:0]  enable_3;
  logic        first_3;
  logic        last_3;
  logic        fail_3;
  logic        engine_3;
  logic        abandon_3;
  logic        header_3;

  logic        valid_4;
  logic [63:0] data_4;
  logic [7:0]  user_4;
  logic [7:0]  enable_4;
  logic        first_4;
  logic        last_4;
  logic        fail_4;
  logic        engine_4;
  logic        abandon_4;
  logic        header_4;

  // Switch engines at each MPDU
  logic engine_latest;
  logic word_engine;

  assign word_engine = marked_first ? !engine_latest : engine_latest;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      engine_latest <= 1'b0;
    else if (marked_first)
      engine_latest <= !engine_latest;
  end

  // Compute the data term of the 8-byte step
  // Bytes outside the MPDU enter the step as zeros. Both engines share the term because only one of them steps in a
  // cycle.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [31:0] data_column(input logic [63:0] value);
    logic [31:0] state;
    state = 32'd0;
    for (int i = 0; i < 64; i++)
      state = (state >> 1) ^ (POLYNOMIAL & {32{state[0] ^ value[i]}});
    return state;
  endfunction

  function automatic logic [63:0] data_row(input logic [4:0] bit_index);
    logic [63:0] row;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = data_column(64'd1 << i);
      row[i] = column[bit_index];
    end
    return row;
  endfunction

  logic [31:0] data_term;

  for (genvar j = 0; j < 32; j++) begin : gen_data_term
    localparam logic [63:0] ROW = data_row(5'(j));
    assign data_term[j] = ^(ROW & marked_bytes);
  end

  // Count the zero bytes after the MPDU's end in its last word
  logic [2:0] zero_bytes;

  always_comb begin
    zero_bytes = 3'd7;
    for (int i = 0; i < 8; i++)
      if (enable_4[i])
        zero_bytes = 3'(7 - i);
  end

  // Step the ping-pong engines
  // Every word with MPDU bytes steps the engine that owns its MPDU in stage 3. The engine then holds its state until
  // the stage 5 compare, because its next MPDU starts at least two words later.
  logic has_bytes;
  logic [1:0] residue_ok;

  assign has_bytes = marked_enable[0] | marked_enable[4];

  rxba_crc32 u_engine0 (
    .clk         (clk),
    .step_enable (has_bytes & !word_engine),
    .step_first  (marked_first),
    .step_offset (!marked_enable[0]),
    .data_term   (data_term),
    .zero_bytes  (zero_bytes),
    .residue_ok  (residue_ok[0])
  );

  rxba_crc32 u_engine1 (
    .clk         (clk),
    .step_enable (has_bytes & word_engine),
    .step_first  (marked_first),
    .step_offset (!marked_enable[0]),
    .data_term   (data_term),
    .zero_bytes  (zero_bytes),
    .residue_ok  (residue_ok[1])
  );

  // Register stage 3
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      valid_3   <= 1'b0;
      enable_3  <= 8'd0;
      first_3   <= 1'b0;
      last_3    <= 1'b0;
      fail_3    <= 1'b0;
      engine_3  <= 1'b0;
      abandon_3 <= 1'b0;
      header_3  <= 1'b0;
    end else begin
      valid_3   <= marked_valid;
      enable_3  <= marked_enable;
      first_3   <= marked_first;
      last_3    <= marked_last;
      fail_3    <= marked_fail;
      engine_3  <= word_engine;
      abandon_3 <= marked_start & marked_header;
      header_3  <= marked_header & (marked_last | marked_start);
    end
  end

  // Register stage 4
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      valid_4   <= 1'b0;
      enable_4  <= 8'd0;
      first_4   <= 1'b0;
      last_4    <= 1'b0;
      fail_4    <= 1'b0;
      engine_4  <= 1'b0;
      abandon_4 <= 1'b0;
      header_4  <= 1'b0;
    end else begin
      valid_4   <= valid_3;
      enable_4  <= enable_3;
      first_4   <= first_3;
      last_4    <= last_3;
      fail_4    <= fail_3;
      engine_4  <= engine_3;
      abandon_4 <= abandon_3;
      header_4  <= header_3;
    end
  end

  always_ff @(posedge clk) begin
    data_3 <= marked_data;
    user_3 <= marked_user;
    data_4 <= data_3;
    user_4 <= user_3;
  end

  // Give the verdict in stage 5
  // A PPDU start that abandons an MPDU with a header gives that MPDU a failing verdict, so that its prepared update
  // is dropped.
  logic pass;

  assign pass = last_4 & !fail_4 & residue_ok[engine_4];

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      checked_valid  <= 1'b0;
      checked_enable <= 8'd0;
      checked_first  <= 1'b0;
      checked_last   <= 1'b0;
      checked_fcs_ok <= 1'b0;
      fe_vrd_valid   <= 1'b0;
      fe_vrd_ok      <= 1'b0;
      fe_vrd_hdr     <= 1'b0;
    end else begin
      checked_valid  <= valid_4;
      checked_enable <= enable_4;
      checked_first  <= first_4;
      checked_last   <= last_4;
      checked_fcs_ok <= pass;
      fe_vrd_valid   <= last_4 | abandon_4;
      fe_vrd_ok      <= pass & !abandon_4;
      fe_vrd_hdr     <= header_4;
    end
  end

  always_ff @(posedge clk) begin
    checked_data <= data_4;
    checked_user <= user_4;
  end

  // Count MPDU ends
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      cnt_mpdu_ok <= 16'd0;
    else if (checked_last & checked_fcs_ok)
      cnt_mpdu_ok <= cnt_mpdu_ok + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      cnt_fcs_errors <= 16'd0;
    else if (checked_last & !checked_fcs_ok)
      cnt_fcs_errors <= cnt_fcs_errors + 16'd1;
  end

endmodule
