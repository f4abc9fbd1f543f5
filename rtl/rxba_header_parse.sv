// MPDU header field capture

module rxba_header_parse (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        rx_start,
  input  logic        rx_end,
  input  logic        rx_inside,
  input  logic [63:0] rx_data,
  input  logic        lower_opens,
  input  logic        upper_opens,
  input  logic        mpdu_closes,
  output logic        fe_hdr_valid,
  output logic [47:0] fe_hdr_ta,
  output logic [3:0]  fe_hdr_tid,
  output logic [11:0] fe_hdr_sn,
  output logic        marked_header
);

  // Header words are counted from the MPDU's first word. An MPDU starts at byte 0 of a word, or at byte 4 (offset)
  // when its delimiter is in bytes 0 to 3 of the same word.
  logic       first_next;
  logic       open;
  logic [2:0] index;
  logic       offset;
  logic       qos_data;
  logic       four_address;
  logic       long_three;
  logic       long_four;
  logic       header_given;

  logic        continuing;
  logic        aligned_first;
  logic [2:0]  tid_index;
  logic        eligible;
  logic        header_now;
  logic [13:0] lower_length;
  logic [13:0] upper_length;
  logic        lower_qos_data;
  logic        upper_qos_data;

  // Classify the word
  assign continuing    = rx_inside & open & !rx_start;
  assign aligned_first = rx_inside & first_next & !rx_start;

  // Decode frame control at either alignment
  assign lower_qos_data = (rx_data[3:2] == 2'b10) & rx_data[7] & !rx_data[6];
  assign upper_qos_data = (rx_data[35:34] == 2'b10) & rx_data[39] & !rx_data[38];

  // Take the delimiter lengths for the eligibility limit
  assign lower_length = {rx_data[3:2], rx_data[15:8], rx_data[7:4]};
  assign upper_length = {rx_data[35:34], rx_data[47:40], rx_data[39:36]};

  // Find the TID word and check eligibility
  assign tid_index  = (four_address & offset) ? 3'd4 : 3'd3;
  assign eligible   = qos_data & (four_address ? long_four : long_three);
  assign header_now = continuing & (index == tid_index) & eligible;

  // Follow the open MPDU
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_next <= 1'b0;
      open       <= 1'b0;
      index      <= 3'd0;
      offset     <= 1'b0;
    end else if (rx_inside) begin
      first_next <= upper_opens & !rx_end;
      open       <= (lower_opens | aligned_first | continuing) & !mpdu_closes & !rx_end;
      if (lower_opens | aligned_first)
        index <= 3'd1;
      else if (continuing & (index != 3'd7))
        index <= index + 3'd1;
      if (lower_opens)
        offset <= 1'b1;
      else if (aligned_first)
        offset <= 1'b0;
    end
  end

  // Keep frame control and length flags
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      qos_data     <= 1'b0;
      four_address <= 1'b0;
      long_three   <= 1'b0;
      long_four    <= 1'b0;
    end else begin
      if (lower_opens) begin
        qos_data     <= upper_qos_data;
        four_address <= rx_data[41] & rx_data[40];
      end else if (aligned_first) begin
        qos_data     <= lower_qos_data;
        four_address <= rx_data[9] & rx_data[8];
      end
      if (lower_opens) begin
        long_three <= lower_length >= 14'd30;
        long_four  <= lower_length >= 14'd36;
      end else if (upper_opens) begin
        long_three <= upper_length >= 14'd30;
        long_four  <= upper_length >= 14'd36;
      end
    end
  end

  // Capture the transmitter address, bytes 10 to 15
  always_ff @(posedge clk) begin
    if (continuing & (index == 3'd1))
      fe_hdr_ta[15:0] <= offset ? rx_data[63:48] : rx_data[31:16];
    if (continuing & (index == 3'd1) & !offset)
      fe_hdr_ta[47:16] <= rx_data[63:32];
    else if (continuing & (index == 3'd2) & offset)
      fe_hdr_ta[47:16] <= rx_data[31:0];
  end

  // Capture the sequence number, bytes 22 and 23
  always_ff @(posedge clk) begin
    if (continuing & (index == 3'd2) & !offset)
      fe_hdr_sn <= rx_data[63:52];
    else if (continuing & (index == 3'd3) & offset)
      fe_hdr_sn <= rx_data[31:20];
  end

  // Capture the TID, byte 24, or byte 30 with four addresses
  always_ff @(posedge clk) begin
    if (continuing & (index == tid_index)) begin
      case ({offset, four_address})
        2'b00:   fe_hdr_tid <= rx_data[3:0];
        2'b10:   fe_hdr_tid <= rx_data[35:32];
        2'b01:   fe_hdr_tid <= rx_data[51:48];
        default: fe_hdr_tid <= rx_data[19:16];
      endcase
    end
  end

  // Pulse the header and flag it for the verdict
  // On a PPDU start the flag reports the MPDU that the start abandons, which still waits for a verdict.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      fe_hdr_valid  <= 1'b0;
      marked_header <= 1'b0;
      header_given  <= 1'b0;
    end else begin
      fe_hdr_valid  <= header_now;
      marked_header <= rx_inside & (rx_start ? header_given : (header_given | header_now));
      if (rx_inside)
        header_given <= (header_given | header_now) & !rx_start & !mpdu_closes & !rx_end;
    end
  end

endmodule
