// Gargzdai-RXBA top level

module rxba #(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        phy_valid,
  input  logic [63:0] phy_data,
  input  logic        phy_ppdu_start,
  input  logic        phy_ppdu_end,
  input  logic [7:0]  phy_user,

  output logic        mpdu_valid,
  output logic [63:0] mpdu_data,
  output logic [7:0]  mpdu_be,
  output logic        mpdu_first,
  output logic        mpdu_last,
  output logic        mpdu_fcs_ok,
  output logic [7:0]  mpdu_user,

  output logic        bmp_valid,
  output logic [63:0] bmp_data,
  output logic        bmp_first,
  output logic        bmp_last,
  output logic [8:0]  bmp_agreement,
  output logic [11:0] bmp_ssn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq
);

  // Resets of both domains
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic axi_rst_async_n;
  logic axi_rst_sync_n;

  // Front end, stages 1 and 2
  logic        rx_valid;
  logic        rx_start;
  logic        rx_end;
  logic        rx_inside;
  logic [63:0] rx_data;
  logic [7:0]  rx_user;
  logic        lower_opens;
  logic        upper_opens;
  logic        mpdu_closes;
  logic        marked_valid;
  logic [63:0] marked_data;
  logic [63:0] marked_bytes;
  logic [7:0]  marked_user;
  logic [7:0]  marked_enable;
  logic        marked_first;
  logic        marked_last;
  logic        marked_fail;
  logic        marked_header;

  // Front end, stages 3 to 5
  logic        checked_valid;
  logic [63:0] checked_data;
  logic [7:0]  checked_user;
  logic [7:0]  checked_enable;
  logic        checked_first;
  logic        checked_last;
  logic        checked_fcs_ok;

  // Front end to core
  logic        fe_ppdu_start;
  logic        fe_ppdu_end;
  logic        fe_hdr_valid;
  logic [47:0] fe_hdr_ta;
  logic [3:0]  fe_hdr_tid;
  logic [11:0] fe_hdr_sn;
  logic        fe_vrd_valid;
  logic        fe_vrd_ok;
  logic        fe_vrd_hdr;
  logic        sb_init_done;

  // Command transfer between clk_axi and clk
  logic        cfg_cmd_req;
  logic [1:0]  cfg_cmd_op;
  logic [47:0] cfg_cmd_ta;
  logic [3:0]  cfg_cmd_tid;
  logic [11:0] cfg_cmd_ssn;
  logic [7:0]  cfg_cmd_size_m1;
  logic [19:0] cfg_age_tick;
  logic [7:0]  cfg_age_limit;
  logic        cfg_timeout_pop_req;
  logic        core_init_done;
  logic        core_cmd_taken;
  logic        core_cmd_done;
  logic [2:0]  core_cmd_result;
  logic [8:0]  core_cmd_agreement;
  logic [27:0] core_cmd_state;
  logic        core_timeout_valid;
  logic        core_timeout_overflow;
  logic [8:0]  core_timeout_id;
  logic        core_timeout_pop_ack;

  // Counters
  logic [15:0] cnt_mpdu_ok;
  logic [15:0] cnt_fcs_errors;
  logic [15:0] cnt_delim_errors;
  logic [15:0] cnt_update_drops;
  logic [15:0] cnt_late_ppdus;
  logic [15:0] cnt_stream_overflow;

  // Register access
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic        write_busy;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  // Tie the scan outputs low until the flow stitches the chains
  assign scan_out = 8'd0;

  // Synchronize the resets
  rxba_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  rxba_reset_sync u_axi_reset_sync (
    .clk         (clk_axi),
    .reset_pin_n (axi_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (axi_rst_async_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  // Input registers and PPDU framing
  rxba_phy_rx u_phy_rx (
    .clk            (clk),
    .rst_async_n    (core_rst_async_n),
    .phy_valid      (phy_valid),
    .phy_data       (phy_data),
    .phy_ppdu_start (phy_ppdu_start),
    .phy_ppdu_end   (phy_ppdu_end),
    .phy_user       (phy_user),
    .sb_init_done   (sb_init_done),
    .rx_valid       (rx_valid),
    .rx_start       (rx_start),
    .rx_end         (rx_end),
    .rx_inside      (rx_inside),
    .rx_data        (rx_data),
    .rx_user        (rx_user)
  );

  // Delimiters and MPDU byte marks
  rxba_delimiter_hunter u_delimiter_hunter (
    .clk              (clk),
    .rst_async_n      (core_rst_async_n),
    .rst_sync_n       (core_rst_sync_n),
    .rx_valid         (rx_valid),
    .rx_start         (rx_start),
    .rx_end           (rx_end),
    .rx_inside        (rx_inside),
    .rx_data          (rx_data),
    .rx_user          (rx_user),
    .lower_opens      (lower_opens),
    .upper_opens      (upper_opens),
    .mpdu_closes      (mpdu_closes),
    .marked_valid     (marked_valid),
    .marked_data      (marked_data),
    .marked_bytes     (marked_bytes),
    .marked_user      (marked_user),
    .marked_enable    (marked_enable),
    .marked_first     (marked_first),
    .marked_last      (marked_last),
    .marked_fail      (marked_fail),
    .fe_ppdu_start    (fe_ppdu_start),
    .fe_ppdu_end      (fe_ppdu_end),
    .cnt_delim_errors (cnt_delim_errors)
  );

  // Header fields
  rxba_header_parse u_header_parse (
    .clk           (clk),
    .rst_async_n   (core_rst_async_n),
    .rx_start      (rx_start),
    .rx_end        (rx_end),
    .rx_inside     (rx_inside),
    .rx_data       (rx_data),
    .lower_opens   (lower_opens),
    .upper_opens   (upper_opens),
    .mpdu_closes   (mpdu_closes),
    .fe_hdr_valid  (fe_hdr_valid),
    .fe_hdr_ta     (fe_hdr_ta),
    .fe_hdr_tid    (fe_hdr_tid),
    .fe_hdr_sn     (fe_hdr_sn),
    .marked_header (marked_header)
  );

  // FCS check and verdict
  // The stage 2 PPDU start is the same register that the core sees as fe_ppdu_start.
  rxba_fcs_check u_fcs_check (
    .clk            (clk),
    .rst_async_n    (core_rst_async_n),
    .rst_sync_n     (core_rst_sync_n),
    .marked_valid   (marked_valid),
    .marked_data    (marked_data),
    .marked_bytes   (marked_bytes),
    .marked_user    (marked_user),
    .marked_enable  (marked_enable),
    .marked_first   (marked_first),
    .marked_last    (marked_last),
    .marked_fail    (marked_fail),
    .marked_start   (fe_ppdu_start),
    .marked_header  (marked_header),
    .checked_valid  (checked_valid),
    .checked_data   (checked_data),
    .checked_user   (checked_user),
    .checked_enable (checked_enable),
    .checked_first  (checked_first),
    .checked_last   (checked_last),
    .checked_fcs_ok (checked_fcs_ok),
    .fe_vrd_valid   (fe_vrd_valid),
    .fe_vrd_ok      (fe_vrd_ok),
    .fe_vrd_hdr     (fe_vrd_hdr),
    .cnt_mpdu_ok    (cnt_mpdu_ok),
    .cnt_fcs_errors (cnt_fcs_errors)
  );

  // MPDU link
  rxba_mpdu_out u_mpdu_out (
    .clk            (clk),
    .rst_async_n    (core_rst_async_n),
    .checked_valid  (checked_valid),
    .checked_data   (checked_data),
    .checked_user   (checked_user),
    .checked_enable (checked_enable),
    .checked_first  (checked_first),
    .checked_last   (checked_last),
    .checked_fcs_ok (checked_fcs_ok),
    .mpdu_valid     (mpdu_valid),
    .mpdu_data      (mpdu_data),
    .mpdu_be        (mpdu_be),
    .mpdu_first     (mpdu_first),
    .mpdu_last      (mpdu_last),
    .mpdu_fcs_ok    (mpdu_fcs_ok),
    .mpdu_user      (mpdu_user)
  );

  // Scoreboard, memories, bitmap stream, aging and commands
  rxba_scoreboard #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_scoreboard (
    .clk                   (clk),
    .rst_async_n           (core_rst_async_n),
    .rst_sync_n            (core_rst_sync_n),
    .scan_en               (scan_en),
    .rx_start              (rx_start),
    .fe_ppdu_start         (fe_ppdu_start),
    .fe_ppdu_end           (fe_ppdu_end),
    .fe_hdr_valid          (fe_hdr_valid),
    .fe_hdr_ta             (fe_hdr_ta),
    .fe_hdr_tid            (fe_hdr_tid),
    .fe_hdr_sn             (fe_hdr_sn),
    .fe_vrd_valid          (fe_vrd_valid),
    .fe_vrd_ok             (fe_vrd_ok),
    .fe_vrd_hdr            (fe_vrd_hdr),
    .sb_init_done          (sb_init_done),
    .bmp_valid             (bmp_valid),
    .bmp_data              (bmp_data),
    .bmp_first             (bmp_first),
    .bmp_last              (bmp_last),
    .bmp_agreement         (bmp_agreement),
    .bmp_ssn               (bmp_ssn),
    .cfg_cmd_req           (cfg_cmd_req),
    .cfg_cmd_op            (cfg_cmd_op),
    .cfg_cmd_ta            (cfg_cmd_ta),
    .cfg_cmd_tid           (cfg_cmd_tid),
    .cfg_cmd_ssn           (cfg_cmd_ssn),
    .cfg_cmd_size_m1       (cfg_cmd_size_m1),
    .cfg_age_tick          (cfg_age_tick),
    .cfg_age_limit         (cfg_age_limit),
    .cfg_timeout_pop_req   (cfg_timeout_pop_req),
    .core_init_done        (core_init_done),
    .core_cmd_taken        (core_cmd_taken),
    .core_cmd_done         (core_cmd_done),
    .core_cmd_result       (core_cmd_result),
    .core_cmd_agreement    (core_cmd_agreement),
    .core_cmd_state        (core_cmd_state),
    .core_timeout_valid    (core_timeout_valid),
    .core_timeout_overflow (core_timeout_overflow),
    .core_timeout_id       (core_timeout_id),
    .core_timeout_pop_ack  (core_timeout_pop_ack),
    .cnt_update_drops      (cnt_update_drops),
    .cnt_late_ppdus        (cnt_late_ppdus),
    .cnt_stream_overflow   (cnt_stream_overflow)
  );

  // AXI4-Lite slave
  rxba_axi_slave u_axi_slave (
    .clk_axi       (clk_axi),
    .rst_async_n   (axi_rst_async_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .write_busy    (write_busy),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // Registers and the clk_axi side of the transfers
  rxba_regs #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_regs (
    .clk_axi               (clk_axi),
    .rst_async_n           (axi_rst_async_n),
    .rst_sync_n            (axi_rst_sync_n),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .write_error           (write_error),
    .write_busy            (write_busy),
    .read_address          (read_address),
    .read_data             (read_data),
    .read_error            (read_error),
    .irq                   (irq),
    .cfg_cmd_req           (cfg_cmd_req),
    .cfg_cmd_op            (cfg_cmd_op),
    .cfg_cmd_ta            (cfg_cmd_ta),
    .cfg_cmd_tid           (cfg_cmd_tid),
    .cfg_cmd_ssn           (cfg_cmd_ssn),
    .cfg_cmd_size_m1       (cfg_cmd_size_m1),
    .cfg_age_tick          (cfg_age_tick),
    .cfg_age_limit         (cfg_age_limit),
    .cfg_timeout_pop_req   (cfg_timeout_pop_req),
    .core_init_done        (core_init_done),
    .core_cmd_taken        (core_cmd_taken),
    .core_cmd_done         (core_cmd_done),
    .core_cmd_result       (core_cmd_result),
    .core_cmd_agreement    (core_cmd_agreement),
    .core_cmd_state        (core_cmd_state),
    .core_timeout_valid    (core_timeout_valid),
    .core_timeout_overflow (core_timeout_overflow),
    .core_timeout_id       (core_timeout_id),
    .core_timeout_pop_ack  (core_timeout_pop_ack),
    .cnt_mpdu_ok           (cnt_mpdu_ok),
    .cnt_fcs_errors        (cnt_fcs_errors),
    .cnt_delim_errors      (cnt_delim_errors),
    .cnt_update_drops      (cnt_update_drops),
    .cnt_late_ppdus        (cnt_late_ppdus),
    .cnt_stream_overflow   (cnt_stream_overflow)
  );

endmodule
