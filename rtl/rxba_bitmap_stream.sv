// Bitmap stream

module rxba_bitmap_stream #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic                          clk,
  input  logic                          rst_async_n,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  input  logic                          fe_ppdu_start,
  input  logic                          fe_ppdu_end,

  input  logic                          commit,
  input  logic                          commit_fill,
  input  logic [CACHE_ENTRIES-1:0]      commit_entry,
  input  logic [8:0]                    commit_id,
  output logic [CACHE_ENTRIES-1:0]      pinned_entry,

  output logic                          ppdu_restart,
  output logic                          header_ignore,
  output logic                          header_hold,
  output logic                          header_flush,
  output logic                          accept_hold_next,
  output logic                          ppdu_open_next,
  output logic                          header_ignore_next,
  output logic                          command_window,
  output logic                          stream_done,

  output logic [CACHE_ENTRIES-1:0]      cache_select,
  output logic [CACHE_ENTRIES-1:0][3:0] cache_read,
  output logic [1:0]                    cache_word,
  input  logic [63:0]                   cache_data,
  input  logic [8:0]                    cache_id,
  input  logic [11:0]                   cache_start,

  output logic                          row_read,
  output logic [8:0]                    row_read_id,
  input  logic [255:0]                  row_window,
  input  logic [1:0][11:0]              row_start,

  output logic                          bmp_valid,
  output logic [63:0]                   bmp_data,
  output logic                          bmp_first,
  output logic                          bmp_last,
  output logic [8:0]                    bmp_agreement,
  output logic [11:0]                   bmp_ssn,

  output logic [15:0]                   cnt_late_ppdus,
  output logic [15:0]                   cnt_stream_overflow
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_SETTLE,
    MODE_RUN,
    MODE_TAIL
  } mode_t;

  mode_t                     mode;
  logic [1:0]                mode_count;
  logic                      run_first;
  logic                      ppdu_open;
  logic                      ppdu_late;
  logic                      ppdu_undecided;
  logic [2:0]                undecided_count;
  logic [2:0]                commit_ignore;

  logic [15:0][8:0]          list_id;
  logic [15:0]               list_cached;
  logic [4:0]                list_count;
  logic [CACHE_ENTRIES-1:0]  entry_listed;
  logic [CACHE_ENTRIES-1:0][3:0] entry_slot;

  logic [CACHE_ENTRIES-1:0]  remaining_entries;
  logic [15:0]               remaining_slots;
  logic [CACHE_ENTRIES-1:0]  current_entry;
  logic                      current_from_buffer;
  logic                      next_from_buffer;
  logic [1:0]                word;
  logic [1:0]                prefetch_stage;

  logic                      buffer_clk;
  logic                      buffer_window_clk;
  logic                      read_from_cache;
  logic                      leave_run;
  logic                      word_step;
  logic [1:0]                word_next;
  logic                      run_first_next;
  logic [CACHE_ENTRIES-1:0]  remaining_entries_next;
  logic [CACHE_ENTRIES-1:0]  current_entry_next;
  logic                      current_from_buffer_next;
  logic [CACHE_ENTRIES-1:0]  entry_listed_next;
  logic [CACHE_ENTRIES-1:0]  slot_entries_next;
  logic [CACHE_ENTRIES-1:0]  cache_select_next;
  logic                      from_cache_next;
  logic [255:0]              buffer_window;
  logic [8:0]                buffer_id;
  logic [8:0]                pending_id;
  logic [11:0]               buffer_start;

  logic                      stage_valid;
  logic [63:0]               stage_cache_data;
  logic [63:0]               stage_buffer_data;
  logic                      stage_from_cache;
  logic [63:0]               stage_data;
  logic                      stage_first;
  logic                      stage_last;
  logic [8:0]                stage_id;
  logic [11:0]               stage_ssn;

  logic                      stream_known;
  logic                      decide_now;
  logic                      stream_exists;
  logic                      late_start;
  logic                      undecided_start;
  logic                      resolve_late;
  logic                      decide_next;
  logic                      stream_exists_next;
  logic [2:0]                undecided_count_next;
  logic                      ppdu_late_next;
  logic                      ppdu_undecided_next;
  logic                      resolve_late_next;
  logic                      list_clear;
  logic                      commit_listed;
  logic                      commit_takes_slot;
  logic [15:0]               commit_match;
  logic                      commit_found;
  logic [3:0]                commit_slot;
  logic                      commit_append;
  logic                      commit_overflow;
  logic [CACHE_ENTRIES-1:0]  slot_entries;
  logic [CACHE_ENTRIES-1:0]  first_entry;
  logic                      slot_from_cache;
  logic [15:0]               uncached_slots;
  logic [15:0]               first_slot;
  logic                      prefetch;
  logic [8:0]                prefetch_id;
  logic [15:0]               next_slots;
  logic [15:0]               next_first_slot;
  logic [8:0]                next_prefetch_id;
  logic                      last_slot;
  logic [63:0]               buffer_word;

  // lowest set bit of a mask
  function automatic logic [CACHE_ENTRIES-1:0] lowest_entry(input logic [CACHE_ENTRIES-1:0] mask);
    lowest_entry = mask & (~mask + 1'b1);
  endfunction

  function automatic logic [15:0] lowest_slot(input logic [15:0] mask);
    lowest_slot = mask & (~mask + 1'b1);
  endfunction

  // judge a PPDU start against the stream window
  assign decide_now    = mode == MODE_RUN && run_first;
  assign stream_exists = list_count != 5'd0;
  assign stream_known  = mode == MODE_TAIL
                      || (mode == MODE_RUN && (!run_first || stream_exists))
                      || (mode == MODE_SETTLE && stream_exists);
  assign ppdu_restart    = fe_ppdu_start && ppdu_open;
  assign late_start      = fe_ppdu_start && stream_known;
  assign undecided_start = fe_ppdu_start && mode == MODE_SETTLE && !stream_exists;
  assign resolve_late    = decide_now && stream_exists && undecided_count != 3'd0;

  // headers of a late PPDU make no lookups, an undecided one waits for the stream decision
  assign header_ignore = ppdu_late || (resolve_late && ppdu_undecided);
  assign header_hold   = ppdu_undecided && !decide_now;
  assign header_flush  = resolve_late || ppdu_restart;

  // The quiet window of an ADD or DELETE: the settle and decision cycles that find no stream, and the tail, while no
  // PPDU that makes lookups is open.
  assign command_window = (mode == MODE_IDLE || mode == MODE_TAIL || ((mode == MODE_SETTLE || decide_now) && !stream_exists))
                       && (!ppdu_open || ppdu_late);

  // nothing listed, and the last bitmap has left the pins
  assign stream_done = list_count == 5'd0 && mode != MODE_TAIL;

  // judge the open PPDU
  always_comb begin
    ppdu_open_next      = fe_ppdu_start ? !fe_ppdu_end : ppdu_open && !fe_ppdu_end;
    ppdu_late_next      = ppdu_late;
    ppdu_undecided_next = ppdu_undecided;
    if (fe_ppdu_start) begin
      ppdu_late_next      = late_start;
      ppdu_undecided_next = undecided_start;
    end else if (fe_ppdu_end) begin
      ppdu_undecided_next = 1'b0;
    end else if (decide_now) begin
      ppdu_late_next      = ppdu_late || (ppdu_undecided && stream_exists);
      ppdu_undecided_next = 1'b0;
    end

    if (decide_now)
      undecided_count_next = '0;
    else if (undecided_start)
      undecided_count_next = undecided_count + 3'd1;
    else
      undecided_count_next = undecided_count;
  end

  // The scoreboard registers its accept decision a cycle ahead, so it takes the next values of the header gates. A
  // stream decision comes in the cycle after the last settle cycle. A commit to an empty list always appends, so
  // the list compare is not needed to know that a stream exists.
  assign decide_next        = mode == MODE_SETTLE && mode_count == 2'd3;
  assign stream_exists_next = !list_clear && (list_count != 5'd0 || commit_listed);
  assign resolve_late_next  = decide_next && stream_exists_next && undecided_count_next != 3'd0;
  assign accept_hold_next   = (ppdu_undecided_next && !decide_next) || resolve_late_next;
  assign header_ignore_next = ppdu_late_next || (resolve_late_next && ppdu_undecided_next);

  // track the open PPDU
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ppdu_open       <= 1'b0;
      ppdu_late       <= 1'b0;
      ppdu_undecided  <= 1'b0;
      undecided_count <= '0;
      commit_ignore   <= '0;
    end else begin
      ppdu_open       <= ppdu_open_next;
      ppdu_late       <= ppdu_late_next;
      ppdu_undecided  <= ppdu_undecided_next;
      undecided_count <= undecided_count_next;

      // updates of an abandoned PPDU that still commit are not listed
      if (ppdu_restart && !ppdu_late && !ppdu_undecided)
        commit_ignore <= 3'd5;
      else if (commit_ignore != 3'd0)
        commit_ignore <= commit_ignore - 3'd1;
    end
  end

  // choose the sources of the next bitmap
  assign slot_entries    = run_first ? entry_listed : remaining_entries;
  assign first_entry     = lowest_entry(slot_entries);
  assign slot_from_cache = slot_entries != '0;
  assign uncached_slots  = ~list_cached & ((16'd1 << list_count) - 16'd1);
  assign first_slot      = lowest_slot(remaining_slots);
  assign last_slot       = mode == MODE_RUN && word == 2'd3 && remaining_entries == '0 && !next_from_buffer;
  assign list_clear      = last_slot || (decide_now && !stream_exists) || (ppdu_restart && !ppdu_late && !ppdu_undecided);

  // look up the next uncached identifier a cycle ahead, since the read address leaves from a register
  always_comb begin
    next_slots = remaining_slots;
    if (mode == MODE_RUN && run_first)
      next_slots = uncached_slots;
    else if (prefetch)
      next_slots = remaining_slots & ~first_slot;
    next_first_slot = lowest_slot(next_slots);
    next_prefetch_id = '0;
    for (int slot = 0; slot < 16; slot++) begin
      if (next_first_slot[slot])
        next_prefetch_id = list_id[slot];
    end
  end

  always_ff @(posedge clk) begin
    prefetch_id <= next_prefetch_id;
  end

  // Decide in word 0 whether word 1 reads a row, so the read request also leaves from a register. The bitmap after
  // the current one is uncached when no listed entry remains once this word's entry is taken.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      prefetch <= 1'b0;
    else
      prefetch <= mode == MODE_RUN && word == 2'd0 && !(decide_now && !stream_exists)
               && (slot_entries & ~first_entry) == '0 && next_slots != '0;
  end

  assign row_read    = prefetch;
  assign row_read_id = prefetch_id;

  // run the stream schedule
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      mode                <= MODE_IDLE;
      mode_count          <= '0;
      run_first           <= 1'b0;
      word                <= '0;
      remaining_entries   <= '0;
      remaining_slots     <= '0;
      current_entry       <= '0;
      current_from_buffer <= 1'b0;
      next_from_buffer    <= 1'b0;
      prefetch_stage      <= '0;
    end else begin
      prefetch_stage <= {prefetch_stage[0], prefetch};

      case (mode)
        MODE_IDLE: begin
          if (fe_ppdu_end && (fe_ppdu_start ? !late_start && !undecided_start : ppdu_open && !ppdu_late && !ppdu_undecided)) begin
            mode       <= MODE_SETTLE;
            mode_count <= '0;
          end
        end
        MODE_SETTLE: begin
          mode_count <= mode_count + 2'd1;
          if (mode_count == 2'd3) begin
            mode      <= MODE_RUN;
            run_first <= 1'b1;
            word      <= '0;
          end
        end
        MODE_RUN: begin
          run_first <= 1'b0;
          if (decide_now && !stream_exists) begin
            // An end word in the decision cycle ends a PPDU that this decision has just found not late, so it starts
            // the settle cycles as in the idle state. The count is already 0, because settling ends when it wraps.
            mode <= mode_t'(fe_ppdu_end ? MODE_SETTLE : MODE_IDLE);
          end else begin
            word <= word + 2'd1;
            if (word == 2'd0) begin
              current_entry       <= first_entry;
              current_from_buffer <= !slot_from_cache;
              remaining_entries   <= slot_entries & ~first_entry;
            end
            remaining_slots <= next_slots;
            if (word == 2'd1)
              next_from_buffer <= prefetch;
            if (last_slot) begin
              mode       <= MODE_TAIL;
              mode_count <= '0;
            end
          end
        end
        MODE_TAIL: begin
          mode_count <= mode_count + 2'd1;
          if (mode_count == 2'd3)
            mode <= MODE_IDLE;
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  // maintain the touched list at each commit
  always_comb begin
    for (int slot = 0; slot < 16; slot++)
      commit_match[slot] = slot < list_count && list_id[slot] == commit_id;
    commit_found = commit_match != '0;
    commit_slot  = list_count[3:0];
    for (int slot = 0; slot < 16; slot++) begin
      if (commit_match[slot])
        commit_slot = 4'(slot);
    end
  end

  assign commit_listed     = commit && commit_ignore == 3'd0;
  assign commit_append     = commit_listed && !commit_found && list_count != 5'd16;
  assign commit_overflow   = commit_listed && !commit_found && list_count == 5'd16;
  assign commit_takes_slot = commit_listed && !commit_overflow;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      list_count   <= '0;
      list_cached  <= '0;
      entry_listed <= '0;
      pinned_entry <= '0;
    end else if (list_clear) begin
      list_count   <= '0;
      list_cached  <= '0;
      entry_listed <= '0;
      pinned_entry <= '0;
    end else if (commit) begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (commit_entry[entry]) begin
          if (commit_fill && entry_listed[entry])
            list_cached[entry_slot[entry]] <= 1'b0;
          entry_listed[entry] <= commit_takes_slot;
        end
      end
      if (commit_takes_slot) begin
        list_cached[commit_slot] <= 1'b1;
        pinned_entry             <= commit_entry;
      end
      if (commit_append)
        list_count <= list_count + 5'd1;
    end
  end

  // list identifiers and slots are guarded by the count and the listed bits
  always_ff @(posedge clk) begin
    if (commit_append)
      list_id[commit_slot] <= commit_id;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (commit && commit_entry[entry])
        entry_slot[entry] <= commit_slot;
    end
  end

  // load an uncached row two cycles after its read
  rxba_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (prefetch_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_start <= row_start[pending_id[8]];
    buffer_id    <= pending_id;
  end

  always_ff @(posedge clk) begin
    if (prefetch)
      pending_id <= prefetch_id;
  end

  // The buffer shifts down one word in every cycle of the run, so the word being sent is always its lowest. That
  // keeps the word select off the buffer, which sits near the capture banks. A row is loaded in word 3 of the bitmap
  // before its own, so no shift meets a load.
  rxba_clock_gate u_buffer_window_gate (
    .clk         (clk),
    .enable      (prefetch_stage[1] || mode == MODE_RUN),
    .test_enable (scan_en),
    .gated_clk   (buffer_window_clk)
  );

  always_ff @(posedge buffer_window_clk) begin
    if (prefetch_stage[1])
      buffer_window <= row_window;
    else
      buffer_window <= buffer_window >> 64;
  end

  assign buffer_word = buffer_window[63:0];

  // Register the cache read selects from the next schedule values, so the 64-bit read multiplexers of the entries
  // and the stage multiplexer get one-hot selects straight from flip-flops.
  assign leave_run = decide_now && !stream_exists;
  assign word_step = mode == MODE_RUN && !leave_run && word == 2'd0;

  always_comb begin
    word_next = word;
    if (mode == MODE_SETTLE && mode_count == 2'd3)
      word_next = 2'd0;
    else if (mode == MODE_RUN && !leave_run)
      word_next = word + 2'd1;

    run_first_next = run_first;
    if (mode == MODE_SETTLE && mode_count == 2'd3)
      run_first_next = 1'b1;
    else if (mode == MODE_RUN)
      run_first_next = 1'b0;

    remaining_entries_next   = word_step ? slot_entries & ~first_entry : remaining_entries;
    current_entry_next       = word_step ? first_entry : current_entry;
    current_from_buffer_next = word_step ? !slot_from_cache : current_from_buffer;

    entry_listed_next = entry_listed;
    if (list_clear)
      entry_listed_next = '0;
    else if (commit)
      entry_listed_next = (entry_listed & ~commit_entry) | (commit_takes_slot ? commit_entry : '0);

    slot_entries_next = run_first_next ? entry_listed_next : remaining_entries_next;
    cache_select_next = word_next == 2'd0 ? lowest_entry(slot_entries_next) : current_entry_next;
    from_cache_next   = word_next == 2'd0 ? slot_entries_next != '0 : !current_from_buffer_next;
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      cache_select    <= '0;
      cache_read      <= '0;
      read_from_cache <= 1'b0;
    end else begin
      cache_select    <= cache_select_next;
      read_from_cache <= from_cache_next;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++)
        cache_read[entry] <= cache_select_next[entry] ? 4'd1 << word_next : 4'd0;
    end
  end

  assign cache_word = word;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= mode == MODE_RUN && !(decide_now && !stream_exists);
      stage_first <= mode == MODE_RUN && word == 2'd0 && !(decide_now && !stream_exists);
      stage_last  <= mode == MODE_RUN && word == 2'd3;
    end
  end

  // The cache word and the buffer word are staged apart, each near its source, and the output register chooses.
  // A single stage register sat between the buffer and the cache and was far from both.
  always_ff @(posedge clk) begin
    stage_cache_data  <= cache_data;
    stage_buffer_data <= buffer_word;
    stage_from_cache  <= read_from_cache;
    if (read_from_cache) begin
      stage_id  <= cache_id;
      stage_ssn <= cache_start;
    end else begin
      stage_id  <= buffer_id;
      stage_ssn <= buffer_start;
    end
  end

  assign stage_data = stage_from_cache ? stage_cache_data : stage_buffer_data;

  // drive the pins from the output registers
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      bmp_valid     <= 1'b0;
      bmp_data      <= '0;
      bmp_first     <= 1'b0;
      bmp_last      <= 1'b0;
      bmp_agreement <= '0;
      bmp_ssn       <= '0;
    end else begin
      bmp_valid     <= stage_valid;
      bmp_data      <= stage_valid ? stage_data : '0;
      bmp_first     <= stage_first;
      bmp_last      <= stage_last;
      bmp_agreement <= stage_valid ? stage_id : '0;
      bmp_ssn       <= stage_valid ? stage_ssn : '0;
    end
  end

  // count late PPDUs and updates beyond the list
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cnt_late_ppdus      <= '0;
      cnt_stream_overflow <= '0;
    end else begin
      if (late_start || resolve_late)
        cnt_late_ppdus <= cnt_late_ppdus + (resolve_late ? 16'(undecided_count) : 16'd0) + (late_start ? 16'd1 : 16'd0);
      if (commit_overflow)
        cnt_stream_overflow <= cnt_stream_overflow + 16'd1;
    end
  end

  // protocol rules
`ifndef __ICARUS__
  read_select_registered : assert property (@(posedge clk) disable iff (!rst_async_n)
    cache_select == (word == 2'd0 ? first_entry : current_entry)
    && read_from_cache == ((word == 2'd0 && slot_from_cache) || (word != 2'd0 && !current_from_buffer)));

  end_word_inside_ppdu : assert property (@(posedge clk) disable iff (!rst_async_n)
    fe_ppdu_end |-> fe_ppdu_start || ppdu_open);

  end_word_settles : assert property (@(posedge clk) disable iff (!rst_async_n)
    fe_ppdu_end
    && (fe_ppdu_start ? !late_start && !undecided_start : ppdu_open && !ppdu_late && (!ppdu_undecided || leave_run))
    |=> mode == MODE_SETTLE && mode_count == 2'd0);
`endif

endmodule
