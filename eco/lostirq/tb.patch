diff -ruN a/tb/rxba_model_pkg.sv b/tb/rxba_model_pkg.sv
--- a/tb/rxba_model_pkg.sv
+++ b/tb/rxba_model_pkg.sv
@@ -50,6 +50,16 @@
   localparam int STREAM_LIMIT   = 16;
   localparam int TIMEOUT_DEPTH  = 4;
 
+  // Lost events at the ports, in clk cycles. An event's cycle ends at the clk edge at which its counter advances or
+  // its report is lost, and LOST takes it at the next clk_axi edge after that one. clk_axi rises at the edges that
+  // end even cycles.
+  localparam int LATE_START_DELAY    = 2;  // PPDU start word to its late start
+  localparam int LATE_DECISION_DELAY = 7;  // end word to the decision on PPDUs started in its settle cycles
+  localparam int OVERFLOW_DELAY      = 6;  // last word of an overflowing minimum MPDU, last in its PPDU, to its commit
+  localparam int REPORT_DELAY        = 2;  // sweep's read of a set, as the aging run counts it, to its reports
+  localparam int POP_DELAY           = 3;  // TIMEOUT_POP write to the pop
+  localparam int IRQ_DELAY           = 2;  // LOST to irq
+
   // Frame kinds for the generator
   localparam int FRAME_QOS_DATA       = 0;
   localparam int FRAME_QOS_DATA_4ADDR = 1;
diff -ruN a/tb/rxba_tb.sv b/tb/rxba_tb.sv
--- a/tb/rxba_tb.sv
+++ b/tb/rxba_tb.sv
@@ -189,6 +189,15 @@
   logic [7:0]  driven_user[16];
   bit     judging = 1'b0;
 
+  // irq as sampled, for the lost-event checks
+  typedef struct {
+    longint stamp;
+    logic   value;
+  } irq_change_t;
+
+  irq_change_t irq_changes[$];
+  logic        irq_sampled = 1'b0;
+
   // Figures
   int     mpdu_latency = -1;
   int     bitmap_latency_max = -1;
@@ -502,7 +511,7 @@
       fail("an AXI ready, valid or irq output is unknown");
       return;
     end
