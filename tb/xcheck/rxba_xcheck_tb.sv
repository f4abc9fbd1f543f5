// RXBA four-state reset check

`timescale 1ns/1ps

module rxba_xcheck_tb;

  localparam real PERIOD_NS     = 7.246;
  localparam int  RESET_CYCLES  = 8;
  localparam int  AXI_TIMEOUT   = 64;
  localparam int  REPORT_LIMIT  = 20;
  localparam int  WATCHDOG      = 20000;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_AGE_TICK    = 12'h018;
  localparam logic [11:0] REG_AGE_LIMIT   = 12'h01C;
  localparam logic [11:0] REG_CMD_TA_LO   = 12'h020;
  localparam logic [11:0] REG_CMD_TA_HI   = 12'h024;
  localparam logic [11:0] REG_CMD_WINDOW  = 12'h028;
  localparam logic [11:0] REG_CMD         = 12'h02C;
  localparam logic [11:0] REG_CMD_STATUS  = 12'h030;
  localparam logic [11:0] REG_READ_STATE  = 12'h034;
  localparam logic [11:0] REG_TIMEOUT     = 12'h040;
  localparam logic [11:0] REG_TIMEOUT_POP = 12'h044;
  localparam logic [11:0] REG_MPDU_OK     = 12'h080;
  localparam logic [11:0] REG_UNMAPPED    = 12'h0FC;

  localparam logic [47:0] PEER_TA  = 48'h3C_5A_11_22_33_02;
  localparam logic [3:0]  PEER_TID = 4'd5;

  // Ports, every input known from time 0
  logic        clk = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  logic        phy_valid = 1'b0;
  logic [63:0] phy_data = 64'h0;
  logic        phy_ppdu_start = 1'b0;
  logic        phy_ppdu_end = 1'b0;
  logic [7:0]  phy_user = 8'h00;

  wire         mpdu_valid;
  wire  [63:0] mpdu_data;
  wire  [7:0]  mpdu_be;
  wire         mpdu_first;
  wire         mpdu_last;
  wire         mpdu_fcs_ok;
  wire  [7:0]  mpdu_user;

  wire         bmp_valid;
  wire  [63:0] bmp_data;
  wire         bmp_first;
  wire         bmp_last;
  wire  [8:0]  bmp_agreement;
  wire  [11:0] bmp_ssn;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic [2:0]  s_axi_awprot = 3'h0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  logic [2:0]  s_axi_arprot = 3'h0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  rxba dut (
    .clk            (clk),
    .clk_axi        (clk_axi),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy_valid      (phy_valid),
    .phy_data       (phy_data),
    .phy_ppdu_start (phy_ppdu_start),
    .phy_ppdu_end   (phy_ppdu_end),
    .phy_user       (phy_user),
    .mpdu_valid     (mpdu_valid),
    .mpdu_data      (mpdu_data),
    .mpdu_be        (mpdu_be),
    .mpdu_first     (mpdu_first),
    .mpdu_last      (mpdu_last),
    .mpdu_fcs_ok    (mpdu_fcs_ok),
    .mpdu_user      (mpdu_user),
    .bmp_valid      (bmp_valid),
    .bmp_data       (bmp_data),
    .bmp_first      (bmp_first),
    .bmp_last       (bmp_last),
    .bmp_agreement  (bmp_agreement),
    .bmp_ssn        (bmp_ssn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq)
  );

  // Clocks
  // Both edges are made by blocking assignments in one step, so that every flip-flop of either domain samples the
  // values from before the edge, as at a common edge on silicon.
  longint cycle = 0;
  event   drive_point;
  event   sample_point;

  initial begin
    #(PERIOD_NS / 2.0);
    forever begin
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      cycle = cycle + 1;
      ->drive_point;
      #(PERIOD_NS / 4.0);
      ->sample_point;
      #(PERIOD_NS / 4.0);
    end
  end

  //--------------------------------------------------------------------------
  // Unknown-value check
  //--------------------------------------------------------------------------

  // The check runs at every sample point, a quarter period after the falling edge of clk, from the first one after
  // the power-on assertion of both resets to the end. That covers every cycle from each release plus the two
  // synchronizer edges of its clock on, and also the cycles in which a reset is held, because both resets clear
  // the registers of their domain asynchronously at the pin and the other domain keeps running.
  //
  // Control outputs must be 0 or 1 in every judged cycle: mpdu_valid, mpdu_be, mpdu_first, mpdu_last, mpdu_fcs_ok,
  // bmp_valid, bmp_first, bmp_last and scan_out on clk, and s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
  // s_axi_arready, s_axi_rvalid, s_axi_rresp and irq on clk_axi.
  //
  // Data buses, as far as the interface document defines them. bmp_data, bmp_agreement and bmp_ssn are judged in
  // every cycle, because they are 0 while bmp_valid is low. mpdu_data and mpdu_user carry the PHY word and are
  // judged on valid words only. s_axi_rdata is judged only while s_axi_rvalid is high, since the interface gives no
  // value for it otherwise.
  bit     judging = 1'b0;
  longint judged_cycles = 0;
  longint unknown_cycles = 0;
  int     reports = 0;
  int     failures = 0;

  string  unknown_names[$];
  longint unknown_counts[$];
  longint unknown_first[$];

  function automatic void note_unknown(string name, logic [63:0] value);
    int index;
    index = -1;
    for (int i = 0; i < unknown_names.size(); i++)
      if (unknown_names[i] == name)
        index = i;
    if (index < 0) begin
      unknown_names.push_back(name);
      unknown_counts.push_back(0);
      unknown_first.push_back(cycle);
      index = unknown_names.size() - 1;
    end
    unknown_counts[index] = unknown_counts[index] + 1;
    if (reports < REPORT_LIMIT)
      $display("XCHECK FAIL cycle %0d: %s is %h", cycle, name, value);
    reports = reports + 1;
  endfunction

  function automatic bit judge(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      note_unknown(name, value);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(sample_point) begin
    bit unknown;
    unknown = 1'b0;
    if (judging) begin
      unknown |= judge("mpdu_valid", mpdu_valid);
      unknown |= judge("mpdu_be", mpdu_be);
      unknown |= judge("mpdu_first", mpdu_first);
      unknown |= judge("mpdu_last", mpdu_last);
      unknown |= judge("mpdu_fcs_ok", mpdu_fcs_ok);
      unknown |= judge("bmp_valid", bmp_valid);
      unknown |= judge("bmp_first", bmp_first);
      unknown |= judge("bmp_last", bmp_last);
      unknown |= judge("scan_out", scan_out);
      unknown |= judge("bmp_data", bmp_data);
      unknown |= judge("bmp_agreement", bmp_agreement);
      unknown |= judge("bmp_ssn", bmp_ssn);
      if (mpdu_valid === 1'b1) begin
        unknown |= judge("mpdu_data", mpdu_data);
        unknown |= judge("mpdu_user", mpdu_user);
      end
      unknown |= judge("s_axi_awready", s_axi_awready);
      unknown |= judge("s_axi_wready", s_axi_wready);
      unknown |= judge("s_axi_bvalid", s_axi_bvalid);
      unknown |= judge("s_axi_bresp", s_axi_bresp);
      unknown |= judge("s_axi_arready", s_axi_arready);
      unknown |= judge("s_axi_rvalid", s_axi_rvalid);
      unknown |= judge("s_axi_rresp", s_axi_rresp);
      unknown |= judge("irq", irq);
      if (s_axi_rvalid === 1'b1)
        unknown |= judge("s_axi_rdata", s_axi_rdata);
      judged_cycles = judged_cycles + 1;
    end
    if (unknown)
      unknown_cycles = unknown_cycles + 1;
  end

  //--------------------------------------------------------------------------
  // Bench helpers
  //--------------------------------------------------------------------------

  function automatic void fail(string message);
    failures = failures + 1;
    $display("XCHECK FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(drive_point);
  endtask

  // Hold the chosen resets for the minimum length
  task automatic pulse_reset(bit core, bit axi);
    @(drive_point);
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    $display("xcheck: cycle %0d: reset asserted (rst_n %0d, axi_rst_n %0d)", cycle, rst_n, axi_rst_n);
    wait_cycles(RESET_CYCLES);
    if (core)
      rst_n = 1'b1;
    if (axi)
      axi_rst_n = 1'b1;
    $display("xcheck: cycle %0d: reset released", cycle);
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------

  // Ready and response are read at the rising edge of clk_axi, before the design updates them.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(drive_point);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    @(drive_point);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write to %h not accepted", address));
      response = 2'bxx;
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    response = s_axi_bresp;
    if (waited >= AXI_TIMEOUT)
      fail($sformatf("write to %h got no response", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(drive_point);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(drive_point);
    s_axi_arvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of %h not accepted", address));
      data = 'x;
      response = 2'bxx;
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= AXI_TIMEOUT)
      fail($sformatf("read of %h got no data", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    $display("xcheck: cycle %0d: write %h to %h, response %b", cycle, data, address, response);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    $display("xcheck: cycle %0d: read %h from %h, response %b", cycle, data, address, response);
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    logic [1:0]  response;
    longint started;
    started = cycle;
    do begin
      axi_read(REG_STATUS, data, response);
      if (cycle - started > 400) begin
        fail("STATUS.INIT_DONE not set");
        return;
      end
    end while (data[0] !== 1'b1);
    $display("xcheck: cycle %0d: STATUS.INIT_DONE after %0d cycles of polling", cycle, cycle - started);
  endtask

  task automatic run_command(input logic [1:0] operation, output logic [31:0] status);
    logic [1:0] response;
    longint started;
    reg_write(REG_CMD_TA_LO, PEER_TA[31:0]);
    reg_write(REG_CMD_TA_HI, {12'h0, PEER_TID, PEER_TA[47:32]});
    reg_write(REG_CMD_WINDOW, {8'h0, 8'd63, 4'h0, 12'd0});
    reg_write(REG_CMD, {30'h0, operation});
    started = cycle;
    do begin
      axi_read(REG_CMD_STATUS, status, response);
      if (cycle - started > 400) begin
        fail("CMD_STATUS.BUSY never clears");
        return;
      end
    end while (status[0] !== 1'b0);
    $display("xcheck: cycle %0d: command %0d ends with CMD_STATUS %h", cycle, operation, status);
  endtask

  //--------------------------------------------------------------------------
  // PHY driver
  //--------------------------------------------------------------------------

  logic [7:0] psdu [0:63];
  int         psdu_length;

  function automatic logic [7:0] delimiter_crc(logic [7:0] byte0, logic [7:0] byte1);
    logic [15:0] stream;
    logic [7:0]  state;
    logic [7:0]  reversed;
    logic        feedback;
    stream = {byte1, byte0};
    state  = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = state[7] ^ stream[i];
      state = {state[6:0], 1'b0};
      if (feedback)
        state = state ^ 8'h07;
    end
    state = ~state;
    for (int i = 0; i < 8; i++)
      reversed[i] = state[7 - i];
    return reversed;
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] state, logic [7:0] value);
    state = state ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    return state;
  endfunction

  function automatic void put_delimiter(int length);
    logic [13:0] field;
    logic [7:0]  byte0;
    logic [7:0]  byte1;
    field = 14'(length);
    byte0 = {field[3:0], field[13:12], 2'b00};
    byte1 = field[11:4];
    psdu[psdu_length]     = byte0;
    psdu[psdu_length + 1] = byte1;
    psdu[psdu_length + 2] = delimiter_crc(byte0, byte1);
    psdu[psdu_length + 3] = 8'h4E;
    psdu_length = psdu_length + 4;
  endfunction

  // One QoS data MPDU of 30 bytes to the peer, then a zero-length delimiter as padding
  function automatic void build_psdu(logic [11:0] sequence_number);
    logic [7:0]  header [0:25];
    logic [31:0] fcs;
    int          first;
    header[0] = 8'h88;
    header[1] = 8'h01;
    header[2] = 8'h00;
    header[3] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      header[4 + i]  = 8'h02 + 8'(i);
      header[10 + i] = PEER_TA[8*i +: 8];
      header[16 + i] = 8'h40 + 8'(i);
    end
    header[22] = {sequence_number[3:0], 4'h0};
    header[23] = sequence_number[11:4];
    header[24] = {4'h0, PEER_TID};
    header[25] = 8'h00;

    psdu_length = 0;
    put_delimiter(30);
    first = psdu_length;
    fcs = 32'hFFFF_FFFF;
    for (int i = 0; i < 26; i++) begin
      psdu[psdu_length] = header[i];
      fcs = crc32_step(fcs, header[i]);
      psdu_length = psdu_length + 1;
    end
    fcs = ~fcs;
    for (int i = 0; i < 4; i++) begin
      psdu[psdu_length] = fcs[8*i +: 8];
      psdu_length = psdu_length + 1;
    end
    while (psdu_length % 4 != 0) begin
      psdu[psdu_length] = 8'h00;
      psdu_length = psdu_length + 1;
    end
    while (psdu_length % 8 != 0)
      put_delimiter(0);
  endfunction

  // Send the PSDU one word per cycle, byte 0 in bits 7:0
  task automatic send_psdu(logic [7:0] user);
    int words;
    words = psdu_length / 8;
    for (int word = 0; word < words; word++) begin
      @(drive_point);
      phy_valid      = 1'b1;
      phy_ppdu_start = word == 0;
      phy_ppdu_end   = word == words - 1;
      phy_user       = user;
      for (int i = 0; i < 8; i++)
        phy_data[8*i +: 8] = psdu[8 * word + i];
    end
    @(drive_point);
    phy_valid      = 1'b0;
    phy_ppdu_start = 1'b0;
    phy_ppdu_end   = 1'b0;
    phy_data       = 64'h0;
    $display("xcheck: cycle %0d: PPDU of %0d words sent", cycle, words);
  endtask

  // Link monitors for the progress lines and the coverage of the run
  longint fcs_passes = 0;
  longint bitmap_words = 0;

  always @(sample_point) begin
    if (mpdu_valid === 1'b1 && mpdu_last === 1'b1 && mpdu_fcs_ok === 1'b1)
      fcs_passes = fcs_passes + 1;
    if (bmp_valid === 1'b1)
      bitmap_words = bitmap_words + 1;
  end

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  initial begin : watchdog
    wait (cycle >= WATCHDOG);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG));
    finish();
  end

  task automatic finish();
    $display("xcheck: %0d cycles judged, %0d with an unknown output, %0d other failures", judged_cycles,
             unknown_cycles, failures);
    for (int i = 0; i < unknown_names.size(); i++)
      $display("xcheck: unknown %-14s in %0d cycles, first at cycle %0d", unknown_names[i], unknown_counts[i],
               unknown_first[i]);
    if (unknown_cycles == 0 && failures == 0 && judged_cycles > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  initial begin : run
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    longint      started;
    longint      words_before;

    // Assert both resets before the first clock edge so that the asynchronous clears see an edge
    $display("xcheck: rxba four-state check, clk period %0.3f ns", PERIOD_NS);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    @(sample_point);
    judging = 1'b1;
    $display("xcheck: cycle %0d: both resets asserted, outputs judged from here on", cycle);
    repeat (RESET_CYCLES - 1)
      @(drive_point);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xcheck: cycle %0d: both resets released after %0d cycles", cycle, RESET_CYCLES);

    // Idle, then the register port
    wait_cycles(20);
    reg_read(REG_ID, data);
    if (data !== 32'h5258_4241)
      fail($sformatf("ID reads %h", data));
    reg_read(REG_CONFIG, data);
    reg_read(REG_UNMAPPED, data);
    reg_write(REG_UNMAPPED, 32'h1234_5678);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_read(REG_IRQ_ENABLE, data);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    wait_init_done();

    // Add an agreement and clear CMD_DONE
    run_command(2'd1, status);
    if (status[6:4] !== 3'd0)
      fail($sformatf("ADD ends with CMD_STATUS %h", status));
    reg_read(REG_IRQ_STATUS, data);
    reg_write(REG_IRQ_STATUS, 32'h1);

    // One MPDU that updates the agreement, then its bitmap stream
    words_before = bitmap_words;
    build_psdu(12'd5);
    send_psdu(8'h21);
    wait_cycles(30);
    $display("xcheck: cycle %0d: %0d MPDUs passed the FCS check, %0d bitmap words", cycle, fcs_passes,
             bitmap_words - words_before);
    if (fcs_passes != 1 || bitmap_words - words_before != 4)
      fail("the PPDU did not give one good MPDU and one bitmap of four words");
    reg_read(REG_MPDU_OK, data);
    run_command(2'd3, status);
    reg_read(REG_READ_STATE, data);
    reg_write(REG_IRQ_STATUS, 32'h1);

    // Age the agreement to its limit, which raises irq through the timeout queue
    reg_write(REG_AGE_LIMIT, 32'h1);
    reg_write(REG_AGE_TICK, 32'd1024);
    started = cycle;
    while (irq !== 1'b1 && cycle - started < 4000)
      @(drive_point);
    if (irq !== 1'b1)
      fail("no timeout report within 4000 cycles");
    else
      $display("xcheck: cycle %0d: irq raised by the timeout queue", cycle);
    reg_read(REG_TIMEOUT, data);
    reg_write(REG_TIMEOUT_POP, 32'h1);
    reg_write(REG_AGE_TICK, 32'h0);
    reg_read(REG_IRQ_STATUS, data);

    // Core reset alone in the middle of a PPDU, then an access right after the release
    build_psdu(12'd6);
    fork
      send_psdu(8'h22);
      begin
        wait_cycles(2);
        pulse_reset(1'b1, 1'b0);
      end
    join
    reg_read(REG_ID, data);
    wait_init_done();

    // AXI reset alone, with a read presented at the release
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        wait_cycles(RESET_CYCLES);
        reg_read(REG_ID, data);
      end
    join
    if (data !== 32'h5258_4241)
      fail($sformatf("ID reads %h after the AXI reset", data));

    // Both resets together, then traffic again
    pulse_reset(1'b1, 1'b1);
    wait_init_done();
    run_command(2'd1, status);
    build_psdu(12'd7);
    send_psdu(8'h23);
    wait_cycles(30);
    reg_read(REG_MPDU_OK, data);

    finish();
  end

endmodule
