// Agreement commands

module rxba_config #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic                          clk,
  input  logic                          rst_async_n,
  input  logic                          rst_sync_n,

  input  logic                          cfg_cmd_req,
  input  logic [1:0]                    cfg_cmd_op,
  input  logic [47:0]                   cfg_cmd_ta,
  input  logic [3:0]                    cfg_cmd_tid,
  input  logic [11:0]                   cfg_cmd_ssn,
  input  logic [7:0]                    cfg_cmd_size_m1,

  input  logic                          init_done,
  input  logic                          delete_ready,
  input  logic                          boundary,
  input  logic                          quiet,
  input  logic                          ppdu_start,
  input  logic                          lookups_begin,
  input  logic                          header_hold,
  input  logic                          header_flush,
  output logic                          command_apply,

  output logic                          command_read,
  output logic                          command_write,
  output logic                          command_arm,
  output logic                          command_active,
  output logic                          command_clearing,
  output logic                          delete_mask,
  output logic                          command_add,
  output logic                          command_way,
  output logic [7:0]                    command_set,
  output logic [47:0]                   command_ta,
  output logic [3:0]                    command_tid,
  output logic [11:0]                   command_ssn,
  output logic [7:0]                    command_size_m1,
  input  logic                          command_grant,

  input  logic [1:0]                    row_valid,
  input  logic                          found,
  input  logic                          found_way,
  input  logic [8:0]                    found_id,
  input  logic [1:0][11:0]              row_start,
  input  logic [1:0][7:0]               row_size_m1,
  input  logic [1:0][7:0]               row_age,

  input  logic [CACHE_ENTRIES-1:0]      entry_valid,
  input  logic [CACHE_ENTRIES-1:0][8:0] entry_id,
  input  logic [CACHE_ENTRIES-1:0][11:0] entry_start,
  input  logic [CACHE_ENTRIES-1:0][7:0] entry_size_m1,
  input  logic [CACHE_ENTRIES-1:0][7:0] entry_age,
  output logic [CACHE_ENTRIES-1:0]      entry_drop,

  output logic                          core_cmd_taken,
  output logic                          core_cmd_done,
  output logic [2:0]                    core_cmd_result,
  output logic [8:0]                    core_cmd_agreement,
  output logic [27:0]                   core_cmd_state
);

  localparam logic [1:0] OP_ADD    = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_READ   = 2'd3;

  localparam logic [2:0] RESULT_OK        = 3'd0;
  localparam logic [2:0] RESULT_NOT_FOUND = 3'd1;
  localparam logic [2:0] RESULT_SET_FULL  = 3'd2;
  localparam logic [2:0] RESULT_EXISTS    = 3'd3;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_WAIT,
    STEP_ACCESS,
    STEP_DECIDE,
    STEP_ARM,
    STEP_WRITE,
    STEP_DONE
  } step_t;

  step_t                      step;
  logic [1:0]                 command_op;
  logic                       accept;
  logic                       modify;
  logic                       finish;
  logic                       response_clear;
  logic [1:0][CACHE_ENTRIES-1:0] way_entry_match;
  logic [1:0][27:0]           way_state;
  logic [27:0]                cached_state;
  logic [2:0]                 decide_result;
  logic [8:0]                 decide_agreement;
  logic [27:0]                decide_state;
  logic                       decide_write;
  logic                       delete_armed;
  logic                       drop_pending;
  logic                       start_seen;
  logic                       overtaken;
  logic                       overtaken_held;
  logic [1:0]                 mask_delay;
  logic [CACHE_ENTRIES-1:0]   delete_entry;

  // take a request once the last response is gone
  assign accept         = step == STEP_IDLE && cfg_cmd_req && !core_cmd_taken && !core_cmd_done && init_done;
  assign response_clear = core_cmd_done && !cfg_cmd_req;
  assign modify         = command_op == OP_ADD || command_op == OP_DELETE;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      command_op <= '0;
    else if (accept)
      command_op <= cfg_cmd_op;
  end

  // keep the core's own copy of the fields
  always_ff @(posedge clk) begin
    if (accept) begin
      command_ta      <= cfg_cmd_ta;
      command_tid     <= cfg_cmd_tid;
      command_ssn     <= cfg_cmd_ssn;
      command_size_m1 <= cfg_cmd_size_m1;
      command_set     <= cfg_cmd_ta[7:0] ^ cfg_cmd_ta[15:8] ^ cfg_cmd_ta[23:16] ^ cfg_cmd_ta[31:24]
                       ^ cfg_cmd_ta[39:32] ^ cfg_cmd_ta[47:40] ^ {cfg_cmd_tid, cfg_cmd_tid};
    end
  end

  // An ADD writes, and a DELETE arms its mask, at a boundary between the lookups of two PPDUs: in the quiet window
  // after the PPDU in progress, or, once a PPDU that started while the command waits has begun its lookups, at the
  // boundary after that PPDU. A DELETE then writes once the lookups that read before the boundary have compared, no
  // update of the agreement is in flight and the stream has sent every listed window.
  assign command_apply    = boundary && (quiet || overtaken);
  assign command_read     = step == STEP_WAIT && command_op != 2'd0;
  assign command_arm      = step == STEP_ARM;
  assign command_write    = step == STEP_WRITE && (command_add || (mask_delay[1] && delete_ready));
  assign command_add      = command_op == OP_ADD;
  assign command_active   = modify && (step == STEP_ACCESS || step == STEP_DECIDE || step == STEP_ARM
                                       || step == STEP_WRITE);
  assign command_clearing = command_add && (step == STEP_ACCESS || step == STEP_DECIDE || step == STEP_WRITE);

  // find a cached copy of the agreement, for both ways before the way is known
  for (genvar way = 0; way < 2; way++) begin : g_way
    always_comb begin
      way_state[way] = {row_age[way], row_size_m1[way], row_start[way]};
      for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
        way_entry_match[way][entry] = entry_valid[entry] && entry_id[entry] == {way[0], found_id[7:0]};
        if (way_entry_match[way][entry])
          way_state[way] = {entry_age[entry], entry_size_m1[entry], entry_start[entry]};
      end
    end
  end

  assign cached_state = way_state[found_way];

  // Drop the cached copy in the cycle after the row's write, from registers alone. No lookup can find the agreement
  // by then, and an entry that another fill has just taken no longer matches.
  always_comb begin
    for (int entry = 0; entry < CACHE_ENTRIES; entry++)
      delete_entry[entry] = entry_valid[entry] && entry_id[entry] == {command_way, command_set};
  end

  assign entry_drop = drop_pending ? delete_entry : '0;

  // decide the result from both ways of the set
  always_comb begin
    decide_result    = RESULT_OK;
    decide_agreement = found_id;
    decide_state     = '0;
    decide_write     = 1'b0;
    case (command_op)
      OP_ADD: begin
        if (found) begin
          decide_result    = RESULT_EXISTS;
          decide_agreement = '0;
        end else if (row_valid == 2'b11) begin
          decide_result    = RESULT_SET_FULL;
          decide_agreement = '0;
        end else begin
          decide_agreement = {row_valid[0], command_set};
          decide_write     = 1'b1;
        end
      end
      OP_DELETE: begin
        decide_write = found;
      end
      OP_READ: begin
        decide_state = cached_state;
      end
      default: begin
      end
    endcase
    if (command_op != OP_ADD && !found) begin
      decide_result    = RESULT_NOT_FOUND;
      decide_agreement = '0;
      decide_state     = '0;
    end
  end

  assign finish = (step == STEP_WAIT && command_op == 2'd0)
               || (step == STEP_DECIDE && !decide_write)
               || (step == STEP_WRITE && command_grant);

  // A lookup compares two cycles after its read, so the mask reaches the compare two cycles after the boundary and
  // spares the lookups of the PPDU before it.
  assign delete_mask = mask_delay[1];

  // The first header of a PPDU that waits for the stream decision is held. It counts once the decision finds the
  // PPDU not late, and not at all when a flush drops it because the PPDU is late or abandoned before the decision.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      start_seen     <= 1'b0;
      overtaken      <= 1'b0;
      overtaken_held <= 1'b0;
    end else if (step == STEP_IDLE) begin
      start_seen     <= 1'b0;
      overtaken      <= 1'b0;
      overtaken_held <= 1'b0;
    end else begin
      if (ppdu_start)
        start_seen <= 1'b1;
      if (start_seen && lookups_begin && !header_hold && !header_flush)
        overtaken <= 1'b1;
      if (overtaken_held && !header_hold && !header_flush)
        overtaken <= 1'b1;
      if (header_flush || !header_hold)
        overtaken_held <= 1'b0;
      else if (start_seen && lookups_begin)
        overtaken_held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      delete_armed <= 1'b0;
      drop_pending <= 1'b0;
      mask_delay   <= '0;
    end else begin
      if (step == STEP_IDLE)
        delete_armed <= 1'b0;
      else if (command_arm && command_grant)
        delete_armed <= 1'b1;
      drop_pending <= step == STEP_WRITE && command_op == OP_DELETE && command_grant;
      mask_delay   <= {mask_delay[0], delete_armed && step != STEP_IDLE};
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      step        <= STEP_IDLE;
      command_way <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (accept)
            step <= STEP_WAIT;
        end
        STEP_WAIT: begin
          if (finish)
            step <= STEP_DONE;
          else if (command_read && command_grant)
            step <= STEP_ACCESS;
        end
        STEP_ACCESS: begin
          step <= STEP_DECIDE;
        end
        STEP_DECIDE: begin
          command_way <= decide_agreement[8];
          if (!decide_write)
            step <= STEP_DONE;
          else if (command_op == OP_DELETE)
            step <= STEP_ARM;
          else
            step <= STEP_WRITE;
        end
        STEP_ARM: begin
          if (command_grant)
            step <= STEP_WRITE;
        end
        STEP_WRITE: begin
          if (command_grant)
            step <= STEP_DONE;
        end
        STEP_DONE: begin
          if (response_clear)
            step <= STEP_IDLE;
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // the response crosses to the register side, so it is cleared synchronously
  always_ff @(posedge clk) begin
    if (!rst_sync_n || response_clear) begin
      core_cmd_taken     <= 1'b0;
      core_cmd_done      <= 1'b0;
      core_cmd_result    <= '0;
      core_cmd_agreement <= '0;
      core_cmd_state     <= '0;
    end else begin
      if (accept)
        core_cmd_taken <= 1'b1;
      if (finish)
        core_cmd_done <= 1'b1;
      if (step == STEP_DECIDE) begin
        core_cmd_result    <= decide_result;
        core_cmd_agreement <= decide_agreement;
        core_cmd_state     <= decide_state;
      end
    end
  end

endmodule
