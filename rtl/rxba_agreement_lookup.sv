// Agreement lookup

module rxba_agreement_lookup (
  input  logic             clk,
  input  logic             rst_async_n,
  input  logic             scan_en,

  input  logic [47:0]      hdr_ta,
  input  logic [3:0]       hdr_tid,
  output logic [7:0]       hdr_set,

  input  logic [47:0]      lookup_ta,
  input  logic [3:0]       lookup_tid,
  input  logic [7:0]       lookup_set,
  input  logic             command_read,
  input  logic [47:0]      command_ta,
  input  logic [3:0]       command_tid,
  input  logic [7:0]       command_set,
  input  logic             delete_mask,
  input  logic [8:0]       delete_id,
  input  logic [1:0]       agr_read,
  input  logic [1:0]       state_read,

  input  logic [52:0]      agr_way0_data,
  input  logic [52:0]      agr_way1_data,
  input  logic [27:0]      state_way0_data,
  input  logic [27:0]      state_way1_data,

  output logic [1:0]       row_valid,
  output logic [1:0]       row_match,
  output logic             found,
  output logic             found_way,
  output logic [8:0]       found_id,
  output logic [1:0][11:0] row_start,
  output logic [1:0][7:0]  row_size_m1,
  output logic [1:0][7:0]  row_age
);

  logic [1:0]       agr_read_last;
  logic [1:0]       state_read_last;
  logic [1:0]       agr_clk;
  logic [1:0]       state_clk;
  logic [52:0]      agr_row0;
  logic [52:0]      agr_row1;
  logic [27:0]      state_row0;
  logic [27:0]      state_row1;
  logic [1:0][52:0] agr_row;
  logic [1:0][27:0] state_row;
  logic [7:0]       compare_set;
  logic [47:0]      issue_ta;
  logic [3:0]       issue_tid;
  logic [7:0]       issue_set;
  logic             issue_command;
  logic [47:0]      compare_ta;
  logic [3:0]       compare_tid;
  logic [1:0]       way_deleted;

  // hash TA and TID to a set
  assign hdr_set = hdr_ta[7:0] ^ hdr_ta[15:8] ^ hdr_ta[23:16] ^ hdr_ta[31:24] ^ hdr_ta[39:32] ^ hdr_ta[47:40]
                 ^ {hdr_tid, hdr_tid};

  // note which macros were read, and for whom
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      agr_read_last   <= '0;
      state_read_last <= '0;
      issue_command   <= 1'b0;
    end else begin
      agr_read_last   <= agr_read;
      state_read_last <= state_read;
      issue_command   <= command_read;
    end
  end

  // capture banks beside the macro pins
  rxba_clock_gate u_agr_way0_gate (
    .clk         (clk),
    .enable      (agr_read_last[0]),
    .test_enable (scan_en),
    .gated_clk   (agr_clk[0])
  );

  rxba_clock_gate u_agr_way1_gate (
    .clk         (clk),
    .enable      (agr_read_last[1]),
    .test_enable (scan_en),
    .gated_clk   (agr_clk[1])
  );

  rxba_clock_gate u_state_way0_gate (
    .clk         (clk),
    .enable      (state_read_last[0]),
    .test_enable (scan_en),
    .gated_clk   (state_clk[0])
  );

  rxba_clock_gate u_state_way1_gate (
    .clk         (clk),
    .enable      (state_read_last[1]),
    .test_enable (scan_en),
    .gated_clk   (state_clk[1])
  );

  always_ff @(posedge agr_clk[0]) begin
    agr_row0 <= agr_way0_data;
  end

  always_ff @(posedge agr_clk[1]) begin
    agr_row1 <= agr_way1_data;
  end

  always_ff @(posedge state_clk[0]) begin
    state_row0 <= state_way0_data;
  end

  always_ff @(posedge state_clk[1]) begin
    state_row1 <= state_way1_data;
  end

  assign agr_row   = {agr_row1, agr_row0};
  assign state_row = {state_row1, state_row0};

  // The lookup key is sampled in every cycle, so it needs no enable from the late accept decision. A command read
  // takes the command's own fields, which stay put until the command ends.
  always_ff @(posedge clk) begin
    issue_ta    <= lookup_ta;
    issue_tid   <= lookup_tid;
    issue_set   <= lookup_set;
    compare_ta  <= issue_command ? command_ta : issue_ta;
    compare_tid <= issue_command ? command_tid : issue_tid;
    compare_set <= issue_command ? command_set : issue_set;
  end

  // Compare both ways. A lookup that read after a DELETE's boundary no longer finds its agreement.
  for (genvar way = 0; way < 2; way++) begin : g_way
    assign way_deleted[way] = delete_mask && delete_id == {way[0], compare_set};
    assign row_valid[way]   = agr_row[way][52];
    assign row_match[way]   = agr_row[way][52] && !way_deleted[way] && agr_row[way][51:48] == compare_tid
                           && agr_row[way][47:0] == compare_ta;
    assign row_start[way]   = state_row[way][11:0];
    assign row_size_m1[way] = state_row[way][19:12];
    assign row_age[way]     = state_row[way][27:20];
  end

  // select the way
  assign found     = |row_match;
  assign found_way = !row_match[0];
  assign found_id  = {found_way, compare_set};

endmodule
