// Block-ack scoreboard

module rxba_scoreboard #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_async_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        rx_start,
  input  logic        fe_ppdu_start,
  input  logic        fe_ppdu_end,
  input  logic        fe_hdr_valid,
  input  logic [47:0] fe_hdr_ta,
  input  logic [3:0]  fe_hdr_tid,
  input  logic [11:0] fe_hdr_sn,
  input  logic        fe_vrd_valid,
  input  logic        fe_vrd_ok,
  input  logic        fe_vrd_hdr,
  output logic        sb_init_done,

  output logic        bmp_valid,
  output logic [63:0] bmp_data,
  output logic        bmp_first,
  output logic        bmp_last,
  output logic [8:0]  bmp_agreement,
  output logic [11:0] bmp_ssn,

  input  logic        cfg_cmd_req,
  input  logic [1:0]  cfg_cmd_op,
  input  logic [47:0] cfg_cmd_ta,
  input  logic [3:0]  cfg_cmd_tid,
  input  logic [11:0] cfg_cmd_ssn,
  input  logic [7:0]  cfg_cmd_size_m1,
  input  logic [19:0] cfg_age_tick,
  input  logic [7:0]  cfg_age_limit,
  input  logic        cfg_timeout_pop_req,

  output logic        core_init_done,
  output logic        core_cmd_taken,
  output logic        core_cmd_done,
  output logic [2:0]  core_cmd_result,
  output logic [8:0]  core_cmd_agreement,
  output logic [27:0] core_cmd_state,
  output logic        core_timeout_valid,
  output logic        core_timeout_overflow,
  output logic [8:0]  core_timeout_id,
  output logic        core_timeout_pop_ack,
  output logic [15:0] cnt_update_drops,
  output logic [15:0] cnt_late_ppdus,
  output logic [15:0] cnt_stream_overflow
);

  localparam int RANK_BITS = CACHE_ENTRIES > 1 ? $clog2(CACHE_ENTRIES) : 1;

  typedef struct packed {
    logic [11:0] start;
    logic [3:0]  coarse;
    logic        clear;
    logic [3:0]  fine;
    logic        set_enable;
    logic [7:0]  set_index;
  } step_t;

  // window step, with the last sequence number of the window (start plus size minus 1) given
  function automatic step_t window_step(input logic [11:0] sn, input logic [11:0] start, input logic [11:0] last,
                                        input logic [7:0] size_m1);
    step_t       result;
    logic [11:0] distance;
    logic [11:0] shift;
    logic        in_window;
    logic        advance;
    distance          = sn - start;
    shift             = sn - last;
    in_window         = distance <= {4'd0, size_m1};
    advance           = !in_window && !distance[11];
    result.start      = advance ? sn - {4'd0, size_m1} : start;
    result.coarse     = advance ? shift[7:4] : 4'd0;
    result.clear      = advance && shift[11:8] != 4'd0;
    result.fine       = advance ? shift[3:0] : 4'd0;
    result.set_enable = !distance[11] || in_window;
    result.set_index  = in_window ? distance[7:0] : size_m1;
    return result;
  endfunction

  // initialization
  logic                            init_active;
  logic [7:0]                      init_row;

  // verdicts
  logic                            verdict_seen;
  logic                            verdict_pass;
  logic                            verdict_pending;
  logic                            pending_pass;
  logic                            verdict_to_update;
  logic                            verdict_to_pending;
  logic [3:0]                      restart_delay;
  logic                            orphan_discard;
  logic                            abandon_verdict;

  // lookup queue and acceptance
  logic [1:0]                      queue_count;
  logic [1:0][47:0]                queue_ta;
  logic [1:0][3:0]                 queue_tid;
  logic [1:0][11:0]                queue_sn;
  logic [1:0][7:0]                 queue_set;
  logic [1:0]                      accept_wait;
  logic                            header_arrives;
  logic                            can_accept;
  logic                            accept_open;
  logic                            update_free_next;
  logic                            init_done_next;
  logic                            accept_hold_next;
  logic                            ppdu_open_next;
  logic                            header_ignore_next;
  logic                            header_ignore_early;
  logic                            accept_queue;
  logic                            accept_bypass;
  logic                            lookup_read;
  logic [7:0]                      hdr_set;
  logic [7:0]                      lookup_set;
  logic [47:0]                     lookup_ta;
  logic [3:0]                      lookup_tid;
  logic [11:0]                     lookup_sn;
  logic                            enqueue;
  logic                            queue_space;
  logic                            lookup_drop;

  // update pipeline
  logic                            read_valid;
  logic [11:0]                     read_sn;
  logic                            compare_valid;
  logic [11:0]                     compare_sn;
  logic [CACHE_ENTRIES-1:0]        hit_entry;
  logic                            hit;
  logic [1:0][CACHE_ENTRIES-1:0]   way_hit;
  logic [1:0][11:0]                way_start;
  logic [1:0][11:0]                way_last;
  logic [1:0][7:0]                 way_size_m1;
  logic [11:0]                     step_sn;
  logic [1:0][11:0]                step_way_start;
  logic [1:0][11:0]                step_way_last;
  logic [1:0][7:0]                 step_way_size_m1;
  logic                            step_way;
  logic                            update_step;
  step_t [1:0]                     step_way_result;
  step_t                           step_chosen;

  logic                            update_valid;
  logic                            update_ready;
  logic                            update_fill;
  logic [CACHE_ENTRIES-1:0]        update_entry;
  logic [8:0]                      update_id;
  logic [11:0]                     update_start;
  logic [7:0]                      update_size_m1;
  logic                            update_verdict_seen;
  logic                            update_verdict_pass;
  logic                            update_has_verdict;
  logic                            update_pass;
  logic                            update_retire;
  logic                            update_commit;
  logic                            update_free;
  logic                            coarse_load;
  logic [255:0]                    fill_window;
  logic [255:0]                    hit_window;
  logic [255:0]                    shift_window_in;
  logic [255:0]                    shift_window_out;
  logic [3:0][14:0]                shift_upper_stage;
  logic [3:0][14:0]                shift_lower_stage;

  // cache entries
  logic [CACHE_ENTRIES-1:0]        entry_valid;
  logic [CACHE_ENTRIES-1:0][8:0]   entry_id;
  logic [CACHE_ENTRIES-1:0][255:0] entry_window;
  logic [CACHE_ENTRIES-1:0][11:0]  entry_start;
  logic [CACHE_ENTRIES-1:0][11:0]  entry_last;
  logic [CACHE_ENTRIES-1:0][7:0]   entry_size_m1;
  logic [CACHE_ENTRIES-1:0][7:0]   entry_age;
  logic [CACHE_ENTRIES-1:0][RANK_BITS-1:0] entry_rank;
  logic [CACHE_ENTRIES-1:0]        entry_in_flight;
  logic [CACHE_ENTRIES-1:0]        entry_clk;
  logic [CACHE_ENTRIES-1:0]        window_write;
  logic [CACHE_ENTRIES-1:0]        window_clk;
  logic [CACHE_ENTRIES-1:0]        entry_age_advance;
  logic [CACHE_ENTRIES-1:0]        entry_drop;
  logic [CACHE_ENTRIES-1:0]        victim_entry;
  logic [CACHE_ENTRIES-1:0]        victim_next;
  logic [CACHE_ENTRIES-1:0]        pinned_entry;
  logic [RANK_BITS-1:0]            victim_rank;
  logic [RANK_BITS-1:0]            update_rank;

  // victim write-back
  logic                            writeback;
  logic [8:0]                      writeback_id;
  logic [255:0]                    writeback_window;
  logic [3:0][CACHE_ENTRIES-1:0]   update_word_entry;
  logic [27:0]                     writeback_state;

  // arbiter and macro pins
  logic                            row_read;
  logic [8:0]                      row_read_id;
  logic                            command_read;
  logic                            command_write;
  logic                            command_arm;
  logic                            command_active;
  logic                            command_clearing;
  logic                            delete_mask;
  logic                            delete_ready;
  logic                            lookups_started;
  logic                            boundary;
  logic                            writeback_zero;
  logic                            command_add;
  logic                            command_way;
  logic [7:0]                      command_set;
  logic [47:0]                     command_ta;
  logic [3:0]                      command_tid;
  logic [11:0]                     command_ssn;
  logic [7:0]                      command_size_m1;
  logic                            command_grant;
  logic                            aging_read;
  logic                            aging_write;
  logic [7:0]                      aging_address;
  logic                            aging_way;
  logic [7:0]                      aging_age;
  logic                            aging_grant;
  logic                            stream_read;
  logic                            higher_than_command;
  logic                            other_busy;
  logic                            command_free;
  logic                            aging_free;
  logic                            command_read_grant;
  logic                            command_write_grant;
  logic                            aging_read_grant;
  logic                            aging_write_grant;
  logic [7:0]                      other_address;
  logic [7:0]                      sram_address;
  logic [1:0]                      agr_read;
  logic [1:0]                      agr_write;
  logic [1:0]                      state_read;
  logic [1:0]                      state_write;
  logic [1:0]                      bitmap_read;
  logic [1:0]                      bitmap_write;
  logic [63:0]                     agr_write_data;
  logic [31:0]                     state_write_data;
  logic [31:0]                     state_bit_mask;
  logic [3:0][63:0]                bitmap_write_data;

  // macro outputs and capture banks, spare bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                     agr_way0_data;
  logic [63:0]                     agr_way1_data;
  logic [31:0]                     state_way0_data;
  logic [31:0]                     state_way1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0][63:0]           bitmap_data;
  logic [1:0]                      bitmap_read_last;
  logic [1:0]                      bitmap_clk;
  logic [1:0][255:0]               bitmap_row;
  logic                            stream_read_last;
  logic                            stream_way_last;
  logic                            row_way;
  logic [255:0]                    row_window;

  // lookup results
  logic [1:0]                      row_valid;
  logic [1:0]                      row_match;
  logic [1:0]                      compare_found;
  logic                            found;
  logic                            found_way;
  logic [8:0]                      found_id;
  logic [1:0][11:0]                row_start;
  logic [1:0][7:0]                 row_size_m1;
  logic [1:0][7:0]                 row_age;

  // stream side
  logic                            ppdu_restart;
  logic                            header_ignore;
  logic                            header_hold;
  logic                            header_flush;
  logic                            stream_done;
  logic                            command_window;
  logic                            quiet;
  logic                            lookups_begin;
  logic                            command_apply;
  logic [CACHE_ENTRIES-1:0]        cache_select;
  logic [CACHE_ENTRIES-1:0][3:0]   cache_read;
  logic [1:0]                      cache_word;
  logic [3:0][63:0]                cache_word_data;
  logic [63:0]                     cache_data;
  logic [8:0]                      cache_id;
  logic [11:0]                     cache_start;
  logic                            cache_pending;

  // sweep every agreement row invalid after reset
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255)
        init_active <= 1'b0;
    end
  end

  // the flag crosses to the register side, so it is cleared synchronously
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      core_init_done <= 1'b0;
    else if (init_active && init_row == 8'd255)
      core_init_done <= 1'b1;
  end

  assign sb_init_done = core_init_done;

  // register verdicts that belong to a looked-up MPDU
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      verdict_seen  <= 1'b0;
      verdict_pass  <= 1'b0;
      restart_delay <= '0;
    end else begin
      verdict_seen  <= fe_vrd_valid && fe_vrd_hdr;
      verdict_pass  <= fe_vrd_ok;
      restart_delay <= {restart_delay[2:0], ppdu_restart};
    end
  end

  // The last verdict of a closed MPDU of an abandoned PPDU arrives 3 cycles after the restart, so an update still
  // waiting then is dropped. The failing verdict of the MPDU that the restart cut arrives a cycle later, when its
  // update is gone, and is never held for the new PPDU's first lookup.
  assign orphan_discard  = restart_delay[2];
  assign abandon_verdict = restart_delay[3];

  // accept one lookup every 4 cycles, once the last update has left
  assign update_has_verdict = update_verdict_seen || verdict_to_update;
  assign update_pass        = update_verdict_seen ? update_verdict_pass : verdict_pass;
  assign update_retire      = update_valid && update_ready && (update_has_verdict || orphan_discard);
  assign update_commit      = update_retire && update_has_verdict && update_pass;
  assign update_free        = !update_valid || update_retire;

  assign header_arrives = fe_hdr_valid && core_init_done && !header_ignore;

  // The lookup accept drives the address and enables of all 12 macros, so it is registered a cycle ahead from the
  // next values of its conditions. A PPDU restart is known early from the stage 1 start (rx_start), which
  // fe_ppdu_start follows by one cycle. Only the header and the queue act in the accept cycle.
  assign init_done_next   = rst_sync_n && (core_init_done || (init_active && init_row == 8'd255));
  assign update_free_next = compare_valid && found ? 1'b0
                          : !update_valid || update_retire ? 1'b1
                          : update_verdict_seen || verdict_to_update || (fe_vrd_valid && fe_vrd_hdr)
                            || restart_delay[1];

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      accept_open         <= 1'b0;
      header_ignore_early <= 1'b0;
    end else begin
      accept_open         <= init_done_next && !lookup_read && accept_wait <= 2'd1
                          && update_free_next && !accept_hold_next && !(rx_start && ppdu_open_next);
      header_ignore_early <= header_ignore_next;
    end
  end

  assign can_accept    = accept_open;
  assign accept_queue  = queue_count != 2'd0 && can_accept;
  assign accept_bypass = fe_hdr_valid && !header_ignore_early && queue_count == 2'd0 && can_accept;
  assign lookup_read   = accept_queue || accept_bypass;

  // The queue head goes first whenever there is one, so the fields need not wait for the accept decision.
  assign lookup_set     = queue_count != 2'd0 ? queue_set[0] : hdr_set;
  assign lookup_ta      = queue_count != 2'd0 ? queue_ta[0] : fe_hdr_ta;
  assign lookup_tid     = queue_count != 2'd0 ? queue_tid[0] : fe_hdr_tid;
  assign lookup_sn      = queue_count != 2'd0 ? queue_sn[0] : fe_hdr_sn;

  assign enqueue     = header_arrives && !accept_bypass && !header_flush;
  assign queue_space = queue_count != 2'd2 || accept_queue;
  assign lookup_drop = enqueue && !queue_space;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      queue_count <= '0;
      accept_wait <= '0;
    end else begin
      if (header_flush)
        queue_count <= '0;
      else
        queue_count <= queue_count - {1'b0, accept_queue} + {1'b0, enqueue && queue_space};
      if (lookup_read)
        accept_wait <= 2'd3;
      else if (accept_wait != 2'd0)
        accept_wait <= accept_wait - 2'd1;
    end
  end

  // Queued headers are guarded by the count, so a header is written into its slot whether or not it is queued. That
  // keeps the flush and bypass decisions off the enables of the header registers.
  always_ff @(posedge clk) begin
    if (accept_queue) begin
      queue_ta[0]  <= queue_ta[1];
      queue_tid[0] <= queue_tid[1];
      queue_sn[0]  <= queue_sn[1];
      queue_set[0] <= queue_set[1];
    end
    if (fe_hdr_valid && queue_space) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && accept_queue)) begin
        queue_ta[0]  <= fe_hdr_ta;
        queue_tid[0] <= fe_hdr_tid;
        queue_sn[0]  <= fe_hdr_sn;
        queue_set[0] <= hdr_set;
      end else begin
        queue_ta[1]  <= fe_hdr_ta;
        queue_tid[1] <= fe_hdr_tid;
        queue_sn[1]  <= fe_hdr_sn;
        queue_set[1] <= hdr_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      cnt_update_drops <= '0;
    else if (lookup_drop)
      cnt_update_drops <= cnt_update_drops + 16'd1;
  end

  // A boundary is a cycle after the last lookup of one PPDU and before the first header of the next. Every header
  // of a PPDU reaches the scoreboard by its end word. A flush drops every held header of a PPDU found late or
  // abandoned, so such a PPDU makes no lookup and keeps no boundary closed.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      lookups_started <= 1'b0;
    else if (fe_ppdu_start || fe_ppdu_end || header_flush)
      lookups_started <= 1'b0;
    else if (header_arrives)
      lookups_started <= 1'b1;
  end

  assign boundary      = core_init_done && !lookups_started && queue_count == 2'd0
                      && !(fe_hdr_valid && !header_ignore_early);
  assign lookups_begin = header_arrives && !lookups_started;

  // carry the lookup through the read
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid    <= lookup_read;
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_sn    <= lookup_sn;
    compare_sn <= read_sn;
  end

  // a verdict belongs to the oldest looked-up MPDU that has none
  assign verdict_to_update  = verdict_seen && update_valid && !update_verdict_seen;
  assign verdict_to_pending = verdict_seen && !verdict_to_update && !verdict_pending && !abandon_verdict
                           && (read_valid || compare_valid || queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      verdict_pending <= 1'b0;
      pending_pass    <= 1'b0;
    end else begin
      if (compare_valid || orphan_discard)
        verdict_pending <= 1'b0;
      else if (verdict_to_pending)
        verdict_pending <= 1'b1;
      if (verdict_to_pending)
        pending_pass <= verdict_pass;
    end
  end

  // Hit in the cache, or fill the victim. Both ways are matched against the entries while the TA compare runs, and
  // the way found only selects between them.
  for (genvar way = 0; way < 2; way++) begin : g_way
    always_comb begin
      way_start[way]   = row_start[way];
      way_last[way]    = row_start[way] + {4'd0, row_size_m1[way]};
      way_size_m1[way] = row_size_m1[way];
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        way_hit[way][entry] = entry_valid[entry] && entry_id[entry] == {way[0], found_id[7:0]};
        if (way_hit[way][entry]) begin
          way_start[way]   = entry_start[entry];
          way_last[way]    = entry_last[entry];
          way_size_m1[way] = entry_size_m1[entry];
        end
      end
    end
  end

  assign hit_entry = way_hit[found_way];
  assign hit       = hit_entry != '0;

  // Run the window step in the cycle after the compare, from the registered starts, ends and sizes of both ways and
  // the sequence number, because behind the TA compare and the way select it does not fit the cycle. Each entry
  // keeps the end of its window, and a memory row's end is added from the capture banks beside the TA compare, so
  // the step has one subtraction in series. Both ways are stepped, and the way found selects the results.
  always_comb begin
    for (int way = 0; way < 2; way++)
      step_way_result[way] = window_step(step_sn, step_way_start[way], step_way_last[way], step_way_size_m1[way]);
  end

  assign step_chosen = step_way_result[step_way];

  // The step cycle and the victim write-back follow a found lookup by one cycle, so both leave from registers.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      update_step <= 1'b0;
      writeback   <= 1'b0;
    end else begin
      update_step <= compare_valid && found;
      writeback   <= compare_valid && found && !hit && (victim_entry & entry_valid) != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      update_valid        <= 1'b0;
      update_ready        <= 1'b0;
      update_verdict_seen <= 1'b0;
      update_verdict_pass <= 1'b0;
    end else begin
      if (compare_valid && found) begin
        update_valid        <= 1'b1;
        update_ready        <= 1'b0;
        update_verdict_seen <= verdict_pending || verdict_to_pending;
        update_verdict_pass <= verdict_pending ? pending_pass : verdict_pass;
      end else if (update_retire) begin
        update_valid        <= 1'b0;
        update_verdict_seen <= 1'b0;
      end else if (update_valid) begin
        update_ready <= 1'b1;
        if (verdict_to_update) begin
          update_verdict_seen <= 1'b1;
          update_verdict_pass <= verdict_pass;
        end
      end
    end
  end

  // the update fields are guarded by its valid bit
  always_ff @(posedge clk) begin
    if (compare_valid && found) begin
      update_fill         <= !hit;
      update_entry        <= hit ? hit_entry : victim_entry;
      update_id           <= found_id;
      step_sn             <= compare_sn;
      step_way_start      <= way_start;
      step_way_last       <= way_last;
      step_way_size_m1    <= way_size_m1;
      step_way            <= found_way;
    end
    if (update_step) begin
      update_start   <= step_chosen.start;
      update_size_m1 <= step_way_size_m1[step_way];
    end
  end

  assign entry_in_flight = update_valid ? update_entry : '0;

  // start the coarse shift the cycle after the row is way-selected
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      coarse_load <= 1'b0;
    else
      coarse_load <= update_step;
  end

  // Shift the window of the hit entry or of the memory row, both held in the fill register. The hit entry's window
  // is read in the step cycle, with each word's own copy of the entry select, so the shift stage starts from a
  // register and no entry select reaches it.
  for (genvar word = 0; word < 4; word++) begin : g_hit_word
    logic [63:0] hit_word;

    always_comb begin
      hit_word = '0;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (update_word_entry[word][entry])
          hit_word = hit_word | 64'(entry_window[entry] >> (64 * word));
      end
    end

    assign hit_window[64 * word +: 64] = hit_word;
  end

  assign shift_window_in = fill_window;

  // One shifter for each 64-bit word of the window, so every word has its own copy of the shift controls and the
  // fine shift selects fan out to 64 bits, not 256. The stream reads a single word's output.
  for (genvar word = 0; word < 4; word++) begin : gen_shifter
    rxba_window_shifter #(
      .WORD (word)
    ) u_shifter (
      .clk          (clk),
      .scan_en      (scan_en),
      .prepare      (update_step),
      .coarse_shift (step_chosen.coarse),
      .clear_window (step_chosen.clear),
      .fine_shift   (step_chosen.fine),
      .set_enable   (step_chosen.set_enable),
      .set_index    (step_chosen.set_index),
      .load         (coarse_load),
      .window_in    (shift_window_in),
      .upper_stage  (shift_upper_stage[word]),
      .lower_stage  (shift_lower_stage[word]),
      .window_out   (shift_window_out[64 * word +: 64])
    );

    if (word == 3) begin : gen_top
      assign shift_upper_stage[word] = '0;
    end else begin : gen_lower
      assign shift_upper_stage[word] = shift_lower_stage[word + 1];
    end
  end

  // read the victim for its write-back
  always_comb begin
    writeback_id    = '0;
    writeback_state = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (update_entry[entry]) begin
        writeback_id    = entry_id[entry];
        writeback_state = {entry_age[entry], entry_size_m1[entry], entry_start[entry]};
      end
    end
  end

  // Copy the victim's window in the compare cycle into a register beside the bitmap macros, and write it back from
  // there in the next cycle. Read straight from the entries, the write data pulled the cache out of the east zone.
  // No window is written in the compare cycle, so the copy is the one that the write-back takes. Each word keeps its
  // own copies of the victim and update entry selects under its own clock gates, so that synthesis keeps them apart
  // and each select drives 64 bits.
  for (genvar word = 0; word < 4; word++) begin : gen_writeback_word
    logic                     select_clk;
    logic                     writeback_clk;
    logic [CACHE_ENTRIES-1:0] word_victim;
    logic [CACHE_ENTRIES-1:0] word_entry;
    logic [63:0]              victim_word;
    logic [63:0]              writeback_word;

    rxba_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    rxba_clock_gate u_writeback_gate (
      .clk         (clk),
      .enable      (compare_valid || command_clearing),
      .test_enable (scan_en),
      .gated_clk   (writeback_clk)
    );

    // take the victim select that the compare cycle will hold
    always_ff @(posedge select_clk) begin
      word_victim <= victim_next;
    end

    always_comb begin
      victim_word = '0;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (word_victim[entry])
          victim_word = victim_word | 64'(entry_window[entry] >> (64 * word));
      end
    end

    // An ADD clears the bitmap rows with this register, emptied in the cycles between compares.
    always_ff @(posedge writeback_clk) begin
      writeback_word <= compare_valid ? victim_word : 64'd0;
      word_entry     <= hit ? hit_entry : victim_entry;
    end

    assign writeback_window[64 * word +: 64] = writeback_word;
    assign update_word_entry[word]           = word_entry;
  end

  // note when the write-back register holds an ADD's empty rows
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      writeback_zero <= 1'b0;
    else if (compare_valid)
      writeback_zero <= 1'b0;
    else if (command_clearing)
      writeback_zero <= 1'b1;
  end

  // pick an empty entry, else the least recently used one that is not the last listed
  always_comb begin
    victim_next = '0;
    victim_rank = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (!pinned_entry[entry] && (victim_next == '0 || entry_rank[entry] > victim_rank)) begin
        victim_next        = '0;
        victim_next[entry] = 1'b1;
        victim_rank        = entry_rank[entry];
      end
    end
    for (int entry = CACHE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        victim_next        = '0;
        victim_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      victim_entry <= '0;
    else
      victim_entry <= victim_next;
  end

  // keep entry state and ranks
  always_comb begin
    update_rank = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (update_entry[entry])
        update_rank = entry_rank[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      entry_valid <= '0;
      entry_age   <= '0;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++)
        entry_rank[entry] <= RANK_BITS'(entry);
    end else begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (update_commit && update_entry[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_age[entry]   <= '0;
          entry_rank[entry]  <= '0;
        end else begin
          if (entry_drop[entry])
            entry_valid[entry] <= 1'b0;
          if (entry_age_advance[entry])
            entry_age[entry] <= entry_age[entry] + 8'd1;
          if (update_commit && entry_rank[entry] < update_rank)
            entry_rank[entry] <= entry_rank[entry] + RANK_BITS'(1);
        end
      end
    end
  end

  // The window lands one cycle after the commit, from the second shift stage, under a registered write enable. Only
  // the stream can read the entry in that cycle, and it takes the new window through the cache read below.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      window_write <= '0;
    else
      window_write <= update_commit ? update_entry : '0;
  end

  // clock each entry only when it commits
  for (genvar entry = 0; entry < CACHE_ENTRIES; entry++) begin : gen_entry
    rxba_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (update_commit && update_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    rxba_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (window_clk[entry])
    );

    logic [8:0]   stored_id;
    logic [255:0] stored_window;
    logic [11:0]  stored_start;
    logic [11:0]  stored_last;
    logic [7:0]   stored_size_m1;

    always_ff @(posedge entry_clk[entry]) begin
      stored_id      <= update_id;
      stored_start   <= update_start;
      stored_last    <= update_start + {4'd0, update_size_m1};
      stored_size_m1 <= update_size_m1;
    end

    always_ff @(posedge window_clk[entry]) begin
      stored_window <= shift_window_out;
    end

    assign entry_id[entry]      = stored_id;
    assign entry_window[entry]  = stored_window;
    assign entry_start[entry]   = stored_start;
    assign entry_last[entry]    = stored_last;
    assign entry_size_m1[entry] = stored_size_m1;
  end

  // read a cached word for the stream, or the window still on its way to the entry
  assign cache_pending = (cache_select & window_write) != '0;

  for (genvar word = 0; word < 4; word++) begin : g_cache_word
    always_comb begin
      cache_word_data[word] = '0;
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (1'(cache_read[entry] >> word))
          cache_word_data[word] = cache_word_data[word] | 64'(entry_window[entry] >> (64 * word));
      end
    end
  end

  always_comb begin
    cache_data  = cache_word_data[0] | cache_word_data[1] | cache_word_data[2] | cache_word_data[3];
    cache_id    = '0;
    cache_start = '0;
    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
      if (cache_select[entry]) begin
        cache_id    = cache_id | entry_id[entry];
        cache_start = cache_start | entry_start[entry];
      end
    end
    if (cache_pending)
      cache_data = shift_window_out[{cache_word, 6'd0} +: 64];
  end

  // Arbitrate: lookup, write-back, stream, command, aging. The other requests are decided among themselves from
  // registers, and the lookup, whose accept is the latest signal, joins at the last gate. A stream read never meets
  // a lookup (assertions below), so it is not gated by one. An ADD writes only at a boundary, where no lookup can
  // read. Aging waits from the read of an ADD or DELETE to its write, because a sweep that read the set in between
  // would decide on a row and an entry that the command has changed, and report a deleted agreement.
  assign stream_read         = row_read && !writeback && !init_active;
  assign other_busy          = init_active || writeback || row_read;
  assign command_free        = !other_busy && (command_read || command_write);
  assign aging_free          = !other_busy && !command_read && !command_active && (aging_read || aging_write);
  assign higher_than_command = other_busy || lookup_read;
  assign command_read_grant  = !higher_than_command && command_read;
  assign command_write_grant = !other_busy && command_write
                            && (command_add ? command_apply && writeback_zero : !lookup_read);
  assign command_grant       = command_read_grant || command_write_grant || (command_arm && command_apply);
  assign aging_grant         = aging_free && !lookup_read;
  assign aging_read_grant    = !higher_than_command && !command_read && !command_active && aging_read;
  assign aging_write_grant   = !higher_than_command && !command_read && !command_active && aging_write;

  // the hash joins last, so the header path to the address pins stays short
  always_comb begin
    if (init_active)
      other_address = init_row;
    else if (writeback)
      other_address = writeback_id[7:0];
    else if (row_read)
      other_address = row_read_id[7:0];
    else if (command_read || command_write)
      other_address = command_set;
    else
      other_address = aging_address;
  end

  assign sram_address = lookup_read ? lookup_set : other_address;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      agr_read[way]     = lookup_read || (command_free && command_read) || (aging_free && aging_read);
      agr_write[way]    = init_active || (command_write_grant && command_way == way[0]);
      state_read[way]   = lookup_read || (stream_read && row_read_id[8] == way[0]) || (command_free && command_read)
                       || (aging_free && aging_read);
      state_write[way]  = (writeback && writeback_id[8] == way[0])
                       || (command_write_grant && command_add && command_way == way[0])
                       || (aging_write_grant && aging_way == way[0]);
      bitmap_read[way]  = lookup_read || (stream_read && row_read_id[8] == way[0]);
      bitmap_write[way] = (writeback && writeback_id[8] == way[0])
                       || (command_write_grant && command_add && command_way == way[0]);
    end
  end

  // write data follows the requests, since only a granted write uses it
  always_comb begin
    agr_write_data = '0;
    if (command_write && command_add)
      agr_write_data = {11'd0, 1'b1, command_tid, command_ta};

    if (writeback)
      state_write_data = {4'd0, writeback_state};
    else if (command_write)
      state_write_data = {12'd0, command_size_m1, command_ssn};
    else
      state_write_data = {4'd0, aging_age, 20'd0};

    // an aging write touches the age field alone
    state_bit_mask = aging_free && aging_write ? {4'd0, 8'hff, 20'd0} : '1;

    for (int word = 0; word < 4; word++)
      bitmap_write_data[word] = writeback_window[64 * word +: 64];
  end

  // keep the way that a lookup found
  assign compare_found = compare_valid ? {row_match[1] && !row_match[0], row_match[0]} : 2'b00;

  rxba_agreement_lookup u_lookup (
    .clk             (clk),
    .rst_async_n     (rst_async_n),
    .scan_en         (scan_en),
    .hdr_ta          (fe_hdr_ta),
    .hdr_tid         (fe_hdr_tid),
    .hdr_set         (hdr_set),
    .lookup_ta       (lookup_ta),
    .lookup_tid      (lookup_tid),
    .lookup_set      (lookup_set),
    .command_read    (command_read_grant),
    .command_ta      (command_ta),
    .command_tid     (command_tid),
    .command_set     (command_set),
    .delete_mask     (delete_mask),
    .delete_id       ({command_way, command_set}),
    .agr_read        (agr_read),
    .state_read      (state_read),
    .agr_way0_data   (agr_way0_data[52:0]),
    .agr_way1_data   (agr_way1_data[52:0]),
    .state_way0_data (state_way0_data[27:0]),
    .state_way1_data (state_way1_data[27:0]),
    .row_valid       (row_valid),
    .row_match       (row_match),
    .found           (found),
    .found_way       (found_way),
    .found_id        (found_id),
    .row_start       (row_start),
    .row_size_m1     (row_size_m1),
    .row_age         (row_age)
  );

  // capture the bitmap rows beside the macro pins
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      bitmap_read_last <= '0;
      stream_read_last <= 1'b0;
      stream_way_last  <= 1'b0;
      row_way          <= 1'b0;
    end else begin
      bitmap_read_last <= bitmap_read;
      stream_read_last <= stream_read;
      stream_way_last  <= row_read_id[8];
      if (compare_valid && found)
        row_way <= found_way;
      else if (stream_read_last)
        row_way <= stream_way_last;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : gen_bitmap_capture
    rxba_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bitmap_read_last[way]),
      .test_enable (scan_en),
      .gated_clk   (bitmap_clk[way])
    );

    logic [255:0] captured_row;

    always_ff @(posedge bitmap_clk[way]) begin
      captured_row <= bitmap_data[way];
    end

    assign bitmap_row[way] = captured_row;
  end

  // select the way beside the capture banks
  assign row_window = row_way ? bitmap_row[1] : bitmap_row[0];

  // hold the way-selected row of a miss, or the window of the hit entry, so the crossing to the shifter starts at a
  // register
  for (genvar word = 0; word < 4; word++) begin : gen_fill_word
    logic        fill_clk;
    logic [63:0] fill_word;

    rxba_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (update_step),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_word <= update_fill ? row_window[64 * word +: 64] : hit_window[64 * word +: 64];
    end

    assign fill_window[64 * word +: 64] = fill_word;
  end

  // agreement table
  rxba_sram_256x64 u_agr_way0 (
    .clk          (clk),
    .read_enable  (agr_read[0]),
    .write_enable (agr_write[0]),
    .address      (sram_address),
    .write_data   (agr_write_data),
    .read_data    (agr_way0_data)
  );

  rxba_sram_256x64 u_agr_way1 (
    .clk          (clk),
    .read_enable  (agr_read[1]),
    .write_enable (agr_write[1]),
    .address      (sram_address),
    .write_data   (agr_write_data),
    .read_data    (agr_way1_data)
  );

  // window state
  rxba_sram_256x32 u_state_way0 (
    .clk          (clk),
    .read_enable  (state_read[0]),
    .write_enable (state_write[0]),
    .address      (sram_address),
    .write_data   (state_write_data),
    .bit_mask     (state_bit_mask),
    .read_data    (state_way0_data)
  );

  rxba_sram_256x32 u_state_way1 (
    .clk          (clk),
    .read_enable  (state_read[1]),
    .write_enable (state_write[1]),
    .address      (sram_address),
    .write_data   (state_write_data),
    .bit_mask     (state_bit_mask),
    .read_data    (state_way1_data)
  );

  // window bitmaps
  rxba_sram_256x64 u_bitmap_way0_word0 (
    .clk          (clk),
    .read_enable  (bitmap_read[0]),
    .write_enable (bitmap_write[0]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[0]),
    .read_data    (bitmap_data[0][0])
  );

  rxba_sram_256x64 u_bitmap_way0_word1 (
    .clk          (clk),
    .read_enable  (bitmap_read[0]),
    .write_enable (bitmap_write[0]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[1]),
    .read_data    (bitmap_data[0][1])
  );

  rxba_sram_256x64 u_bitmap_way0_word2 (
    .clk          (clk),
    .read_enable  (bitmap_read[0]),
    .write_enable (bitmap_write[0]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[2]),
    .read_data    (bitmap_data[0][2])
  );

  rxba_sram_256x64 u_bitmap_way0_word3 (
    .clk          (clk),
    .read_enable  (bitmap_read[0]),
    .write_enable (bitmap_write[0]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[3]),
    .read_data    (bitmap_data[0][3])
  );

  rxba_sram_256x64 u_bitmap_way1_word0 (
    .clk          (clk),
    .read_enable  (bitmap_read[1]),
    .write_enable (bitmap_write[1]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[0]),
    .read_data    (bitmap_data[1][0])
  );

  rxba_sram_256x64 u_bitmap_way1_word1 (
    .clk          (clk),
    .read_enable  (bitmap_read[1]),
    .write_enable (bitmap_write[1]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[1]),
    .read_data    (bitmap_data[1][1])
  );

  rxba_sram_256x64 u_bitmap_way1_word2 (
    .clk          (clk),
    .read_enable  (bitmap_read[1]),
    .write_enable (bitmap_write[1]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[2]),
    .read_data    (bitmap_data[1][2])
  );

  rxba_sram_256x64 u_bitmap_way1_word3 (
    .clk          (clk),
    .read_enable  (bitmap_read[1]),
    .write_enable (bitmap_write[1]),
    .address      (sram_address),
    .write_data   (bitmap_write_data[3]),
    .read_data    (bitmap_data[1][3])
  );

  // touched list, stream and late PPDUs
  rxba_bitmap_stream #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_stream (
    .clk                 (clk),
    .rst_async_n         (rst_async_n),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .fe_ppdu_start       (fe_ppdu_start),
    .fe_ppdu_end         (fe_ppdu_end),
    .commit              (update_commit),
    .commit_fill         (update_fill),
    .commit_entry        (update_entry),
    .commit_id           (update_id),
    .pinned_entry        (pinned_entry),
    .ppdu_restart        (ppdu_restart),
    .header_ignore       (header_ignore),
    .header_hold         (header_hold),
    .header_flush        (header_flush),
    .accept_hold_next    (accept_hold_next),
    .ppdu_open_next      (ppdu_open_next),
    .header_ignore_next  (header_ignore_next),
    .command_window      (command_window),
    .stream_done         (stream_done),
    .cache_select        (cache_select),
    .cache_read          (cache_read),
    .cache_word          (cache_word),
    .cache_data          (cache_data),
    .cache_id            (cache_id),
    .cache_start         (cache_start),
    .row_read            (row_read),
    .row_read_id         (row_read_id),
    .row_window          (row_window),
    .row_start           (row_start),
    .bmp_valid           (bmp_valid),
    .bmp_data            (bmp_data),
    .bmp_first           (bmp_first),
    .bmp_last            (bmp_last),
    .bmp_agreement       (bmp_agreement),
    .bmp_ssn             (bmp_ssn),
    .cnt_late_ppdus      (cnt_late_ppdus),
    .cnt_stream_overflow (cnt_stream_overflow)
  );

  // aging and timeouts
  rxba_aging #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_aging (
    .clk                   (clk),
    .rst_async_n           (rst_async_n),
    .rst_sync_n            (rst_sync_n),
    .init_done             (core_init_done),
    .cfg_age_tick          (cfg_age_tick),
    .cfg_age_limit         (cfg_age_limit),
    .cfg_timeout_pop_req   (cfg_timeout_pop_req),
    .aging_read            (aging_read),
    .aging_write           (aging_write),
    .aging_address         (aging_address),
    .aging_way             (aging_way),
    .aging_age             (aging_age),
    .aging_grant           (aging_grant),
    .row_valid             (row_valid),
    .row_age               (row_age),
    .entry_valid           (entry_valid),
    .entry_id              (entry_id),
    .entry_in_flight       (entry_in_flight),
    .entry_age             (entry_age),
    .fill_in_flight        (update_valid && update_fill),
    .fill_id               (update_id),
    .compare_valid         (compare_valid),
    .compare_found         (compare_found),
    .compare_set           (found_id[7:0]),
    .writeback             (writeback),
    .writeback_id          (writeback_id),
    .command_write         (command_write_grant),
    .command_write_id      ({command_way, command_set}),
    .entry_age_advance     (entry_age_advance),
    .core_timeout_valid    (core_timeout_valid),
    .core_timeout_overflow (core_timeout_overflow),
    .core_timeout_id       (core_timeout_id),
    .core_timeout_pop_ack  (core_timeout_pop_ack)
  );

  // the quiet window, with no lookup in flight
  assign quiet = command_window && queue_count == 2'd0 && !read_valid && !compare_valid && !update_valid;

  // a DELETE waits out its agreement's update and the stream
  assign delete_ready = stream_done && !(update_valid && update_id == {command_way, command_set});

  rxba_config #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_config (
    .clk                    (clk),
    .rst_async_n            (rst_async_n),
    .rst_sync_n             (rst_sync_n),
    .cfg_cmd_req            (cfg_cmd_req),
    .cfg_cmd_op             (cfg_cmd_op),
    .cfg_cmd_ta             (cfg_cmd_ta),
    .cfg_cmd_tid            (cfg_cmd_tid),
    .cfg_cmd_ssn            (cfg_cmd_ssn),
    .cfg_cmd_size_m1        (cfg_cmd_size_m1),
    .init_done              (core_init_done),
    .delete_ready           (delete_ready),
    .boundary               (boundary),
    .quiet                  (quiet),
    .ppdu_start             (fe_ppdu_start),
    .lookups_begin          (lookups_begin),
    .header_hold            (header_hold),
    .header_flush           (header_flush),
    .command_apply          (command_apply),
    .command_read           (command_read),
    .command_write          (command_write),
    .command_arm            (command_arm),
    .command_active         (command_active),
    .command_clearing       (command_clearing),
    .delete_mask            (delete_mask),
    .command_add            (command_add),
    .command_way            (command_way),
    .command_set            (command_set),
    .command_ta             (command_ta),
    .command_tid            (command_tid),
    .command_ssn            (command_ssn),
    .command_size_m1        (command_size_m1),
    .command_grant          (command_grant),
    .row_valid              (row_valid),
    .found                  (found),
    .found_way              (found_way),
    .found_id               (found_id),
    .row_start              (row_start),
    .row_size_m1            (row_size_m1),
    .row_age                (row_age),
    .entry_valid            (entry_valid),
    .entry_id               (entry_id),
    .entry_start            (entry_start),
    .entry_size_m1          (entry_size_m1),
    .entry_age              (entry_age),
    .entry_drop             (entry_drop),
    .core_cmd_taken         (core_cmd_taken),
    .core_cmd_done          (core_cmd_done),
    .core_cmd_result        (core_cmd_result),
    .core_cmd_agreement     (core_cmd_agreement),
    .core_cmd_state         (core_cmd_state)
  );

  // protocol rules
  // Icarus cannot parse concurrent assertions, so its four-state check reads the module without them.
`ifndef __ICARUS__
  never_lookup_with_writeback : assert property (@(posedge clk) disable iff (!rst_async_n)
    !(lookup_read && writeback));
  stream_read_always_granted : assert property (@(posedge clk) disable iff (!rst_async_n)
    row_read |-> stream_read && !lookup_read);
  no_stream_read_after_lookup : assert property (@(posedge clk) disable iff (!rst_async_n)
    read_valid |-> !row_read);
  one_update_at_a_time : assert property (@(posedge clk) disable iff (!rst_async_n)
    (compare_valid && found) |-> !update_valid);
  victim_never_in_flight : assert property (@(posedge clk) disable iff (!rst_async_n)
    (compare_valid && found && !hit) |-> (victim_entry & entry_in_flight) == '0);
  command_write_alone : assert property (@(posedge clk) disable iff (!rst_async_n)
    command_write_grant |-> !lookup_read && !writeback && !row_read && !aging_read_grant && !aging_write_grant);
  add_writes_empty_rows : assert property (@(posedge clk) disable iff (!rst_async_n)
    (command_write_grant && command_add) |-> boundary && writeback_window == '0);
  command_applied_between_ppdus : assert property (@(posedge clk) disable iff (!rst_async_n)
    command_apply |-> boundary && !lookup_read);
  delete_meets_no_update : assert property (@(posedge clk) disable iff (!rst_async_n)
    (command_write_grant && !command_add) |-> stream_done && !(update_valid && update_id == {command_way, command_set}));
  accept_registered : assert property (@(posedge clk) disable iff (!rst_async_n)
    can_accept == (core_init_done && accept_wait == 2'd0 && update_free && !header_hold && !header_flush));
  ignore_registered : assert property (@(posedge clk) disable iff (!rst_async_n)
    header_ignore_early == header_ignore);
  word_selects_registered : assert property (@(posedge clk) disable iff (!rst_async_n)
    (!compare_valid || (gen_writeback_word[0].word_victim == victim_entry
                        && gen_writeback_word[3].word_victim == victim_entry))
    && (!update_step || (update_word_entry[0] == update_entry && update_word_entry[3] == update_entry)));
  step_registered : assert property (@(posedge clk) disable iff (!rst_async_n)
    update_step == (update_valid && !update_ready) && (!writeback || update_fill));
  window_write_alone : assert property (@(posedge clk) disable iff (!rst_async_n)
    window_write != '0 |-> !coarse_load && !writeback && !compare_valid);
`endif

endmodule
