// Aging sweeps and timeout queue

module rxba_aging #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic                          clk,
  input  logic                          rst_async_n,
  input  logic                          rst_sync_n,

  input  logic                          init_done,
  input  logic [19:0]                   cfg_age_tick,
  input  logic [7:0]                    cfg_age_limit,
  input  logic                          cfg_timeout_pop_req,

  output logic                          aging_read,
  output logic                          aging_write,
  output logic [7:0]                    aging_address,
  output logic                          aging_way,
  output logic [7:0]                    aging_age,
  input  logic                          aging_grant,

  input  logic [1:0]                    row_valid,
  input  logic [1:0][7:0]               row_age,

  input  logic [CACHE_ENTRIES-1:0]      entry_valid,
  input  logic [CACHE_ENTRIES-1:0][8:0] entry_id,
  input  logic [CACHE_ENTRIES-1:0]      entry_in_flight,
  input  logic [CACHE_ENTRIES-1:0][7:0] entry_age,
  input  logic                          fill_in_flight,
  input  logic [8:0]                    fill_id,
  input  logic                          compare_valid,
  input  logic [1:0]                    compare_found,
  input  logic [7:0]                    compare_set,
  input  logic                          writeback,
  input  logic [8:0]                    writeback_id,
  input  logic                          command_write,
  input  logic [8:0]                    command_write_id,
  output logic [CACHE_ENTRIES-1:0]      entry_age_advance,

  output logic                          core_timeout_valid,
  output logic                          core_timeout_overflow,
  output logic [8:0]                    core_timeout_id,
  output logic                          core_timeout_pop_ack
);

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_WAIT,
    SWEEP_DECIDE,
    SWEEP_WRITE
  } sweep_t;

  sweep_t                          sweep;
  logic [7:0]                      aging_set;
  logic [19:0]                     tick_count;
  logic [19:0]                     tick_period;
  logic                            tick;
  logic [1:0]                      write_pending;
  logic [1:0][7:0]                 write_age;

  logic [1:0][CACHE_ENTRIES-1:0]   way_match;
  logic [1:0]                      way_cached;
  logic [1:0]                      way_skip;
  logic [1:0][7:0]                 way_age;
  logic [1:0]                      way_advance;
  logic [1:0][7:0]                 way_new_age;
  logic [1:0]                      way_timeout;
  logic [1:0]                      way_write;
  logic [1:0]                      write_cancel;
  logic [1:0]                      write_live;
  logic [1:0]                      write_early;
  logic [1:0]                      fill_started;
  logic [1:0]                      way_filling;
  logic                            last_set;
  logic                            next_read;

  logic [3:0][8:0]                 queue_id;
  logic [2:0]                      queue_count;
  logic                            pop;
  logic [2:0]                      kept_count;
  logic [3:0][8:0]                 kept_id;
  logic [2:0]                      push_count;
  logic [1:0][8:0]                 push_id;
  logic                            push_lost;
  logic [2:0]                      next_count;

  // tick every AGE_TICK cycles, 1024 at least
  assign tick_period = cfg_age_tick < 20'd1024 ? 20'd1024 : cfg_age_tick;
  assign tick        = cfg_age_tick != 20'd0 && tick_count >= tick_period - 20'd1;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      tick_count <= '0;
    else if (cfg_age_tick == 20'd0 || tick)
      tick_count <= '0;
    else
      tick_count <= tick_count + 20'd1;
  end

  // A row is filling from the compare of its miss until the fill commits. The compare is taken as a fill whether it
  // hits or not, so the cache compare stays off this path. A hit is harmless, because a cached row is judged by its
  // entry, and a row pending a write is not cached. No lookup compares in a decide cycle, since the read two cycles
  // before was the sweep's own, so the decision needs only the fills already in flight.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      fill_started[way] = fill_in_flight && fill_id == {way[0], aging_set};
      way_filling[way]  = fill_started[way] || (compare_found[way] && compare_set == aging_set);
    end
  end

  // judge both ways of the set read two cycles ago
  for (genvar way = 0; way < 2; way++) begin : g_way
    always_comb begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++)
        way_match[way][entry] = entry_valid[entry] && entry_id[entry] == {way[0], aging_set};
      way_cached[way] = way_match[way] != '0;
      way_age[way]    = row_age[way];
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        if (way_match[way][entry])
          way_age[way] = entry_age[entry];
      end
      if (way_cached[way])
        way_skip[way] = (way_match[way] & entry_in_flight) != '0;
      else
        way_skip[way] = fill_started[way];
      way_advance[way] = sweep == SWEEP_DECIDE && row_valid[way] && !way_skip[way] && way_age[way] != 8'd255;
      way_new_age[way] = way_age[way] + 8'd1;
      way_timeout[way] = way_advance[way] && cfg_age_limit != 8'd0 && way_new_age[way] == cfg_age_limit;
      way_write[way]   = way_advance[way] && !way_cached[way];
    end
  end

  always_comb begin
    entry_age_advance = '0;
    for (int way = 0; way < 2; way++) begin
      if (way_advance[way] && way_cached[way])
        entry_age_advance = entry_age_advance | way_match[way];
    end
  end

  // drop an age write whose row another unit writes or fills before it
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      write_cancel[way] = (writeback && writeback_id == {way[0], aging_set})
                       || (command_write && command_write_id == {way[0], aging_set})
                       || way_filling[way];
    end
    write_live  = write_pending & ~write_cancel;
    write_early = write_pending & ~fill_started;
  end

  // The next set is read in every decide cycle, and the read is wasted when the set needs a write. An age write
  // waits while a lookup compares, and a write-back or command write takes its cycle anyway, so the memory requests
  // depend on registers alone.
  assign last_set      = aging_set == 8'd255;
  assign next_read     = sweep == SWEEP_DECIDE && !last_set;
  assign aging_read    = sweep == SWEEP_READ || next_read;
  assign aging_address = sweep == SWEEP_DECIDE ? aging_set + 8'd1 : aging_set;
  assign aging_write   = sweep == SWEEP_WRITE && !compare_valid && write_early != 2'b00;
  assign aging_way     = !write_early[0];
  assign aging_age     = write_early[0] ? write_age[0] : write_age[1];

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sweep         <= SWEEP_IDLE;
      aging_set     <= '0;
      write_pending <= '0;
    end else begin
      case (sweep)
        SWEEP_IDLE: begin
          if (tick && init_done) begin
            sweep     <= SWEEP_READ;
            aging_set <= '0;
          end
        end
        SWEEP_READ: begin
          if (aging_grant)
            sweep <= SWEEP_WAIT;
        end
        SWEEP_WAIT: begin
          sweep <= SWEEP_DECIDE;
        end
        SWEEP_DECIDE: begin
          write_pending <= way_write;
          if (way_write != 2'b00) begin
            sweep <= SWEEP_WRITE;
          end else if (last_set) begin
            sweep <= SWEEP_IDLE;
          end else begin
            aging_set <= aging_set + 8'd1;
            if (aging_grant)
              sweep <= SWEEP_WAIT;
            else
              sweep <= SWEEP_READ;
          end
        end
        SWEEP_WRITE: begin
          if (write_pending == 2'b00) begin
            if (last_set) begin
              sweep <= SWEEP_IDLE;
            end else begin
              aging_set <= aging_set + 8'd1;
              sweep     <= SWEEP_READ;
            end
          end else if (aging_grant) begin
            write_pending <= write_live & ~(write_live[0] ? 2'b01 : 2'b10);
          end else begin
            write_pending <= write_live;
          end
        end
        default: begin
          sweep <= SWEEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep == SWEEP_DECIDE)
      write_age <= way_new_age;
  end

  // remove the head on a pop request
  assign pop = cfg_timeout_pop_req && !core_timeout_pop_ack;

  always_comb begin
    kept_count = queue_count;
    kept_id    = queue_id;
    if (pop && queue_count != 3'd0) begin
      kept_count = queue_count - 3'd1;
      kept_id    = {9'd0, queue_id[3:1]};
    end
  end

  // add up to two reports, way 0 first
  always_comb begin
    push_count = '0;
    push_id    = '0;
    for (int way = 0; way < 2; way++) begin
      if (way_timeout[way]) begin
        push_id[push_count[0]] = {way[0], aging_set};
        push_count             = push_count + 3'd1;
      end
    end
    push_lost  = kept_count + push_count > 3'd4;
    next_count = push_lost ? 3'd4 : kept_count + push_count;
  end

  // the queue carries reports to the register side, so it is cleared synchronously
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_count           <= '0;
      queue_id              <= '0;
      core_timeout_valid    <= 1'b0;
      core_timeout_overflow <= 1'b0;
      core_timeout_pop_ack  <= 1'b0;
    end else begin
      queue_id <= kept_id;
      for (int slot = 0; slot < 4; slot++) begin
        if (3'(slot) == kept_count && push_count != 3'd0)
          queue_id[slot] <= push_id[0];
        if (3'(slot) == kept_count + 3'd1 && push_count == 3'd2)
          queue_id[slot] <= push_id[1];
      end
      queue_count           <= next_count;
      core_timeout_valid    <= next_count != 3'd0;
      core_timeout_overflow <= (core_timeout_overflow && !pop) || push_lost;
      core_timeout_pop_ack  <= cfg_timeout_pop_req;
    end
  end

  assign core_timeout_id = queue_id[0];

  // protocol rules
`ifndef __ICARUS__
  no_compare_in_decide : assert property (@(posedge clk) disable iff (!rst_async_n)
    sweep == SWEEP_DECIDE |-> !compare_valid);
`endif

endmodule
