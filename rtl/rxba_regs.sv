// Register file

module rxba_regs #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic        clk_axi,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  output logic        write_busy,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_error,
  output logic        irq,

  output logic        cfg_cmd_req,
  output logic [1:0]  cfg_cmd_op,
  output logic [47:0] cfg_cmd_ta,
  output logic [3:0]  cfg_cmd_tid,
  output logic [11:0] cfg_cmd_ssn,
  output logic [7:0]  cfg_cmd_size_m1,
  output logic [19:0] cfg_age_tick,
  output logic [7:0]  cfg_age_limit,
  output logic        cfg_timeout_pop_req,

  input  logic        core_init_done,
  input  logic        core_cmd_taken,
  input  logic        core_cmd_done,
  input  logic [2:0]  core_cmd_result,
  input  logic [8:0]  core_cmd_agreement,
  input  logic [27:0] core_cmd_state,
  input  logic        core_timeout_valid,
  input  logic        core_timeout_overflow,
  input  logic [8:0]  core_timeout_id,
  input  logic        core_timeout_pop_ack,
  input  logic [15:0] cnt_mpdu_ok,
  input  logic [15:0] cnt_fcs_errors,
  input  logic [15:0] cnt_delim_errors,
  input  logic [15:0] cnt_update_drops,
  input  logic [15:0] cnt_late_ppdus,
  input  logic [15:0] cnt_stream_overflow
);

  // Word addresses
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CONFIG          = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS      = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE      = 10'h005;
  localparam logic [9:0] WORD_AGE_TICK        = 10'h006;
  localparam logic [9:0] WORD_AGE_LIMIT       = 10'h007;
  localparam logic [9:0] WORD_CMD_TA_LO       = 10'h008;
  localparam logic [9:0] WORD_CMD_TA_HI       = 10'h009;
  localparam logic [9:0] WORD_CMD_WINDOW      = 10'h00A;
  localparam logic [9:0] WORD_CMD             = 10'h00B;
  localparam logic [9:0] WORD_CMD_STATUS      = 10'h00C;
  localparam logic [9:0] WORD_READ_STATE      = 10'h00D;
  localparam logic [9:0] WORD_TIMEOUT         = 10'h010;
  localparam logic [9:0] WORD_TIMEOUT_POP     = 10'h011;
  localparam logic [9:0] WORD_MPDU_OK         = 10'h020;
  localparam logic [9:0] WORD_FCS_ERRORS      = 10'h021;
  localparam logic [9:0] WORD_DELIM_ERRORS    = 10'h022;
  localparam logic [9:0] WORD_UPDATE_DROPS    = 10'h023;
  localparam logic [9:0] WORD_LATE_PPDUS      = 10'h024;
  localparam logic [9:0] WORD_STREAM_OVERFLOW = 10'h025;

  localparam logic [31:0] BLOCK_ID = 32'h52584241;

  localparam logic [1:0] OPERATION_READ = 2'd3;
  localparam logic [2:0] RESULT_OK      = 3'd0;
  localparam logic [2:0] RESULT_ABORTED = 3'd4;

  logic [31:0] byte_mask;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_age_tick;
  logic        write_age_limit;
  logic        write_ta_low;
  logic        write_ta_high;
  logic        write_window;
  logic        write_command;
  logic        write_pop;

  logic [1:0]  irq_enable;
  logic        irq_command_done;
  logic [31:0] command_ta_low;
  logic [19:0] command_ta_high;
  logic [11:0] command_ssn;
  logic [7:0]  command_size_m1;

  logic        command_busy;
  logic        command_start;
  logic        command_taken;
  logic        command_finished;
  logic        command_aborted;
  logic        command_end;
  logic [2:0]  command_result;
  logic [8:0]  command_agreement;
  logic [27:0] read_state;

  logic        pop_start;
  logic        pop_busy;
  logic        pop_acknowledged;
  logic        pop_complete;

  // Decode the address map
  function automatic logic word_mapped(input logic [9:0] address);
    case (address)
      WORD_ID,
      WORD_CONFIG,
      WORD_STATUS,
      WORD_IRQ_STATUS,
      WORD_IRQ_ENABLE,
      WORD_AGE_TICK,
      WORD_AGE_LIMIT,
      WORD_CMD_TA_LO,
      WORD_CMD_TA_HI,
      WORD_CMD_WINDOW,
      WORD_CMD,
      WORD_CMD_STATUS,
      WORD_READ_STATE,
      WORD_TIMEOUT,
      WORD_TIMEOUT_POP,
      WORD_MPDU_OK,
      WORD_FCS_ERRORS,
      WORD_DELIM_ERRORS,
      WORD_UPDATE_DROPS,
      WORD_LATE_PPDUS,
      WORD_STREAM_OVERFLOW:
        word_mapped = 1'b1;
      default:
        word_mapped = 1'b0;
    endcase
  endfunction

  // Decode writes
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign write_irq_status = write_enable && (write_address == WORD_IRQ_STATUS);
  assign write_irq_enable = write_enable && (write_address == WORD_IRQ_ENABLE);
  assign write_age_tick   = write_enable && (write_address == WORD_AGE_TICK);
  assign write_age_limit  = write_enable && (write_address == WORD_AGE_LIMIT);
  assign write_ta_low     = write_enable && (write_address == WORD_CMD_TA_LO);
  assign write_ta_high    = write_enable && (write_address == WORD_CMD_TA_HI);
  assign write_window     = write_enable && (write_address == WORD_CMD_WINDOW);
  assign write_command    = write_enable && (write_address == WORD_CMD);
  assign write_pop        = write_enable && (write_address == WORD_TIMEOUT_POP);

  assign write_error = !word_mapped(write_address) || (write_command && command_busy);

  // Write the read-write registers
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n) begin
      irq_enable      <= 2'd0;
      command_ta_low  <= 32'd0;
      command_ta_high <= 20'd0;
      command_ssn     <= 12'd0;
      command_size_m1 <= 8'd0;
    end else begin
      if (write_irq_enable)
        irq_enable <= (irq_enable & ~byte_mask[1:0]) | (write_data[1:0] & byte_mask[1:0]);
      if (write_ta_low)
        command_ta_low <= (command_ta_low & ~byte_mask) | (write_data & byte_mask);
      if (write_ta_high)
        command_ta_high <= (command_ta_high & ~byte_mask[19:0]) | (write_data[19:0] & byte_mask[19:0]);
      if (write_window)
        command_ssn <= (command_ssn & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
      if (write_window)
        command_size_m1 <= (command_size_m1 & ~byte_mask[23:16]) | (write_data[23:16] & byte_mask[23:16]);
    end
  end

  // Write the aging settings
  // The core reads them, so they take the synchronous clear of the command fields and an AXI reset changes them only
  // at a clock edge.
  always_ff @(posedge clk_axi) begin
    if (!rst_sync_n) begin
      cfg_age_tick  <= 20'd0;
      cfg_age_limit <= 8'd0;
    end else begin
      if (write_age_tick)
        cfg_age_tick <= (cfg_age_tick & ~byte_mask[19:0]) | (write_data[19:0] & byte_mask[19:0]);
      if (write_age_limit)
        cfg_age_limit <= (cfg_age_limit & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
    end
  end

  // Start a command
  assign command_start = write_command && write_strobe[0] && (write_data[1:0] != 2'd0) && !command_busy;

  // End it on the core's answer or on a core reset after the take
  // A core reset clears the taken flag, so a take seen earlier is remembered in command_taken.
  assign command_finished = cfg_cmd_req && core_cmd_done;
  assign command_aborted  = cfg_cmd_req && !core_cmd_done && !core_init_done && (command_taken || core_cmd_taken);
  assign command_end      = command_finished || command_aborted;

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      command_busy <= 1'b0;
    else if (command_start)
      command_busy <= 1'b1;
    else if (command_end)
      command_busy <= 1'b0;
  end

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      command_taken <= 1'b0;
    else if (command_end)
      command_taken <= 1'b0;
    else if (cfg_cmd_req && core_cmd_taken)
      command_taken <= 1'b1;
  end

  // Hand the command to the core
  // These flip-flops have a synchronous clear only, so an AXI reset can never change them between clock edges.
  // The fields load only while no request is up, and the request rises only after command_busy, one edge later.
  // The slave accepts a write one edge after rst_async_n releases at the earliest, so rst_sync_n is high by then.
  always_ff @(posedge clk_axi) begin
    if (!rst_sync_n) begin
      cfg_cmd_op      <= 2'd0;
      cfg_cmd_ta      <= 48'd0;
      cfg_cmd_tid     <= 4'd0;
      cfg_cmd_ssn     <= 12'd0;
      cfg_cmd_size_m1 <= 8'd0;
    end else if (command_start) begin
      cfg_cmd_op      <= write_data[1:0];
      cfg_cmd_ta      <= {command_ta_high[15:0], command_ta_low};
      cfg_cmd_tid     <= command_ta_high[19:16];
      cfg_cmd_ssn     <= command_ssn;
      cfg_cmd_size_m1 <= command_size_m1;
    end
  end

  // Raise the request only when the core has cleared the last answer
  // After an AXI reset this waits for a command that the core still runs.
  always_ff @(posedge clk_axi) begin
    if (!rst_sync_n)
      cfg_cmd_req <= 1'b0;
    else if (cfg_cmd_req)
      cfg_cmd_req <= !command_end;
    else
      cfg_cmd_req <= command_busy && !core_cmd_taken && !core_cmd_done;
  end

  // Record the result
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n) begin
      command_result    <= RESULT_OK;
      command_agreement <= 9'd0;
    end else if (command_finished) begin
      command_result    <= core_cmd_result;
      command_agreement <= (core_cmd_result == RESULT_OK) ? core_cmd_agreement : 9'd0;
    end else if (command_aborted) begin
      command_result    <= RESULT_ABORTED;
      command_agreement <= 9'd0;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      read_state <= 28'd0;
    else if (command_finished && (cfg_cmd_op == OPERATION_READ) && (core_cmd_result == RESULT_OK))
      read_state <= core_cmd_state;
  end

  // Remove the head of the timeout queue
  // The write response waits in write_busy until the acknowledge has fallen again.
  assign pop_start    = write_pop && write_strobe[0] && write_data[0];
  assign pop_complete = pop_acknowledged && !core_timeout_pop_ack;
  assign write_busy   = pop_busy;

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      pop_busy <= 1'b0;
    else if (pop_start)
      pop_busy <= 1'b1;
    else if (pop_complete)
      pop_busy <= 1'b0;
  end

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      pop_acknowledged <= 1'b0;
    else if (pop_complete)
      pop_acknowledged <= 1'b0;
    else if (cfg_timeout_pop_req && core_timeout_pop_ack)
      pop_acknowledged <= 1'b1;
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_sync_n)
      cfg_timeout_pop_req <= 1'b0;
    else if (cfg_timeout_pop_req)
      cfg_timeout_pop_req <= !core_timeout_pop_ack;
    else
      cfg_timeout_pop_req <= pop_busy && !pop_acknowledged && !core_timeout_pop_ack;
  end

  // Set and clear the command interrupt
  // A command that ends in the cycle of a clear leaves the bit set.
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      irq_command_done <= 1'b0;
    else if (command_end)
      irq_command_done <= 1'b1;
    else if (write_irq_status && write_strobe[0] && write_data[0])
      irq_command_done <= 1'b0;
  end

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      irq <= 1'b0;
    else
      irq <= |({core_timeout_valid, irq_command_done} & irq_enable);
  end

  // Select the read data
  // The core's status and counters are clk flip-flops sampled here directly, because clk_axi rises with clk.
  always_comb begin
    read_data  = 32'd0;
    read_error = !word_mapped(read_address);
    case (read_address)
      WORD_ID:
        read_data = BLOCK_ID;
      WORD_CONFIG:
        read_data[3:0] = 4'(CACHE_ENTRIES);
      WORD_STATUS:
        read_data[2:0] = {core_timeout_valid, command_busy, core_init_done};
      WORD_IRQ_STATUS:
        read_data[1:0] = {core_timeout_valid, irq_command_done};
      WORD_IRQ_ENABLE:
        read_data[1:0] = irq_enable;
      WORD_AGE_TICK:
        read_data[19:0] = cfg_age_tick;
      WORD_AGE_LIMIT:
        read_data[7:0] = cfg_age_limit;
      WORD_CMD_TA_LO:
        read_data = command_ta_low;
      WORD_CMD_TA_HI:
        read_data[19:0] = command_ta_high;
      WORD_CMD_WINDOW:
        read_data = {8'd0, command_size_m1, 4'd0, command_ssn};
      WORD_CMD_STATUS:
        read_data = {7'd0, command_agreement, 9'd0, command_result, 3'd0, command_busy};
      WORD_READ_STATE:
        read_data[27:0] = read_state;
      WORD_TIMEOUT:
        read_data = {core_timeout_valid, core_timeout_overflow, 21'd0, core_timeout_id & {9{core_timeout_valid}}};
      WORD_MPDU_OK:
        read_data[15:0] = cnt_mpdu_ok;
      WORD_FCS_ERRORS:
        read_data[15:0] = cnt_fcs_errors;
      WORD_DELIM_ERRORS:
        read_data[15:0] = cnt_delim_errors;
      WORD_UPDATE_DROPS:
        read_data[15:0] = cnt_update_drops;
      WORD_LATE_PPDUS:
        read_data[15:0] = cnt_late_ppdus;
      WORD_STREAM_OVERFLOW:
        read_data[15:0] = cnt_stream_overflow;
      default:
        read_data = 32'd0;
    endcase
  end

endmodule
