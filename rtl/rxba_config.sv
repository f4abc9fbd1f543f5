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
  input  logic                          quiet,

  output logic                          command_read,
  output logic                          command_write,
  output logic                          command_exclusive,
  output logic                          command_exclusive_next,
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
  logic [CACHE_ENTRIES-1:0]   entry_match;
  logic [27:0]                cached_state;
  logic [2:0]                 decide_result;
  logic [8:0]                 decide_agreement;
  logic [27:0]                decide_state;
  logic                       decide_write;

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

  // ADD and DELETE start only while the block is quiet
  assign command_read      = step == STEP_WAIT && command_op != 2'd0 && (!modify || quiet);
  assign command_write     = step == STEP_WRITE;
  assign command_add       = command_op == OP_ADD;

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

  assign entry_match  = way_entry_match[found_way];
  assign cached_state = way_state[found_way];

  assign entry_drop = step == STEP_DECIDE && command_op == OP_DELETE && found ? entry_match : '0;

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

  // An ADD or DELETE holds the memories from its read to its write. The flag is registered from the next step, so
  // the lookup accept can be decided a cycle ahead.
  assign command_exclusive_next = modify && ((step == STEP_WAIT && command_read && command_grant)
                                          || step == STEP_ACCESS
                                          || (step == STEP_DECIDE && decide_write)
                                          || (step == STEP_WRITE && !command_grant));

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      step              <= STEP_IDLE;
      command_way       <= 1'b0;
      command_exclusive <= 1'b0;
    end else begin
      command_exclusive <= command_exclusive_next;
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
          if (decide_write)
            step <= STEP_WRITE;
          else
            step <= STEP_DONE;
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
