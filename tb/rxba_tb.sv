// RXBA top-level testbench

`timescale 1ns/1ps

module rxba_tb;
  import rxba_model_pkg::*;

  // Clocks, resets and test controls
  logic        clk = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  // PHY link
  logic        phy_valid = 1'b0;
  logic [63:0] phy_data = '0;
  logic        phy_ppdu_start = 1'b0;
  logic        phy_ppdu_end = 1'b0;
  logic [7:0]  phy_user = 8'h00;

  // MPDU link
  wire         mpdu_valid;
  wire  [63:0] mpdu_data;
  wire  [7:0]  mpdu_be;
  wire         mpdu_first;
  wire         mpdu_last;
  wire         mpdu_fcs_ok;
  wire  [7:0]  mpdu_user;

  // Bitmap link
  wire         bmp_valid;
  wire  [63:0] bmp_data;
  wire         bmp_first;
  wire         bmp_last;
  wire  [8:0]  bmp_agreement;
  wire  [11:0] bmp_ssn;

  // AXI4-Lite and interrupt
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  rxba dut (.*);

  // Write every input once from module scope
  // The simulator does not wake logic that reads a variable written only from class methods, so without this
  // the design can miss input changes made by the sequencer.
  initial begin
    #0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    phy_valid = 1'b0;
    phy_data = '0;
    phy_ppdu_start = 1'b0;
    phy_ppdu_end = 1'b0;
    phy_user = 8'h00;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
  end

  // Test selection
  string     test_name = "workload";
  int        seed = 1;
  Rng        rng;
  RxbaModel  model;
  int        failures = 0;
  int        entries = 4;

  // Clock and phase generation
  real       period_ns = 7.246;
  longint    cycle = 0;
  bit        axi_edge_next = 1'b0;
  event      drive_point;
  event      sample_point;

  // The resets fall before the first clock edge so that asynchronous clears see an edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns / 4.0);
    forever begin
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
      cycle++;
      axi_edge_next = !clk_axi;
      ->drive_point;
      #(period_ns / 4.0);
      ->sample_point;
      #(period_ns / 4.0);
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 25) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void phase(string name);
    $display("[cycle %0d] %s: %s", cycle, test_name, name);
  endfunction

  // PHY jobs: idle cycles, a PPDU, or valid words outside a PPDU
  class PhyJob;
    int          idle;
    int          after_stream;
    Ppdu         ppdu;
    logic [63:0] loose[$];
    bit          loose_end[$];
    logic [7:0]  user;
  endclass

  class StreamExpect;
    longint  end_cycle;
    int      ppdu;
    window_t windows[$];
  endclass

  typedef struct {
    longint      stamp;
    logic [63:0] data;
    logic [7:0]  user;
    word_mark_t  mark;
    int          ppdu;
  } expected_word_t;

  PhyJob          phy_jobs[$];
  PhyJob          job;
  int             job_position;
  bit             noisy_idle = 1'b1;
  expected_word_t expected_words[$];
  StreamExpect    streams[$];
  StreamExpect    stream_now;
  int             stream_word;
  window_t        window_now;
  Ppdu            sent[$];

  // Reset schedule, set by the sequence and applied at drive points
  longint core_assert_at = -1;
  longint core_release_at = -1;
  longint axi_assert_at = -1;
  longint axi_release_at = -1;
  longint core_release_cycle = 0;
  longint axi_release_cycle = 0;
  bit     init_pending = 1'b1;
  bit     after_core_reset = 1'b1;
  longint silent_words = 0;
  logic [63:0] driven_data[16];
  logic [7:0]  driven_user[16];
  bit     judging = 1'b0;

  // Figures
  int     mpdu_latency = -1;
  int     bitmap_latency_max = -1;
  longint streams_checked = 0;
  longint mpdu_words_seen = 0;

  // Bench copies of the AXI-side registers
  logic [31:0] shadow_irq_enable = '0;
  logic [31:0] shadow_age_tick = '0;
  logic [31:0] shadow_age_limit = '0;
  logic [31:0] shadow_ta_lo = '0;
  logic [31:0] shadow_ta_hi = '0;
  logic [31:0] shadow_window = '0;
  logic [31:0] shadow_read_state = '0;
  longint      irq_enable_written = 0;

  // AXI master state
  bit     axi_backpressure = 1'b0;
  int     outstanding_writes = 0;
  int     outstanding_reads = 0;
  bit     previous_bvalid = 1'b0;
  bit     previous_bready = 1'b0;
  logic [1:0]  previous_bresp;
  bit     previous_rvalid = 1'b0;
  bit     previous_rready = 1'b0;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;
  int     reset_after_write = -1;
  bit     reset_after_write_core = 1'b0;
  bit     reset_after_write_axi = 1'b0;

  //--------------------------------------------------------------------------
  // Drivers
  //--------------------------------------------------------------------------

  function automatic void core_reset_asserted();
    model.reset_core();
    expected_words.delete();
    streams.delete();
    stream_now = null;
    job = null;
    phy_jobs.delete();
    init_pending = 1'b1;
    after_core_reset = 1'b1;
  endfunction

  function automatic void axi_reset_asserted();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    outstanding_writes = 0;
    outstanding_reads = 0;
    previous_bvalid = 1'b0;
    previous_rvalid = 1'b0;
    shadow_irq_enable = '0;
    shadow_age_tick = '0;
    shadow_age_limit = '0;
    shadow_ta_lo = '0;
    shadow_ta_hi = '0;
    shadow_window = '0;
    shadow_read_state = '0;
    irq_enable_written = cycle;
  endfunction

  function automatic void drive_idle();
    phy_valid = 1'b0;
    phy_ppdu_start = 1'b0;
    phy_ppdu_end = 1'b0;
    if (noisy_idle) begin
      phy_data = {rng.next(), rng.next()};
      phy_ppdu_start = rng.chance(20);
      phy_ppdu_end = rng.chance(20);
    end
  endfunction

  function automatic void drive_phy();
    int entry;
    Ppdu p;
    StreamExpect expect_stream;
    expected_word_t word;

    drive_idle();
    if (!rst_n)
      return;
    if (job == null && phy_jobs.size() > 0) begin
      job = phy_jobs.pop_front();
      job_position = 0;
    end
    if (job == null)
      return;

    // idle cycles
    if (job.ppdu == null && job.loose.size() == 0) begin
      if (job.after_stream >= 0) begin
        if (!model.previous_stream || cycle > model.previous_stream_last + job.after_stream)
          job = null;
        return;
      end
      job_position++;
      if (job_position >= job.idle)
        job = null;
      return;
    end

    // words outside a PPDU
    if (job.ppdu == null) begin
      phy_valid = 1'b1;
      phy_data = job.loose[job_position];
      phy_user = job.user;
      phy_ppdu_start = 1'b0;
      phy_ppdu_end = job.loose_end[job_position];

      // words after a core reset give nothing until a start or end word
      if (after_core_reset && !phy_ppdu_end)
        silent_words++;
      else
        expected_words.push_back('{stamp: cycle, data: phy_data, user: phy_user, mark: '0, ppdu: -1});
      if (phy_ppdu_end)
        after_core_reset = 1'b0;
      job_position++;
      if (job_position >= job.loose.size())
        job = null;
      return;
    end

    // PPDU words and gaps
    p = job.ppdu;
    entry = p.schedule[job_position];
    job_position++;
    phy_user = p.user;
    if (entry >= 0) begin
      phy_valid = 1'b1;
      phy_data = p.word(entry);
      phy_ppdu_start = entry == 0;
      phy_ppdu_end = entry == p.words() - 1 && !p.no_end;
      if (entry == 0) begin
        if (init_pending && cycle - core_release_cycle > 250)
          fail("bench: a PPDU starts while the end of the initialization sweep is uncertain");
        model.process_ppdu(p, cycle, init_pending);
        after_core_reset = 1'b0;
      end
      if (!p.ignored)
        expected_words.push_back('{stamp: cycle, data: phy_data, user: phy_user, mark: p.marks[entry], ppdu: p.index});
      if (entry == p.words() - 1 && !p.no_end) begin
        model.close_ppdu(p, cycle);
        if (!p.ignored && !p.late && p.stream.size() > 0) begin
          expect_stream = new();
          expect_stream.end_cycle = cycle;
          expect_stream.ppdu = p.index;
          expect_stream.windows = p.stream;
          streams.push_back(expect_stream);
        end
      end
    end
    if (job_position >= p.schedule.size())
      job = null;
  endfunction

  always @(drive_point)
    drive_point_actions();

  function automatic void drive_point_actions();
    if (cycle == core_assert_at) begin
      rst_n = 1'b0;
      core_reset_asserted();
    end
    if (cycle == core_release_at) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
    end
    if (cycle == axi_assert_at) begin
      axi_rst_n = 1'b0;
      axi_reset_asserted();
    end
    if (cycle == axi_release_at) begin
      axi_rst_n = 1'b1;
      axi_release_cycle = cycle;
    end
    drive_phy();
    driven_data[cycle % 16] = phy_data;
    driven_user[cycle % 16] = phy_user;
  endfunction

  //--------------------------------------------------------------------------
  // Monitors
  //--------------------------------------------------------------------------

  function automatic void check_mpdu();
    expected_word_t word;
    int latency;
    if (!judging)
      return;
    if ($isunknown(mpdu_valid)) begin
      fail("mpdu_valid is unknown");
      return;
    end

    // data and user follow the PHY in every cycle, away from a core reset
    if (rst_n && cycle - core_release_cycle > MPDU_LATENCY + 4 && cycle - core_assert_at > MPDU_LATENCY &&
        (mpdu_data !== driven_data[(cycle - MPDU_LATENCY) % 16] || mpdu_user !== driven_user[(cycle - MPDU_LATENCY) % 16]))
      fail($sformatf("mpdu_data %h user %h, expected the PHY's %h user %h of %0d cycles before", mpdu_data, mpdu_user,
                     driven_data[(cycle - MPDU_LATENCY) % 16], driven_user[(cycle - MPDU_LATENCY) % 16], MPDU_LATENCY));
    if (!mpdu_valid && {mpdu_be, mpdu_first, mpdu_last, mpdu_fcs_ok} !== '0)
      fail($sformatf("MPDU link marks be %b first %b last %b fcs_ok %b on an invalid word", mpdu_be, mpdu_first,
                     mpdu_last, mpdu_fcs_ok));
    if (mpdu_valid) begin
      if (!rst_n)
        fail("mpdu_valid high during core reset");
      if (expected_words.size() == 0) begin
        fail($sformatf("unexpected MPDU link word %h", mpdu_data));
        return;
      end
      word = expected_words.pop_front();
      latency = int'(cycle - word.stamp);
      mpdu_words_seen++;
      if (mpdu_latency < 0)
        mpdu_latency = latency;
      if (latency != MPDU_LATENCY || latency != mpdu_latency)
        fail($sformatf("MPDU link latency %0d cycles, expected a constant %0d", latency, MPDU_LATENCY));
      if (mpdu_data !== word.data || mpdu_user !== word.user)
        fail($sformatf("MPDU word data %h user %h, expected %h user %h (PPDU %0d)",
                       mpdu_data, mpdu_user, word.data, word.user, word.ppdu));
      if (mpdu_be !== word.mark.be || mpdu_first !== word.mark.first || mpdu_last !== word.mark.last ||
          mpdu_fcs_ok !== word.mark.fcs_ok)
        fail($sformatf("MPDU word %h (PPDU %0d): be %b first %b last %b fcs_ok %b, expected be %b first %b last %b fcs_ok %b",
                       mpdu_data, word.ppdu, mpdu_be, mpdu_first, mpdu_last, mpdu_fcs_ok,
                       word.mark.be, word.mark.first, word.mark.last, word.mark.fcs_ok));
    end
    while (expected_words.size() > 0 && cycle - expected_words[0].stamp >= MPDU_LATENCY) begin
      word = expected_words.pop_front();
      fail($sformatf("MPDU link word %h of PPDU %0d missing after %0d cycles", word.data, word.ppdu, MPDU_LATENCY));
    end
  endfunction

  function automatic void check_bitmap();
    int position;
    int found;
    if (!judging)
      return;
    if ($isunknown(bmp_valid)) begin
      fail("bmp_valid is unknown");
      return;
    end
    if (stream_now == null && streams.size() > 0 && !bmp_valid) begin
      if (cycle - streams[0].end_cycle >= BITMAP_LATENCY) begin
        fail($sformatf("bitmap stream of PPDU %0d not started %0d cycles after its end word",
                       streams[0].ppdu, BITMAP_LATENCY));
        void'(streams.pop_front());
      end
    end
    if (!bmp_valid) begin
      if (stream_now != null) begin
        fail($sformatf("gap in the bitmap stream of PPDU %0d after %0d words", stream_now.ppdu, stream_word));
        stream_now = null;
      end
      return;
    end
    if (!rst_n)
      fail("bmp_valid high during core reset");
    if (stream_now == null) begin
      if (streams.size() == 0) begin
        fail($sformatf("unexpected bitmap word, agreement %0d", bmp_agreement));
        return;
      end
      stream_now = streams.pop_front();
      stream_word = 0;
      if (cycle - stream_now.end_cycle > bitmap_latency_max)
        bitmap_latency_max = int'(cycle - stream_now.end_cycle);
      if (cycle - stream_now.end_cycle != BITMAP_LATENCY)
        fail($sformatf("bitmap stream of PPDU %0d starts %0d cycles after its end word, expected %0d",
                       stream_now.ppdu, cycle - stream_now.end_cycle, BITMAP_LATENCY));
    end
    position = stream_word % 4;
    if (position == 0) begin
      found = -1;
      foreach (stream_now.windows[i])
        if (stream_now.windows[i].agreement == int'(bmp_agreement))
          found = i;
      if (found < 0) begin
        fail($sformatf("bitmap stream of PPDU %0d sends agreement %0d, not expected or already sent",
                       stream_now.ppdu, bmp_agreement));
        window_now = '{agreement: int'(bmp_agreement), ssn: bmp_ssn, bits: '0};
      end else begin
        window_now = stream_now.windows[found];
        stream_now.windows.delete(found);
      end
    end
    if (bmp_first !== (position == 0) || bmp_last !== (position == 3))
      fail($sformatf("bitmap word %0d of agreement %0d: first %b last %b", position, bmp_agreement, bmp_first, bmp_last));
    if (int'(bmp_agreement) != window_now.agreement || bmp_ssn !== window_now.ssn)
      fail($sformatf("bitmap word %0d: agreement %0d ssn %0d, expected agreement %0d ssn %0d",
                     position, bmp_agreement, bmp_ssn, window_now.agreement, window_now.ssn));
    else if (bmp_data !== window_now.bits[64 * position +: 64])
      fail($sformatf("bitmap word %0d of agreement %0d: %h, expected %h", position, bmp_agreement,
                     bmp_data, window_now.bits[64 * position +: 64]));
    stream_word++;
    if (position == 3 && stream_now.windows.size() == 0) begin
      stream_now = null;
      streams_checked++;
    end
  endfunction

  function automatic void check_axi_protocol();
    if (!judging)
      return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq})) begin
      fail("an AXI ready, valid or irq output is unknown");
      return;
    end
    if (irq && shadow_irq_enable[1:0] == 2'b00 && cycle - irq_enable_written > 4)
      fail("irq high while IRQ_ENABLE is 0");
    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid high during AXI reset");
      if (irq && cycle - axi_assert_at > 4)
        fail("irq high during AXI reset");
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      return;
    end

    // handshakes at the coming clk_axi edge
    if ((s_axi_awvalid && s_axi_awready && !s_axi_wvalid) || (s_axi_wvalid && s_axi_wready && !s_axi_awvalid))
      fail("write address and data accepted apart");
    if (s_axi_awvalid && s_axi_wvalid && (s_axi_awready != s_axi_wready))
      fail("awready and wready differ");

    // one write and one read at a time
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && outstanding_writes > int'(s_axi_bvalid && s_axi_bready))
      fail("write accepted before the response to the previous write was taken");
    if (s_axi_arvalid && s_axi_arready && outstanding_reads > int'(s_axi_rvalid && s_axi_rready))
      fail("read accepted before the data of the previous read was taken");
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready)
      outstanding_writes++;
    if (s_axi_arvalid && s_axi_arready)
      outstanding_reads++;

    // responses held until taken
    if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
      fail("write response dropped or changed before bready");
    if (previous_rvalid && !previous_rready &&
        (!s_axi_rvalid || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
      fail("read response dropped or changed before rready");
    if (s_axi_bvalid && outstanding_writes == 0)
      fail("write response without a write");
    if (s_axi_rvalid && outstanding_reads == 0)
      fail("read response without a read");
    if (s_axi_bvalid && s_axi_bready)
      outstanding_writes--;
    if (s_axi_rvalid && s_axi_rready)
      outstanding_reads--;
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  endfunction

  always @(sample_point) begin
    check_mpdu();
    check_bitmap();
    if (axi_edge_next)
      check_axi_protocol();
  end

  int ppdu_count = 0;

  // Timed steps live in a class so that each stays one coroutine instead of being inlined
  class Sequencer;

    //--------------------------------------------------------------------------
    // AXI master
    //--------------------------------------------------------------------------

    task wait_cycles(int count);
      repeat (count) @(drive_point);
    endtask

    task wait_until(longint target);
      while (cycle < target)
        @(drive_point);
    endtask

    task axi_wait_drive();
      do @(drive_point); while (!axi_edge_next);
    endtask

    task axi_wait_sample();
      do @(sample_point); while (!axi_edge_next);
    endtask

    function void arm_reset_after_write();
      if (reset_after_write < 0)
        return;
      if (reset_after_write_core) begin
        core_assert_at = cycle + 1 + reset_after_write;
        core_release_at = core_assert_at + 8;
      end
      if (reset_after_write_axi) begin
        axi_assert_at = cycle + 1 + reset_after_write;
        axi_release_at = axi_assert_at + 8;
      end
      reset_after_write = -1;
    endfunction

    // A negative lead presents the write data first
    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit done, input int lead = 0,
                             input bit immediate = 0);
      int step;
      done = 1'b0;
      response = 2'bxx;
      step = 0;
      forever begin
        if (!immediate || step > 0)
          axi_wait_drive();
        if (!axi_rst_n)
          return;
        s_axi_bready = 1'b0;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awprot = 3'(rng.next());
        s_axi_awvalid = lead <= 0 || step >= lead;
        s_axi_wvalid = lead >= 0 || step >= -lead;
        axi_wait_sample();
        if (!axi_rst_n)
          return;
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready)
          break;
        step++;
        if (step > 2000) begin
          fail($sformatf("AXI write to %h never accepted", address));
          return;
        end
      end
      write_accept_cycle = cycle;
      arm_reset_after_write();
      step = 0;
      forever begin
        axi_wait_drive();
        if (!axi_rst_n)
          return;
        // Move address, data and strobes away once taken, so that a response built from a later sample shows
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = ~address;
        s_axi_wdata = ~data;
        s_axi_wstrb = ~strobe;
        s_axi_bready = !axi_backpressure || rng.chance(40);
        axi_wait_sample();
        if (!axi_rst_n)
          return;
        if (s_axi_bvalid && s_axi_bready)
          break;
        step++;
        if (step > 2000) begin
          fail($sformatf("AXI write to %h never answered", address));
          return;
        end
      end
      response = s_axi_bresp;
      done = 1'b1;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit done, input bit immediate = 0, output int ready_wait);
      int step;
      done = 1'b0;
      data = 'x;
      response = 2'bxx;
      step = 0;
      forever begin
        if (!immediate || step > 0)
          axi_wait_drive();
        if (!axi_rst_n)
          return;
        s_axi_rready = 1'b0;
        s_axi_araddr = address;
        s_axi_arprot = 3'(rng.next());
        s_axi_arvalid = 1'b1;
        axi_wait_sample();
        if (!axi_rst_n)
          return;
        if (s_axi_arready)
          break;
        step++;
        if (step > 2000) begin
          fail($sformatf("AXI read of %h never accepted", address));
          return;
        end
      end
      ready_wait = step;
      read_accept_cycle = cycle;
      step = 0;
      forever begin
        axi_wait_drive();
        if (!axi_rst_n)
          return;
        // Move the address away once taken, so that read data sampled after the handshake shows
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~address;
        s_axi_rready = !axi_backpressure || rng.chance(40);
        axi_wait_sample();
        if (!axi_rst_n)
          return;
        if (s_axi_rvalid && s_axi_rready)
          break;
        step++;
        if (step > 2000) begin
          fail($sformatf("AXI read of %h never answered", address));
          return;
        end
      end
      data = s_axi_rdata;
      response = s_axi_rresp;
      done = 1'b1;
    endtask

    //--------------------------------------------------------------------------
    // Register access
    //--------------------------------------------------------------------------

    function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
      logic [31:0] value;
      value = old;
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          value[8*i +: 8] = data[8*i +: 8];
      return value & mask;
    endfunction

    function void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      case (address)
        REG_IRQ_ENABLE: begin
          shadow_irq_enable = merge(shadow_irq_enable, data, strobe, 32'h3);
          irq_enable_written = cycle;
        end
        REG_AGE_TICK:   shadow_age_tick = merge(shadow_age_tick, data, strobe, 32'hF_FFFF);
        REG_AGE_LIMIT:  shadow_age_limit = merge(shadow_age_limit, data, strobe, 32'hFF);
        REG_CMD_TA_LO:  shadow_ta_lo = merge(shadow_ta_lo, data, strobe, 32'hFFFF_FFFF);
        REG_CMD_TA_HI:  shadow_ta_hi = merge(shadow_ta_hi, data, strobe, 32'hF_FFFF);
        REG_CMD_WINDOW: shadow_window = merge(shadow_window, data, strobe, 32'h00FF_0FFF);
        default: ;
      endcase
    endfunction

    task reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input logic [1:0] expect_response = RESP_OKAY, input int lead = 0);
      logic [1:0] response;
      bit done;
      axi_write(address, data, strobe, response, done, lead);
      if (!done)
        return;
      if (response !== expect_response)
        fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expect_response));
      if (response === RESP_OKAY)
        shadow_write(address, data, strobe);
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] expect_response = RESP_OKAY);
      logic [1:0] response;
      bit done;
      int ready_wait;
      axi_read(address, data, response, done, 0, ready_wait);
      if (done && response !== expect_response)
        fail($sformatf("read of %h answered %b, expected %b", address, response, expect_response));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    endtask

    function logic [31:0] expected_register(logic [11:0] address);
      case (address)
        REG_ID:         return ID_VALUE;
        REG_CONFIG:     return 32'(entries);
        REG_IRQ_ENABLE: return shadow_irq_enable;
        REG_AGE_TICK:   return shadow_age_tick;
        REG_AGE_LIMIT:  return shadow_age_limit;
        REG_CMD_TA_LO:  return shadow_ta_lo;
        REG_CMD_TA_HI:  return shadow_ta_hi;
        REG_CMD_WINDOW: return shadow_window;
        REG_READ_STATE: return shadow_read_state;
        default:        return '0;
      endcase
    endfunction

    task check_counters(string where);
      logic [31:0] data;
      logic [11:0] address[6];
      int unsigned value[6];
      string names[6];
      wait_quiet(4);
      address = '{REG_MPDU_OK, REG_FCS_ERRORS, REG_DELIM_ERRORS, REG_UPDATE_DROPS, REG_LATE_PPDUS, REG_STREAM_OVERFLOW};
      value = '{model.mpdu_ok, model.fcs_errors, model.delim_errors, model.update_drops, model.late_ppdus,
                model.stream_overflow};
      names = '{"MPDU_OK", "FCS_ERRORS", "DELIM_ERRORS", "UPDATE_DROPS", "LATE_PPDUS", "STREAM_OVERFLOW"};
      for (int i = 0; i < 6; i++) begin
        reg_read(address[i], data);
        if (data !== {16'h0, value[i][15:0]})
          fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], data, value[i][15:0]));
      end
    endtask

    task wait_init_done(longint released, int limit = 300);
      logic [31:0] data;
      forever begin
        reg_read(REG_STATUS, data);
        if (data[0] === 1'b1)
          break;
        if (cycle - released > limit + 40) begin
          fail($sformatf("STATUS.INIT_DONE not set %0d cycles after rst_n rose", cycle - released));
          break;
        end
      end
      if (cycle - released > limit + 16 && data[0] === 1'b1)
        fail($sformatf("STATUS.INIT_DONE seen only %0d cycles after rst_n rose", cycle - released));
      init_pending = 1'b0;
    endtask

    //--------------------------------------------------------------------------
    // Agreement commands
    //--------------------------------------------------------------------------

    typedef struct {
      logic [47:0] ta;
      logic [3:0]  tid;
      logic [11:0] sn;
      int          size;
      int          id;
    } peer_t;

    peer_t peers[$];

    int    command_result;
    int    command_id;
    logic [31:0] command_status;

    task post_command(input int op, input logic [47:0] ta, input logic [3:0] tid,
                                input logic [11:0] ssn = 0, input logic [7:0] size_m1 = 63);
      reg_write(REG_CMD_TA_LO, ta[31:0]);
      reg_write(REG_CMD_TA_HI, {12'h0, tid, ta[47:32]});
      reg_write(REG_CMD_WINDOW, {8'h0, size_m1, 4'h0, ssn});
      reg_write(REG_CMD, 32'(op));
    endtask

    task wait_command(input int limit = 2000);
      longint started;
      started = cycle;
      forever begin
        reg_read(REG_CMD_STATUS, command_status);
        if (command_status[0] === 1'b0)
          break;
        if (cycle - started > limit) begin
          fail("CMD_STATUS.BUSY never clears");
          break;
        end
      end
      command_result = int'(command_status[6:4]);
      command_id = int'(command_status[24:16]);
    endtask

    // Run a command while the block is quiet and compare it with the model
    task run_command(input int op, input logic [47:0] ta, input logic [3:0] tid,
                               input logic [11:0] ssn = 0, input logic [7:0] size_m1 = 63);
      int result;
      int id;
      post_command(op, ta, tid, ssn, size_m1);
      wait_command();
      model.command(op, ta, tid, ssn, size_m1, cycle, result, id);
      check_command_status(op, result, id);
    endtask

    task check_command_status(int op, int result, int id);
      if (command_status !== {7'h0, 9'(id), 9'h0, 3'(result), 4'h0})
        fail($sformatf("command %0d: CMD_STATUS %h, expected result %0d agreement %0d", op, command_status, result, id));
      if (op == OP_READ && result == RESULT_OK)
        shadow_read_state = model.read_state(id);
      if (op == OP_READ)
        reg_expect(REG_READ_STATE, shadow_read_state);
    endtask

    task add_peer(input logic [47:0] ta, input logic [3:0] tid, input logic [11:0] ssn, input int size);
      peer_t peer;
      run_command(OP_ADD, ta, tid, ssn, 8'(size - 1));
      if (command_result != RESULT_OK)
        return;
      peer = '{ta: ta, tid: tid, sn: ssn, size: size, id: command_id};
      peers.push_back(peer);
    endtask

    // Agreements in distinct sets, or all in one set when a set is given
    task add_peers(input int count, input int size = 64, input int set = -1);
      logic [47:0] ta;
      logic [3:0] tid;
      int tries;
      for (int i = 0; i < count; i++) begin
        tries = 0;
        do begin
          ta = rng.address();
          ta[0] = 1'b0;
          tid = 4'(rng.range(0, 7));
          if (set >= 0)
            ta = ta_for_set(ta, tid, set);
          tries++;
        end while (set < 0 && tries < 50 &&
                   (model.valid[set_index(ta, tid)] || model.valid[256 + set_index(ta, tid)]));
        add_peer(ta, tid, 12'(rng.range(0, 4095)), size);
      end
    endtask

    //--------------------------------------------------------------------------
    // Traffic
    //--------------------------------------------------------------------------

    function void put_frame(Psdu psdu, int peer, int length = 30, int kind = FRAME_QOS_DATA,
                                      bit fcs_bad = 0, int fault = DELIM_GOOD, int sn_step = 1);
      FrameSpec spec;
      spec = new();
      spec.kind = kind;
      spec.ta = peers[peer].ta;
      spec.tid = peers[peer].tid;
      spec.sn = peers[peer].sn;
      spec.length = length;
      spec.fcs_bad = fcs_bad;
      peers[peer].sn = 12'(peers[peer].sn + sn_step);
      psdu.add_frame(spec, fault, rng);
    endfunction

    function void put_stranger(Psdu psdu, int length = 60, int kind = FRAME_QOS_DATA, bit fcs_bad = 0,
                                         int fault = DELIM_GOOD);
      FrameSpec spec;
      spec = new();
      spec.kind = kind;
      spec.ta = rng.address();
      spec.tid = 4'(rng.next());
      spec.sn = 12'(rng.next());
      spec.length = length;
      spec.fcs_bad = fcs_bad;
      if (kind == FRAME_QOS_DATA)
        spec.frame_control1 = 8'(rng.range(0, 2));
      psdu.add_frame(spec, fault, rng);
    endfunction

    function Ppdu make_ppdu(Psdu psdu, logic [7:0] user, int gap_percent);
      Ppdu p;
      psdu.finish(rng);
      p = new();
      p.bytes = psdu.bytes;
      p.user = user;
      p.index = ppdu_count++;
      p.plan(rng, gap_percent);
      sent.push_back(p);
      return p;
    endfunction

    function void queue_idle(int cycles);
      PhyJob idle;
      if (cycles <= 0)
        return;
      idle = new();
      idle.idle = cycles;
      idle.after_stream = -1;
      phy_jobs.push_back(idle);
    endfunction

    function void queue_after_stream(int margin);
      PhyJob idle;
      idle = new();
      idle.after_stream = margin;
      phy_jobs.push_back(idle);
    endfunction

    function Ppdu queue_ppdu(Psdu psdu, logic [7:0] user = 8'h00, int gap_percent = 0);
      PhyJob next;
      next = new();
      next.after_stream = -1;
      next.ppdu = make_ppdu(psdu, user, gap_percent);
      phy_jobs.push_back(next);
      return next.ppdu;
    endfunction

    function void queue_loose(int words, logic [7:0] user, int end_percent = 0);
      PhyJob next;
      if (words <= 0)
        return;
      next = new();
      next.after_stream = -1;
      next.user = user;
      for (int i = 0; i < words; i++) begin
        next.loose.push_back({rng.next(), rng.next()});
        next.loose_end.push_back(rng.chance(end_percent));
      end
      phy_jobs.push_back(next);
    endfunction

    // Send a PPDU once the previous stream has ended
    function Ppdu send(Psdu psdu, logic [7:0] user = 8'h00, int gap_percent = 0, int margin = 2);
      queue_after_stream(margin);
      return queue_ppdu(psdu, user, gap_percent);
    endfunction

    task wait_phy_idle();
      while (job != null || phy_jobs.size() > 0)
        @(drive_point);
    endtask

    task wait_quiet(int settle = 12);
      longint started;
      started = cycle;
      wait_phy_idle();
      while (expected_words.size() > 0 || streams.size() > 0 || stream_now != null) begin
        @(drive_point);
        if (cycle - started > 200000) begin
          fail("traffic never drains");
          break;
        end
      end
      wait_cycles(settle);
    endtask

    // A random A-MPDU from one station
    function Psdu random_psdu(int peer_first, int peer_count, int frames, int min_length, int max_length,
                                        int error_percent);
      Psdu psdu;
      int peer;
      int choice;
      psdu = new();
      for (int i = 0; i < frames; i++) begin
        // Wrap at the end of the list, because a write to peers[peers.size()] would append a peer with no agreement
        peer = (peer_first + rng.range(0, peer_count - 1)) % peers.size();
        choice = rng.range(0, 99);
        if (choice < error_percent)
          put_frame(psdu, peer, rng.range(min_length, max_length), FRAME_QOS_DATA, 1);
        else if (choice < error_percent + 2)
          put_frame(psdu, peer, rng.range(min_length, max_length), FRAME_QOS_DATA, 0, DELIM_BAD_CRC);
        else if (choice < error_percent + 4)
          put_stranger(psdu, rng.range(min_length, max_length), rng.range(0, 4));
        else if (choice < error_percent + 8)
          put_frame(psdu, peer, rng.range(min_length, max_length), FRAME_QOS_DATA, 0, DELIM_GOOD, -rng.range(1, 40));
        else
          put_frame(psdu, peer, rng.range(min_length, max_length), FRAME_QOS_DATA, 0, DELIM_GOOD, rng.range(1, 3));
        if (rng.chance(5))
          psdu.add_delimiter(0, DELIM_GOOD, rng);
      end
      return psdu;
    endfunction

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    // Assert at the next drive point and hold for the minimum length
    task pulse_reset(bit core, bit axi, int length = 8, int delay = 1);
      longint at;
      at = cycle + delay;
      if (core) begin
        core_assert_at = at;
        core_release_at = at + length;
      end
      if (axi) begin
        axi_assert_at = at;
        axi_release_at = at + length;
      end
      wait_until(at + length);
    endtask

    // Reads issued in the first cycle after a release, with the ready wait checked
    task first_access_after(longint released, bit axi_side);
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int ready_wait;
      wait_until(released);
      wait (axi_rst_n === 1'b1 && rst_n === 1'b1);
      axi_read(REG_ID, data, response, done, 1, ready_wait);
      if (!done)
        fail("first AXI read after a reset not completed");
      else if (data !== ID_VALUE || response !== RESP_OKAY)
        fail($sformatf("first AXI read after a reset gives %h, response %b", data, response));
      if (axi_side && ready_wait > 4)
        fail($sformatf("first AXI access after the AXI reset waited %0d clk_axi cycles for ready", ready_wait));
    endtask

    // Words of a PPDU cut by the reset, then a PPDU that starts during the sweep and outlasts it
    function void queue_ppdu_during_init();
      Psdu psdu;
      psdu = new();
      for (int i = 0; i < 24; i++)
        put_stranger(psdu, rng.range(40, 200));
      queue_loose(rng.range(0, 6), 8'hA4);
      queue_idle(2);
      void'(queue_ppdu(psdu, 8'hA5));
    endfunction

    `include "rxba_tb_tests.svh"

    task power_on();
      logic [31:0] data;
      // Judge outputs once the synchronous clears have also seen three clk_axi edges
      wait_until(9);
      judging = 1'b1;
      core_release_at = 10;
      axi_release_at = 10;
      wait_until(10);
      wait_init_done(10);
      reg_expect(REG_ID, ID_VALUE);
      reg_read(REG_CONFIG, data);
      entries = int'(data[3:0]);
      if (data[31:4] !== '0 || entries < 2 || entries > 8) begin
        fail($sformatf("CONFIG reads %h, expected 2 to 8 cache entries", data));
        entries = 4;
      end
      phase($sformatf("out of reset, %0d cache entries", entries));
    endtask

  endclass

  Sequencer sequencer;

  //--------------------------------------------------------------------------
  // Start, dispatch and watchdog
  //--------------------------------------------------------------------------


  function automatic bit self_test();
    byte_queue_t check;
    string text;
    bit ok;
    ok = 1;

    // Delimiter CRC examples of the interface, delimiter section
    ok &= delimiter_crc(8'h00, 8'h00) == 8'h14;
    ok &= delimiter_crc(8'hE0, 8'h01) == 8'h53;
    ok &= delimiter_crc(8'hC0, 8'h5D) == 8'h1C;

    // CRC-32 check value for "123456789" (Williams, A Painless Guide to CRC Error Detection Algorithms, 17)
    text = "123456789";
    for (int i = 0; i < text.len(); i++)
      check.push_back(text[i]);
    ok &= ~crc32_register(check, 0, check.size()) == 32'hCBF4_3926;
    return ok;
  endfunction

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    model = new();
    $display("[cycle 0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (!self_test())
      fail("reference model CRC self-test");
    sequencer = new();
    sequencer.power_on();
    case (test_name)
      "workload":    sequencer.test_workload();
      "framing":     sequencer.test_framing();
      "updates":     sequencer.test_updates();
      "cache":       sequencer.test_cache();
      "late":        sequencer.test_late();
      "commands":    sequencer.test_commands();
      "aging":       sequencer.test_aging();
      "reset_core":  sequencer.test_reset_core();
      "reset_axi":   sequencer.test_reset_axi();
      "reset_cross": sequencer.test_reset_cross();
      "registers":   sequencer.test_registers();
      "random":      sequencer.test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    sequencer.wait_quiet();
    if (mpdu_words_seen == 0)
      fail("no MPDU link word was checked");
    phase($sformatf("done: %0d MPDU link words, %0d bitmaps streams, %0d PPDUs", mpdu_words_seen,
                    streams_checked, ppdu_count));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= 400000);
    fail("watchdog: the test did not finish within 400000 cycles");
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