-    if (irq && shadow_irq_enable[1:0] == 2'b00 && cycle - irq_enable_written > 4)
+    if (irq && shadow_irq_enable[2:0] == 3'b000 && cycle - irq_enable_written > 4)
       fail("irq high while IRQ_ENABLE is 0");
     if (!axi_rst_n) begin
       if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
@@ -553,11 +562,20 @@
     previous_rresp = s_axi_rresp;
   endfunction
 
+  // Record each change of irq with the cycle that first samples it
+  function automatic void record_irq();
+    if (irq !== irq_sampled) begin
+      irq_changes.push_back('{stamp: cycle, value: irq});
+      irq_sampled = irq;
+    end
+  endfunction
+
   always @(sample_point) begin
     check_mpdu();
     check_bitmap();
     if (axi_edge_next)
       check_axi_protocol();
+    record_irq();
   end
 
   int ppdu_count = 0;
@@ -730,7 +748,7 @@
     function void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
       case (address)
         REG_IRQ_ENABLE: begin
-          shadow_irq_enable = merge(shadow_irq_enable, data, strobe, 32'h3);
+          shadow_irq_enable = merge(shadow_irq_enable, data, strobe, 32'h7);
           irq_enable_written = cycle;
         end
         REG_AGE_TICK:   shadow_age_tick = merge(shadow_age_tick, data, strobe, 32'hF_FFFF);
@@ -1146,6 +1164,8 @@
 
   initial begin
     longint limit;
+    string  tests[$];
+    int     first;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     rng = new(longint'(seed));
@@ -1155,21 +1175,35 @@
       fail("reference model CRC self-test");
     sequencer = new();
     sequencer.power_on();
-    case (test_name)
-      "workload":    sequencer.test_workload();
-      "framing":     sequencer.test_framing();
-      "updates":     sequencer.test_updates();
-      "cache":       sequencer.test_cache();
-      "late":        sequencer.test_late();
-      "commands":    sequencer.test_commands();
-      "aging":       sequencer.test_aging();
-      "reset_core":  sequencer.test_reset_core();
-      "reset_axi":   sequencer.test_reset_axi();
-      "reset_cross": sequencer.test_reset_cross();
-      "registers":   sequencer.test_registers();
-      "random":      sequencer.test_random();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Run the tests of a comma-separated list one after another
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      phase("start");
+      case (test_name)
+        "workload":    sequencer.test_workload();
+        "framing":     sequencer.test_framing();
+        "updates":     sequencer.test_updates();
+        "cache":       sequencer.test_cache();
+        "late":        sequencer.test_late();
+        "commands":    sequencer.test_commands();
+        "aging":       sequencer.test_aging();
+        "reset_core":  sequencer.test_reset_core();
+        "reset_axi":   sequencer.test_reset_axi();
+        "reset_cross": sequencer.test_reset_cross();
+        "registers":   sequencer.test_registers();
+        "random":      sequencer.test_random();
+        "lost":        sequencer.test_lost();
+        default:       fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     sequencer.wait_quiet();
     if (mpdu_words_seen == 0)
       fail("no MPDU link word was checked");
diff -ruN a/tb/rxba_tb_tests.svh b/tb/rxba_tb_tests.svh
--- a/tb/rxba_tb_tests.svh
+++ b/tb/rxba_tb_tests.svh
@@ -687,12 +687,12 @@
       reg_write(REG_CMD, OP_NONE);
       wait_cycles(20);
       reg_expect(REG_CMD_STATUS, 32'h0, 32'h1);
-      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
+      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h5);
       reg_write(REG_CMD_TA_LO, ta_b[31:0]);
       reg_write(REG_CMD, OP_ADD, 4'b1110);
       wait_cycles(20);
       reg_expect(REG_CMD_STATUS, 32'h0, 32'h1);
-      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
+      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h5);
       run_command(OP_READ, ta_b, tid);
 
       phase("R10: adds of 80 random agreements, with full sets");
@@ -817,14 +817,14 @@
       if (irq !== 1'b0)
         fail("irq high with CMD_DONE clear");
       run_command(OP_READ, peers[3].ta, peers[3].tid);
-      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
+      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h5);
       wait_cycles(6);
       if (irq !== 1'b1)
         fail("irq low with CMD_DONE set and enabled");
       reg_write(REG_IRQ_STATUS, 32'h1, 4'b1110);
-      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
+      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h5);
       reg_write(REG_IRQ_STATUS, 32'h1);
-      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
+      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h5);
       wait_cycles(6);
       if (irq !== 1'b0)
         fail("irq high after CMD_DONE was cleared");
@@ -1223,7 +1223,7 @@
       reg_expect(REG_TIMEOUT, 32'h0, 32'h8000_0000);
       keep_busy(busy, cycle + 3 * tick);
       reg_expect(REG_TIMEOUT, 32'hC000_0000, 32'hC000_0000);
-      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
+      reg_expect(REG_IRQ_STATUS, 32'h6, 32'h6);
       reg_expect(REG_STATUS, 32'h4, 32'h4);
       if (irq !== 1'b1)
         fail("irq low with timeout reports pending and enabled");
@@ -1824,12 +1824,18 @@
       wait_cycles(8);
       if (irq !== 1'b0)
         fail("irq high with only TIMEOUT enabled");
+      reg_write(REG_IRQ_ENABLE, 32'h4);
+      wait_cycles(8);
+      if (irq !== 1'b0)
+        fail("irq high with only LOST enabled");
       reg_write(REG_IRQ_ENABLE, 32'h1);
       wait_cycles(8);
       if (irq !== 1'b1)
         fail("irq low with CMD_DONE set and enabled");
       reg_write(REG_IRQ_STATUS, 32'h2);
       reg_expect(REG_IRQ_STATUS, 32'h1);
+      reg_write(REG_IRQ_STATUS, 32'h4);
+      reg_expect(REG_IRQ_STATUS, 32'h1);
       reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
       reg_expect(REG_IRQ_STATUS, 32'h1);
       reg_write(REG_IRQ_STATUS, 32'h1, 4'b0001);
@@ -1890,6 +1896,705 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // lost: the lost-event interrupt
+    //--------------------------------------------------------------------------
+
+    int lost_first;
+    int lost_latency[2][2];
+
+    // clk_axi edge at which LOST takes an event of the given cycle
+    function longint lost_edge(longint event_cycle);
+      return event_cycle % 2 == 1 ? event_cycle + 1 : event_cycle + 2;
+    endfunction
+
+    // Cycle whose sample point first sees irq rise for an event, with LOST clear and enabled before it
+    function longint irq_rise(longint event_cycle);
+      return lost_edge(event_cycle) + IRQ_DELAY + 1;
+    endfunction
+
+    // Earliest cycle from a start such that a delay later comes an event of the given phase. In phase 0 the event's
+    // cycle starts at a clk_axi edge, so its number is odd.
+    function longint with_phase(longint earliest, int delay, int event_phase);
+      return (earliest + delay) % 2 == (event_phase == 0 ? 1 : 0) ? earliest : earliest + 1;
+    endfunction
+
+    // Cycle in which the last byte of an MPDU of a PPDU sent without gaps is sampled
+    function longint mpdu_end_cycle(Ppdu p, int index);
+      return p.start_cycle + (p.mpdus[index].first_byte + p.mpdus[index].length - 1) / 8;
+    endfunction
+
+    // Second clk_axi edge after axi_rst_n rises at a drive point, at which the synchronizer releases
+    function longint axi_release_edge(longint released);
+      return (released % 2 == 0 ? released : released + 1) + 2;
+    endfunction
+
+    // Present a write so that the slave takes it at the given clk_axi edge, with the slave idle
+    task reg_write_at(input logic [11:0] address, input logic [31:0] data, input longint accept);
+      logic [1:0] response;
+      bit done;
+      if (accept % 2 != 0 || cycle > accept - 3) begin
+        fail($sformatf("bench: write to %h cannot be taken at cycle %0d", address, accept));
+        return;
+      end
+      wait_until(accept - 2);
+      axi_write(address, data, 4'hF, response, done, 0, 1);
+      if (!done || response !== RESP_OKAY || write_accept_cycle != accept)
+        fail($sformatf("bench: write to %h taken at cycle %0d, planned %0d", address, write_accept_cycle, accept));
+      else
+        shadow_write(address, data, 4'hF);
+    endtask
+
+    // Present a read so that the slave takes it, and samples the register, at the given clk_axi edge
+    task reg_read_at(input logic [11:0] address, output logic [31:0] data, input longint accept);
+      logic [1:0] response;
+      bit done;
+      int ready_wait;
+      data = 'x;
+      if (accept % 2 != 0 || cycle > accept - 3) begin
+        fail($sformatf("bench: read of %h cannot be taken at cycle %0d", address, accept));
+        return;
+      end
+      wait_until(accept - 2);
+      axi_read(address, data, response, done, 1, ready_wait);
+      if (!done || response !== RESP_OKAY || read_accept_cycle != accept)
+        fail($sformatf("bench: read of %h taken at cycle %0d, planned %0d", address, read_accept_cycle, accept));
+    endtask
+
+    // Queue a PPDU whose first word is sampled in the given cycle, once the PHY jobs before it are done
+    task queue_ppdu_at(input Psdu psdu, input longint start, output Ppdu p);
+      wait_phy_idle();
+      @(sample_point);
+      if (cycle >= start)
+        fail($sformatf("bench: PPDU cannot start in cycle %0d", start));
+      queue_idle(int'(start - cycle - 1));
+      p = queue_ppdu(psdu, 8'hB0);
+    endtask
+
+    // Queue a PPDU to start in the given cycle after the last queued one, which starts in another given cycle
+    function Ppdu queue_ppdu_after(Psdu psdu, longint start, Ppdu previous, longint previous_start);
+      queue_idle(int'(start - previous_start - previous.words()));
+      return queue_ppdu(psdu, 8'hB0);
+    endfunction
+
+    // Send a PPDU to start in a cycle of the given parity, once the last stream has ended
+    task send_with_parity(input Psdu psdu, input int parity, output Ppdu p, output longint start);
+      wait_quiet(2);
+      start = cycle + 4;
+      if (start % 2 != parity)
+        start++;
+      queue_ppdu_at(psdu, start, p);
+    endtask
+
+    // A PPDU of one word of padding, which holds no MPDU
+    function Psdu padding_word();
+      Psdu psdu;
+      psdu = new();
+      psdu.finish(rng);
+      return psdu;
+    endfunction
+
+    // A PPDU of minimum MPDUs of the test's first agreements, sent once the last stream has ended
+    task send_agreements(int count, output Ppdu p);
+      int order[$];
+      for (int i = 0; i < count; i++)
+        order.push_back(lost_first + i);
+      p = send(minimum_frames(order), 8'hB1, 0, 2);
+      while (p.end_cycle == 0)
+        @(drive_point);
+    endtask
+
+    // Clear LOST and CMD_DONE, set the enables and start a fresh record of irq
+    task lost_idle(logic [2:0] enable);
+      reg_write(REG_IRQ_STATUS, 32'h5);
+      reg_write(REG_IRQ_ENABLE, 32'(enable));
+      wait_cycles(6);
+      if (irq !== 1'b0)
+        fail($sformatf("irq high with IRQ_STATUS clear, IRQ_ENABLE %b", enable));
+      irq_changes.delete();
+    endtask
+
+    // irq must have risen once, exactly as an event of the given cycle makes it, or not at all
+    function void expect_irq_rise(string what, longint event_cycle, bit enabled);
+      if (!enabled) begin
+        if (irq_changes.size() != 0)
+          fail($sformatf("%s: irq changed in cycle %0d with LOST disabled", what, irq_changes[0].stamp));
+      end else if (irq_changes.size() == 0) begin
+        fail($sformatf("%s: irq never rose, event in cycle %0d", what, event_cycle));
+      end else if (irq_changes[0].value !== 1'b1 || irq_changes[0].stamp != irq_rise(event_cycle)) begin
+        fail($sformatf("%s: irq became %b in cycle %0d, expected to rise in cycle %0d for the event of cycle %0d",
+                       what, irq_changes[0].value, irq_changes[0].stamp, irq_rise(event_cycle), event_cycle));
+      end else if (irq_changes.size() > 1) begin
+        fail($sformatf("%s: irq changed again in cycle %0d", what, irq_changes[1].stamp));
+      end
+    endfunction
+
+    // Read LOST set, clear it, and see irq fall one clk_axi cycle after the clear when enabled. Writes without bit 2
+    // or without strobe 0 leave it set.
+    task clear_lost(string what, bit enabled, logic [31:0] others = 0);
+      reg_expect(REG_IRQ_STATUS, others | 32'h4);
+      irq_changes.delete();
+      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFB);
+      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
+      reg_expect(REG_IRQ_STATUS, (others & 32'h2) | 32'h4);
+      if (irq_changes.size() != 0)
+        fail($sformatf("%s: irq changed in cycle %0d by a write that does not clear LOST", what, irq_changes[0].stamp));
+      reg_write(REG_IRQ_STATUS, 32'h4);
+      wait_cycles(6);
+      if (enabled && (irq_changes.size() != 1 || irq_changes[0].value !== 1'b0 ||
+                      irq_changes[0].stamp != write_accept_cycle + IRQ_DELAY + 1))
+        fail($sformatf("%s: irq does not fall one clk_axi cycle after LOST is cleared in cycle %0d", what,
+                       write_accept_cycle));
+      reg_expect(REG_IRQ_STATUS, others & 32'h2);
+    endtask
+
+    // Delete every agreement and empty the timeout queue
+    task lost_clean_state();
+      logic [31:0] data;
+      reg_write(REG_AGE_TICK, 0);
+      for (int agreement = 0; agreement < 512; agreement++)
+        if (model.valid[agreement])
+          run_command(OP_DELETE, model.ta[agreement], model.tid[agreement]);
+      peers.delete();
+      for (int n = 0; n < 6; n++) begin
+        reg_read(REG_TIMEOUT, data);
+        if (data[31:30] == 2'b00)
+          break;
+        reg_write(REG_TIMEOUT_POP, 32'h1);
+      end
+      reg_expect(REG_TIMEOUT, 0);
+    endtask
+
+    // A late PPDU during a stream, in each phase, with LOST enabled or not. A read at the planned edge of LOST
+    // must still see it clear, and a read one clk_axi edge later must see it set.
+    task lost_late_alone(int event_phase, bit enabled, bit read_early);
+      Ppdu first;
+      Ppdu late;
+      longint start;
+      longint event_cycle;
+      longint read_edge;
+      logic [31:0] data;
+      int counted;
+      string what;
+
+      what = $sformatf("late PPDU, phase %0d, LOST %s", event_phase, enabled ? "enabled" : "disabled");
+      lost_idle(enabled ? 3'b100 : 3'b011);
+      counted = model.late_ppdus;
+      send_agreements(2, first);
+      start = with_phase(first.end_cycle + 10, LATE_START_DELAY, event_phase);
+      queue_ppdu_at(padding_word(), start, late);
+      event_cycle = start + LATE_START_DELAY;
+      read_edge = lost_edge(event_cycle) + (read_early ? 0 : 2);
+      reg_read_at(REG_IRQ_STATUS, data, read_edge);
+      if (data !== (read_early ? 32'h0 : 32'h4))
+        fail($sformatf("%s: IRQ_STATUS read at edge %0d gives %h, event in cycle %0d", what, read_edge, data,
+                       event_cycle));
+      wait_quiet(4);
+      if (!late.late || late.start_cycle != start || model.late_ppdus != counted + 1)
+        fail($sformatf("bench: %s not a single late PPDU in cycle %0d", what, start));
+      expect_irq_rise(what, event_cycle, enabled);
+
+      // latencies from the start of the event's cycle, at clk edge event_cycle - 1
+      if (!read_early && data === 32'h4)
+        lost_latency[event_phase][0] = int'(read_edge - 2 - (event_cycle - 1));
+      if (enabled && irq_changes.size() > 0)
+        lost_latency[event_phase][1] = int'(irq_changes[0].stamp - 1 - (event_cycle - 1));
+      clear_lost(what, enabled);
+    endtask
+
+    // A PPDU of minimum MPDUs of the first 17 agreements, the last of which overflows the stream, with the overflow
+    // in a cycle of the given phase
+    task send_overflow(input int event_phase, output Ppdu p, output longint event_cycle);
+      int order[$];
+      Psdu psdu;
+      longint start;
+      int last_word;
+      for (int i = 0; i <= STREAM_LIMIT; i++)
+        order.push_back(lost_first + i);
+      psdu = minimum_frames(order);
+      psdu.finish(rng);
+      last_word = (psdu.bytes.size() - 1) / 8;
+      send_with_parity(psdu, (last_word + OVERFLOW_DELAY + (event_phase == 0 ? 1 : 0)) % 2, p, start);
+      while (!p.processed)
+        @(drive_point);
+      event_cycle = mpdu_end_cycle(p, STREAM_LIMIT) + OVERFLOW_DELAY;
+      if (event_cycle % 2 != (event_phase == 0 ? 1 : 0) || p.mpdus.size() != STREAM_LIMIT + 1)
+        fail("bench: the overflowing MPDU is not the last word of its PPDU");
+    endtask
+
+    // One update beyond the 16 streamed agreements, its MPDU last in the PPDU
+    task lost_overflow_alone(int event_phase, bit enabled);
+      Ppdu p;
+      longint event_cycle;
+      int counted;
+      string what;
+
+      what = $sformatf("stream overflow, phase %0d, LOST %s", event_phase, enabled ? "enabled" : "disabled");
+      lost_idle(enabled ? 3'b100 : 3'b011);
+      counted = model.stream_overflow;
+      send_overflow(event_phase, p, event_cycle);
+      wait_quiet(4);
+      if (model.stream_overflow != counted + 1)
+        fail($sformatf("bench: %s makes %0d overflows", what, model.stream_overflow - counted));
+      expect_irq_rise(what, event_cycle, enabled);
+      clear_lost(what, enabled);
+    endtask
+
+    // FCS errors, cut MPDUs and corrupt delimiters advance their counters and never set LOST
+    task lost_errors_alone();
+      Psdu psdu;
+      int fcs_before;
+      int delimiters_before;
+
+      phase("FCS and delimiter errors alone leave LOST clear");
+      lost_idle(3'b100);
+      fcs_before = model.fcs_errors;
+      delimiters_before = model.delim_errors;
+      for (int n = 0; n < 6; n++) begin
+        psdu = new();
+        put_frame(psdu, lost_first + n % 4, rng.range(30, 120), FRAME_QOS_DATA, 1);
+        put_frame(psdu, lost_first + (n + 1) % 4, rng.range(30, 120), FRAME_QOS_DATA, 0, rng.range(1, 3));
+        psdu.add_delimiter(rng.range(1, 40), rng.range(1, 3), rng);
+        put_frame(psdu, lost_first + (n + 2) % 4, rng.range(60, 200));
+        psdu.finish(rng);
+        if (n % 2 == 1)
+          cut_psdu(psdu, psdu.bytes.size() / 8 - 2);
+        void'(send(psdu, 8'hB2, n % 3 == 0 ? 20 : 0));
+      end
+      wait_quiet();
+      if (model.fcs_errors == fcs_before || model.delim_errors == delimiters_before)
+        fail("bench: the error traffic made no FCS or delimiter error");
+      check_counters("errors alone");
+      reg_expect(REG_IRQ_STATUS, 32'h0);
+      if (irq_changes.size() != 0)
+        fail($sformatf("irq changed in cycle %0d with FCS and delimiter errors only", irq_changes[0].stamp));
+    endtask
+
+    // Two PPDUs start while the stream of the PPDU before them is still undecided. Both are found late in the
+    // decision cycle, so LATE_PPDUS advances by two in one cycle.
+    task lost_late_two_at_once();
+      Psdu psdu;
+      Ppdu first;
+      Ppdu second;
+      Ppdu third;
+      longint start;
+      longint event_cycle;
+      int counted;
+      int words;
+
+      phase("LATE_PPDUS advancing by two in one cycle");
+      for (int event_phase = 0; event_phase < 2; event_phase++) begin
+        lost_idle(3'b100);
+        counted = model.late_ppdus;
+        psdu = new();
+        psdu.add_delimiter(0, DELIM_GOOD, rng);
+        put_frame(psdu, lost_first + event_phase, 30);
+        psdu.finish(rng);
+        words = psdu.bytes.size() / 8;
+        send_with_parity(psdu, (words - 1 + LATE_DECISION_DELAY + (event_phase == 0 ? 1 : 0)) % 2, first, start);
+        second = queue_ppdu_after(padding_word(), start + words, first, start);
+        third = queue_ppdu_after(padding_word(), start + words + 1, second, start + words);
+        wait_quiet(4);
+        event_cycle = first.end_cycle + LATE_DECISION_DELAY;
+        if (!second.late || !third.late || second.start_cycle != first.end_cycle + 1 ||
+            third.start_cycle != first.end_cycle + 2 || model.late_ppdus != counted + 2 ||
+            event_cycle % 2 != (event_phase == 0 ? 1 : 0))
+          fail("bench: the two PPDUs after the undecided one are not both late");
+        expect_irq_rise($sformatf("two late PPDUs decided together, phase %0d", event_phase), event_cycle, 1);
+        clear_lost("two late PPDUs decided together", 1);
+      end
+      check_counters("two late PPDUs at once");
+    endtask
+
+    // Late PPDUs in two consecutive cycles, and a late start in the cycle of a stream overflow
+    task lost_close_events();
+      Ppdu first;
+      Ppdu late;
+      Ppdu next;
+      longint start;
+      longint event_cycle;
+
+      phase("late PPDUs in consecutive cycles");
+      for (int event_phase = 0; event_phase < 2; event_phase++) begin
+        lost_idle(3'b100);
+        send_agreements(4, first);
+        start = with_phase(first.end_cycle + 10, LATE_START_DELAY, event_phase);
+        queue_ppdu_at(padding_word(), start, late);
+        next = queue_ppdu_after(padding_word(), start + 1, late, start);
+        wait_quiet(4);
+        event_cycle = start + LATE_START_DELAY;
+        if (!late.late || !next.late || late.start_cycle != start || next.start_cycle != start + 1)
+          fail("bench: the PPDUs in consecutive cycles are not both late");
+        expect_irq_rise("late PPDUs in consecutive cycles", event_cycle, 1);
+        clear_lost("late PPDUs in consecutive cycles", 1);
+      end
+      check_counters("consecutive late PPDUs");
+
+      // The overflowing update commits after the end word, in the settle cycles, where a start is already late
+      phase("a late PPDU starting in the cycle of a stream overflow");
+      for (int event_phase = 0; event_phase < 2; event_phase++) begin
+        lost_idle(3'b100);
+        send_overflow(event_phase, first, event_cycle);
+        start = event_cycle - LATE_START_DELAY;
+        late = queue_ppdu_after(padding_word(), start, first, first.start_cycle);
+        wait_quiet(4);
+        if (!late.late || late.start_cycle != start || start <= first.end_cycle)
+          fail("bench: the PPDU in the overflow cycle is not late");
+        expect_irq_rise("late PPDU and stream overflow in one cycle", event_cycle, 1);
+        clear_lost("late PPDU and stream overflow in one cycle", 1);
+      end
+      check_counters("late PPDU and overflow together");
+    endtask
+
+    // LOST is set by a first late PPDU, then cleared at the edge that takes the event of a second one, or one
+    // clk_axi edge before or after it. An event at the edge of the clear leaves LOST set.
+    task lost_clear_meets_event();
+      Ppdu first;
+      Ppdu late;
+      Ppdu second;
+      longint start;
+      longint event_cycle;
+      longint clear;
+      int event_phase;
+      int shift;
+      string what;
+
+      phase("an event at the clk_axi edge of a clear, and one edge apart");
+      for (int n = 0; n < 4; n++) begin
+        event_phase = n % 2;
+        shift = n < 2 ? 0 : (n == 2 ? -2 : 2);
+        what = $sformatf("clear %0d cycles from the edge of an event of phase %0d", shift, event_phase);
+        lost_idle(3'b100);
+        send_agreements(8, first);
+        queue_ppdu_at(padding_word(), first.end_cycle + 10, late);
+        start = with_phase(first.end_cycle + 24, LATE_START_DELAY, event_phase);
+        second = queue_ppdu_after(padding_word(), start, late, first.end_cycle + 10);
+        event_cycle = start + LATE_START_DELAY;
+        clear = lost_edge(event_cycle) + shift;
+        wait_until(first.end_cycle + 18);
+        irq_changes.delete();
+        reg_write_at(REG_IRQ_STATUS, 32'h4, clear);
+        wait_quiet(4);
+        if (!late.late || !second.late || second.start_cycle != start)
+          fail($sformatf("bench: %s: the PPDUs are not late", what));
+        case (shift)
+          0: begin
+            if (irq_changes.size() != 0)
+              fail($sformatf("%s: irq changed in cycle %0d", what, irq_changes[0].stamp));
+            reg_expect(REG_IRQ_STATUS, 32'h4);
+          end
+          -2: begin
+            if (irq_changes.size() != 2 || irq_changes[0].value !== 1'b0 || irq_changes[1].value !== 1'b1 ||
+                irq_changes[0].stamp != clear + IRQ_DELAY + 1 || irq_changes[1].stamp != irq_rise(event_cycle))
+              fail($sformatf("%s: irq does not fall at the clear and rise again at the event", what));
+            reg_expect(REG_IRQ_STATUS, 32'h4);
+          end
+          default: begin
+            if (irq_changes.size() != 1 || irq_changes[0].value !== 1'b0 ||
+                irq_changes[0].stamp != clear + IRQ_DELAY + 1)
+              fail($sformatf("%s: irq does not fall once at the clear", what));
+            reg_expect(REG_IRQ_STATUS, 32'h0);
+          end
+        endcase
+      end
+      check_counters("clears");
+    endtask
+
+    // Timeout reports with AGE_LIMIT 1 from agreements in chosen sets, in one sweep. Four reports fill the queue and
+    // the fifth is lost with LOST disabled. After a clear while OVERFLOW stays set, the sixth is lost with LOST
+    // enabled. The two reports of one set then meet a pop, which keeps the first of them and loses the second.
+    task lost_timeouts();
+      int sets[$];
+      int ids[$];
+      int cached[$];
+      int expected[$];
+      logic [47:0] ta;
+      logic [3:0] tid;
+      logic [31:0] data;
+      longint sweep;
+      longint report[$];
+
+      phase("lost timeout reports: alone, again after a clear while OVERFLOW stays set, in the cycle of a pop");
+      lost_clean_state();
+      reg_write(REG_AGE_LIMIT, 1);
+      sets = '{10, 12, 14, 16, 60, 150, 220, 220};
+      foreach (sets[i]) begin
+        tid = 4'(rng.range(0, 15));
+        ta = ta_for_set(rng.address(), tid, sets[i]);
+        run_command(OP_ADD, ta, tid, 12'(rng.next()), 8'd63);
+        if (command_result != RESULT_OK || command_id != (i == 7 ? 256 : 0) + sets[i])
+          fail($sformatf("bench: ADD in set %0d gives result %0d agreement %0d", sets[i], command_result, command_id));
+        ids.push_back(command_id);
+      end
+      lost_idle(3'b001);
+
+      // A pop takes the clk cycle after a clk_axi edge, so the pair's reports must come in an odd cycle
+      reg_write(REG_AGE_TICK, 1024);
+      sweep = write_accept_cycle + 1 + 1024;
+      foreach (sets[i])
+        report.push_back(sweep + sweep_reach(sets[i], cached) + REPORT_DELAY);
+      if (report[6] % 2 == 0 || report[6] != report[7])
+        fail("bench: the pair of reports cannot meet a pop");
+
+      // lost with LOST disabled
+      wait_until(report[4] + 12);
+      reg_expect(REG_TIMEOUT, {2'b11, 21'h0, 9'(ids[0])});
+      reg_expect(REG_IRQ_STATUS, 32'h6);
+      if (irq_changes.size() != 0)
+        fail("irq changed on a lost timeout report with LOST disabled");
+
+      // clear LOST while OVERFLOW stays set, then the next lost report sets it again
+      reg_write(REG_IRQ_STATUS, 32'h4);
+      reg_expect(REG_IRQ_STATUS, 32'h2);
+      reg_expect(REG_TIMEOUT, 32'hC000_0000, 32'hC000_0000);
+      reg_write(REG_IRQ_ENABLE, 32'h4);
+      wait_cycles(6);
+      irq_changes.delete();
+      if (cycle > report[5] - 8)
+        fail("bench: the second lost report comes before LOST is cleared");
+      wait_until(report[5] + 12);
+      expect_irq_rise("lost timeout report with OVERFLOW set", report[5], 1);
+      reg_expect(REG_IRQ_STATUS, 32'h6);
+      reg_expect(REG_TIMEOUT, 32'hC000_0000, 32'hC000_0000);
+
+      // clear again and pop in the cycle of the pair's reports
+      reg_write(REG_IRQ_STATUS, 32'h4);
+      wait_cycles(6);
+      irq_changes.delete();
+      reg_write_at(REG_TIMEOUT_POP, 32'h1, report[6] - POP_DELAY);
+      wait_until(report[6] + 12);
+      reg_write(REG_AGE_TICK, 0);
+      expect_irq_rise("timeout report lost in the cycle of a pop", report[6], 1);
+      reg_expect(REG_IRQ_STATUS, 32'h6);
+
+      // the pop took the oldest report and the first of the pair took its place
+      expected = '{ids[1], ids[2], ids[3], ids[6]};
+      foreach (expected[i]) begin
+        reg_read(REG_TIMEOUT, data);
+        if (data !== {1'b1, i == 0, 21'h0, 9'(expected[i])})
+          fail($sformatf("timeout queue entry %0d reads %h after the pop, expected agreement %0d%s", i, data,
+                         expected[i], i == 0 ? " with OVERFLOW" : ""));
+        reg_write(REG_TIMEOUT_POP, 32'h1);
+      end
+      reg_expect(REG_TIMEOUT, 0);
+      reg_write(REG_AGE_LIMIT, 0);
+      clear_lost("timeout reports", 1);
+      lost_clean_state();
+    endtask
+
+    // Read IRQ_STATUS in the first cycle after a reset ends
+    task first_status_read(input longint released, input bit axi_side, output logic [31:0] data,
+                           input int ready_limit = 4);
+      logic [1:0] response;
+      bit done;
+      int ready_wait;
+      wait_until(released);
+      wait (axi_rst_n === 1'b1 && rst_n === 1'b1);
+      axi_read(REG_IRQ_STATUS, data, response, done, 1, ready_wait);
+      if (!done || response !== RESP_OKAY)
+        fail("first read of IRQ_STATUS after a reset not completed with OKAY");
+      if (axi_side && ready_wait > ready_limit)
+        fail($sformatf("first read of IRQ_STATUS after the AXI reset waited %0d clk_axi cycles for ready",
+                       ready_wait));
+    endtask
+
+    // axi_rst_n alone, at its minimum length, asserted in each cycle from 12 before a late PPDU's event to 4 after
+    // it. LOST keeps the event only when its clk_axi edge comes after the edge at which the synchronizer releases.
+    task lost_axi_reset_sweep();
+      Ppdu first;
+      Ppdu late;
+      longint start;
+      longint event_cycle;
+      longint capture;
+      longint asserted;
+      longint release_edge;
+      logic [31:0] data;
+      int event_phase;
+      int offset;
+      int kept;
+
+      phase("axi_rst_n alone from 12 cycles before a late PPDU's event to 4 after it");
+      kept = 0;
+
+      // Loop once over both phases, because Verilator loses writes made in nested loops that wait
+      for (int n = 0; n < 34; n++) begin
+        event_phase = n / 17;
+        offset = n % 17 - 12;
+        lost_idle(3'b100);
+        send_agreements(4, first);
+        start = with_phase(first.end_cycle + 16, LATE_START_DELAY, event_phase);
+        queue_ppdu_at(padding_word(), start, late);
+        event_cycle = start + LATE_START_DELAY;
+        capture = lost_edge(event_cycle);
+        asserted = event_cycle + offset;
+        if (cycle >= asserted)
+          fail("bench: AXI reset cannot be asserted in time");
+        axi_assert_at = asserted;
+        axi_release_at = asserted + 8;
+        release_edge = axi_release_edge(axi_release_at);
+        first_status_read(axi_release_at, 1, data);
+        if (data !== ((capture > release_edge && capture < read_accept_cycle) ? 32'h4 : 32'h0))
+          fail($sformatf("AXI reset at %0d from the event: IRQ_STATUS %h in the first read after the release", offset,
+                         data));
+        wait_quiet(4);
+        if (!late.late || late.start_cycle != start)
+          fail("bench: the PPDU in the AXI reset sweep is not late");
+        reg_expect(REG_IRQ_ENABLE, 0);
+        reg_expect(REG_IRQ_STATUS, capture > release_edge ? 32'h4 : 32'h0);
+        if (capture > release_edge)
+          kept++;
+      end
+      phase($sformatf("axi_rst_n: %0d of 34 events kept, each after the release edge", kept));
+      check_counters("AXI resets");
+    endtask
+
+    // rst_n alone, asserted from 1 cycle before a late PPDU's event to 3 after it. An event in a cycle before the
+    // reset is made and reaches LOST, whose side is not reset. The counters are cleared without an event.
+    task lost_core_reset_sweep();
+      Ppdu first;
+      Ppdu late;
+      longint start;
+      longint event_cycle;
+      longint asserted;
+      logic [31:0] data;
+      bit made;
+      int event_phase;
+      int offset;
+
+      phase("rst_n alone from 1 cycle before a late PPDU's event to 3 after it");
+      for (int n = 0; n < 10; n++) begin
+        event_phase = n / 5;
+        offset = n % 5 - 1;
+        lost_idle(3'b100);
+        send_agreements(2, first);
+        if (model.mpdu_ok == 0)
+          fail("bench: counters are 0 before the core reset");
+        start = with_phase(first.end_cycle + 12, LATE_START_DELAY, event_phase);
+        queue_ppdu_at(padding_word(), start, late);
+        event_cycle = start + LATE_START_DELAY;
+        asserted = event_cycle + offset;
+        made = offset > 0;
+        core_assert_at = asserted;
+        core_release_at = asserted + 8;
+        first_status_read(core_release_at, 0, data);
+        if (data !== (made ? 32'h4 : 32'h0))
+          fail($sformatf("core reset at %0d from the event: IRQ_STATUS %h in the first read after the release",
+                         offset, data));
+        expect_irq_rise($sformatf("core reset at %0d from the event", offset), event_cycle, made);
+        wait_init_done(core_release_at);
+        check_counters("after the core reset");
+        restore_peers();
+        reg_expect(REG_IRQ_STATUS, made ? 32'h5 : 32'h1);
+      end
+    endtask
+
+    // Each reset alone and both together in mid-traffic, with LOST set in every other round and random enables and
+    // CMD_DONE
+    task lost_random_resets();
+      Ppdu first;
+      Ppdu late;
+      logic [31:0] status_before;
+      logic [31:0] data;
+      logic [2:0] enable;
+      bit core;
+      bit axi;
+      longint released;
+
+      phase("each reset alone and both together in mid-traffic, from a random state");
+      for (int round = 0; round < 9; round++) begin
+        core = round % 3 != 1;
+        axi = round % 3 != 0;
+        enable = 3'(rng.next());
+        lost_idle(enable);
+        if (round % 2 == 0) begin
+          send_agreements(2, first);
+          queue_ppdu_at(padding_word(), first.end_cycle + 12, late);
+        end
+        if (rng.chance(50))
+          run_command(OP_READ, peers[lost_first].ta, peers[lost_first].tid);
+        wait_quiet(4);
+        reg_read(REG_IRQ_STATUS, status_before);
+        random_traffic(2, peers.size(), 10, 300);
+        wait_cycles(rng.range(20, 300));
+        irq_changes.delete();
+        pulse_reset(core, axi, 8, 1);
+        released = cycle;
+        first_status_read(released, axi, data);
+        if (data !== (axi ? 32'h0 : status_before))
+          fail($sformatf("%s reset: IRQ_STATUS %h in the first read after the release, %h before",
+                         core && axi ? "both" : core ? "core" : "AXI", data, status_before));
+        if (!axi && irq_changes.size() != 0)
+          fail($sformatf("irq changed in cycle %0d across a core reset alone", irq_changes[0].stamp));
+        reg_expect(REG_IRQ_ENABLE, axi ? 32'h0 : 32'(enable));
+        if (core) begin
+          wait_init_done(released);
+          check_counters("after a reset");
+          restore_peers();
+        end
+        wait_quiet(4);
+      end
+    endtask
+
+    // In test mode the AXI reset reaches the register side without its synchronizer, so the first read after the
+    // release waits 1 clk_axi cycle for ready, as in normal operation, where a release through the synchronizer takes 3
+    task lost_test_mode_reset();
+      Ppdu first;
+      Ppdu late;
+      logic [31:0] data;
+
+      phase("axi_rst_n alone in test mode");
+      lost_idle(3'b100);
+      send_agreements(2, first);
+      queue_ppdu_at(padding_word(), first.end_cycle + 12, late);
+      wait_quiet(4);
+      reg_expect(REG_IRQ_STATUS, 32'h4);
+      test_mode = 1'b1;
+      pulse_reset(0, 1, 8, 1);
+      first_status_read(cycle, 1, data, 1);
+      if (data !== 32'h0)
+        fail($sformatf("IRQ_STATUS %h in the first read after an AXI reset in test mode", data));
+      reg_expect(REG_IRQ_ENABLE, 0);
+      test_mode = 1'b0;
+    endtask
+
+    task test_lost();
+      lost_clean_state();
+      lost_timeouts();
+
+      phase("agreements for streams");
+      lost_first = peers.size();
+      add_peers(STREAM_LIMIT + 2);
+      if (peers.size() != lost_first + STREAM_LIMIT + 2)
+        fail("bench: not every agreement of the lost test was added");
+
+      phase("a late PPDU alone, in each phase, with LOST enabled and disabled");
+      for (int n = 0; n < 8; n++)
+        lost_late_alone(n % 2, n / 2 % 2 == 0, n / 4 == 0);
+      for (int event_phase = 0; event_phase < 2; event_phase++)
+        phase($sformatf("phase %0d: LOST set %0d clk cycles after the start of the event's cycle, irq %0d",
+                        event_phase, lost_latency[event_phase][0], lost_latency[event_phase][1]));
+
+      phase("a stream overflow alone, in each phase, with LOST enabled and disabled");
+      for (int n = 0; n < 4; n++)
+        lost_overflow_alone(n % 2, n < 2);
+      check_counters("events alone");
+
+      lost_errors_alone();
+      lost_late_two_at_once();
+      lost_close_events();
+      lost_clear_meets_event();
+
+      // keep only the agreements that the streams need, since each core reset makes them all again
+      peers = peers[lost_first:lost_first + 3];
+      lost_first = 0;
+      lost_axi_reset_sweep();
+      lost_core_reset_sweep();
+      lost_random_resets();
+      lost_test_mode_reset();
+      reg_write(REG_IRQ_ENABLE, 0);
+      check_counters("lost");
+    endtask
+
+    //--------------------------------------------------------------------------
     // random: traffic, commands and resets mixed by seed
     //--------------------------------------------------------------------------
 
