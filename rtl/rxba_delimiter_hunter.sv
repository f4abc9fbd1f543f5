// A-MPDU delimiter hunter

module rxba_delimiter_hunter (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic        rx_end,
  input  logic        rx_inside,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_user,
  output logic        lower_opens,
  output logic        upper_opens,
  output logic        mpdu_closes,
  output logic        marked_valid,
  output logic [63:0] marked_data,
  output logic [63:0] marked_bytes,
  output logic [7:0]  marked_user,
  output logic [7:0]  marked_enable,
  output logic        marked_first,
  output logic        marked_last,
  output logic        marked_fail,
  output logic        fe_ppdu_start,
  output logic        fe_ppdu_end,
  output logic [15:0] cnt_delim_errors
);

  localparam logic [7:0] SIGNATURE = 8'h4E;

  // Compute the CRC-8 of delimiter bytes 0 and 1, bit 0 of byte 0 first
  function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
    logic [7:0] state;
    logic [7:0] result;
    logic       feedback;
    state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = state[7] ^ field[i];
      state = {state[6:0], 1'b0} ^ {5'b0, {3{feedback}}};
    end
    for (int i = 0; i < 8; i++)
      result[i] = !state[7 - i];
    return result;
  endfunction

  // Enable the bytes of an MPDU's last quad
  function automatic logic [3:0] last_quad_enable(input logic [1:0] remainder);
    logic [3:0] enable;
    case (remainder)
      2'd1:    enable = 4'b0001;
      2'd2:    enable = 4'b0011;
      2'd3:    enable = 4'b0111;
      default: enable = 4'b1111;
    endcase
    return enable;
  endfunction

  // The hunter counts in quads of 4 bytes, two per word. quads_left holds the MPDU quads, padding included, that
  // still come before the next delimiter position.
  logic [12:0] quads_left;
  logic        first_pending;
  logic        searching;
  logic [1:0]  remainder;
  logic        short_mpdu;

  logic [13:0] lower_length;
  logic [13:0] upper_length;
  logic        lower_valid;
  logic        upper_valid;
  logic [11:0] lower_quads_after;
  logic [12:0] upper_quads;

  logic        left_zero;
  logic        left_one;
  logic        left_two;
  logic        left_more;
  logic        search_now;
  logic        first_now;

  logic        lower_starts;
  logic        lower_pads;
  logic        lower_single;
  logic        lower_error;
  logic        upper_checked;
  logic        upper_expected;
  logic        upper_starts;
  logic        upper_error;
  logic        upper_in_mpdu;
  logic        upper_closes;
  logic [1:0]  upper_remainder;
  logic        open_after;
  logic [3:0]  lower_enable;
  logic [3:0]  upper_enable;
  logic [7:0]  byte_enable;
  logic        cut;
  logic        delimiter_error;

  // Check both delimiter positions
  assign lower_length = {rx_data[3:2], rx_data[15:8], rx_data[7:4]};
  assign upper_length = {rx_data[35:34], rx_data[47:40], rx_data[39:36]};
  assign lower_valid  = (rx_data[31:24] == SIGNATURE) & (rx_data[23:16] == delimiter_crc(rx_data[15:0]));
  assign upper_valid  = (rx_data[63:56] == SIGNATURE) & (rx_data[55:48] == delimiter_crc(rx_data[47:32]));

  // Count the quads of each announced MPDU, after the first one for the lower position
  assign lower_quads_after = lower_length[13:2] - {11'd0, lower_length[1:0] == 2'd0};
  assign upper_quads       = {1'b0, upper_length[13:2]} + {12'd0, upper_length[1:0] != 2'd0};

  // Restart at byte 0 on a PPDU start
  assign left_zero  = rx_start | (quads_left == 13'd0);
  assign left_one   = !rx_start & (quads_left == 13'd1);
  assign left_two   = !rx_start & (quads_left == 13'd2);
  assign left_more  = !(left_zero | left_one | left_two);
  assign search_now = !rx_start & searching;
  assign first_now  = !rx_start & first_pending;

  // Classify bytes 0 to 3
  assign lower_starts = left_zero & lower_valid & (lower_length != 14'd0);
  assign lower_pads   = left_zero & lower_valid & (lower_length == 14'd0);
  assign lower_single = lower_starts & (lower_length <= 14'd4);
  assign lower_error  = left_zero & !search_now & !lower_valid;

  // Classify bytes 4 to 7
  assign upper_checked  = left_one | (left_zero & !lower_starts);
  assign upper_expected = left_one | lower_pads;
  assign upper_starts   = upper_checked & upper_valid & (upper_length != 14'd0);
  assign upper_error    = upper_checked & upper_expected & !upper_valid;
  assign upper_in_mpdu  = left_two | left_more | lower_starts;
  assign upper_closes   = left_two | lower_single;

  // Cut an MPDU that is still open at the PPDU end
  assign open_after = left_more | (lower_starts & !lower_single);
  assign cut        = rx_end & open_after;

  // Mark MPDU bytes
  assign upper_remainder = lower_starts ? lower_length[1:0] : remainder;
  assign lower_enable    = left_zero ? 4'b0000 : (left_one ? last_quad_enable(remainder) : 4'b1111);
  assign upper_enable    = !upper_in_mpdu ? 4'b0000 : (upper_closes ? last_quad_enable(upper_remainder) : 4'b1111);
  assign byte_enable     = rx_inside ? {upper_enable, lower_enable} : 8'd0;

  // Tell the header parser where MPDUs open and close
  assign lower_opens = rx_inside & lower_starts;
  assign upper_opens = rx_inside & upper_starts;
  assign mpdu_closes = rx_inside & (left_one | upper_closes | cut);

  assign delimiter_error = rx_inside & (lower_error | upper_error);

  // Advance the hunt
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      quads_left    <= 13'd0;
      first_pending <= 1'b0;
      searching     <= 1'b0;
      remainder     <= 2'd0;
      short_mpdu    <= 1'b0;
    end else if (rx_inside) begin
      if (rx_end) begin
        quads_left    <= 13'd0;
        first_pending <= 1'b0;
        searching     <= 1'b0;
      end else if (left_more) begin
        quads_left    <= {quads_left[12:1] - 12'd1, quads_left[0]};
        first_pending <= 1'b0;
      end else if (left_two) begin
        quads_left    <= 13'd0;
        first_pending <= 1'b0;
      end else if (lower_starts) begin
        quads_left    <= {1'b0, lower_quads_after};
        first_pending <= 1'b0;
        searching     <= 1'b0;
        remainder     <= lower_length[1:0];
        short_mpdu    <= lower_length < 14'd4;
      end else if (upper_starts) begin
        quads_left    <= upper_quads;
        first_pending <= 1'b1;
        searching     <= 1'b0;
        remainder     <= upper_length[1:0];
        short_mpdu    <= upper_length < 14'd4;
      end else begin
        quads_left    <= 13'd0;
        first_pending <= 1'b0;
        searching     <= !upper_valid;
      end
    end
  end

  // Register the stage 2 marks
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      marked_valid  <= 1'b0;
      marked_enable <= 8'd0;
      marked_first  <= 1'b0;
      marked_last   <= 1'b0;
      marked_fail   <= 1'b0;
      fe_ppdu_start <= 1'b0;
      fe_ppdu_end   <= 1'b0;
    end else begin
      marked_valid  <= rx_valid;
      marked_enable <= byte_enable;
      marked_first  <= rx_inside & ((first_now & !left_zero) | lower_starts);
      marked_last   <= mpdu_closes;
      marked_fail   <= rx_inside & (cut | (left_one & short_mpdu) | (lower_single & (lower_length < 14'd4)));
      fe_ppdu_start <= rx_start;
      fe_ppdu_end   <= rx_end;
    end
  end

  // The CRC engines take the word with the bytes outside the MPDU zeroed. They are zeroed here, so the mask and its
  // fan-out into every parity tree stay out of the CRC step.
  always_ff @(posedge clk) begin
    marked_data <= rx_data;
    marked_user <= rx_user;
    for (int i = 0; i < 8; i++)
      marked_bytes[8 * i +: 8] <= rx_data[8 * i +: 8] & {8{byte_enable[i]}};
  end

  // Count delimiter errors
  // The pulse is registered first so that the counter's carry chain stays out of the hunting cycle.
  logic error_seen;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      error_seen <= 1'b0;
    else
      error_seen <= delimiter_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      cnt_delim_errors <= 16'd0;
    else if (error_seen)
      cnt_delim_errors <= cnt_delim_errors + 16'd1;
  end

endmodule
