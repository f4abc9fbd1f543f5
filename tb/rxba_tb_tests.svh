// RXBA testbench sequences

    //--------------------------------------------------------------------------
    // Shared steps
    //--------------------------------------------------------------------------

    // Find an agreement through a READ command without consulting the model
    task probe(input logic [47:0] ta, input logic [3:0] tid, output bit found, output int id);
      post_command(OP_READ, ta, tid);
      wait_command();
      found = command_result == RESULT_OK;
      id = command_id;
      if (found)
        reg_read(REG_READ_STATE, shadow_read_state);
    endtask

    // Age of an agreement through a READ command
    task read_age(input int peer, output int age);
      post_command(OP_READ, peers[peer].ta, peers[peer].tid);
      wait_command();
      reg_read(REG_READ_STATE, shadow_read_state);
      age = int'(shadow_read_state[27:20]);
      if (command_result != RESULT_OK || shadow_read_state[19:0] !== model.read_state(peers[peer].id)[19:0])
        fail($sformatf("READ of agreement %0d: result %0d state %h", peers[peer].id, command_result, shadow_read_state));
    endtask

    // READ while traffic runs: the state before or after any update in flight
    task check_read_in_traffic(int peer, Ppdu p);
      bit matched;
      logic [31:0] state;
      int id;
      id = peers[peer].id;
      post_command(OP_READ, peers[peer].ta, peers[peer].tid);
      wait_command();
      if (command_result != RESULT_OK || command_id != id) begin
        fail($sformatf("READ in traffic: result %0d agreement %0d, expected OK %0d", command_result, command_id, id));
        return;
      end
      reg_read(REG_READ_STATE, state);
      shadow_read_state = state;
      matched = state[11:0] == model.start[id];
      foreach (p.history_id[i])
        if (p.history_id[i] == id && p.history_start[i] == state[11:0])
          matched = 1;
      if (!matched || state[19:12] != 8'(peers[peer].size - 1) || state[31:20] != 0)
        fail($sformatf("READ in traffic of agreement %0d: state %h, start %0d not seen during the PPDU", id, state,
                       state[11:0]));
    endtask

    // Frames of several peers, minimum length, back to back
    function Psdu minimum_frames(int order[$], int kind = FRAME_QOS_DATA);
      Psdu psdu;
      psdu = new();
      foreach (order[i])
        put_frame(psdu, order[i], kind == FRAME_QOS_DATA_4ADDR ? 36 : 30, kind);
      return psdu;
    endfunction

    // Cut a PSDU at a word boundary
    function void cut_psdu(Psdu psdu, int words);
      psdu.cut_words(words);
    endfunction

    task random_traffic(int ppdus, int peer_count, int gap_percent, int max_length);
      Psdu psdu;
      for (int i = 0; i < ppdus; i++) begin
        psdu = random_psdu(rng.range(0, peer_count - 1), rng.range(1, 4), rng.range(1, 12), 30, max_length, 5);
        void'(send(psdu, 8'(rng.next()), gap_percent, rng.range(1, 30)));
      end
    endtask

    //--------------------------------------------------------------------------
    // workload: sustained traffic, figures and power activity
    //--------------------------------------------------------------------------

    task test_workload();
      Psdu psdu;
      Ppdu p;
      Ppdu densest;
      Ppdu workload_ppdus[$];
      int order[$];
      logic [47:0] ta;
      longint span;
      longint words_before;
      longint started;
      int station;
      int frames;
      int spacing;
      int last_word;
      int previous_last;
      int failures_before;
      real words_per_cycle;

      noisy_idle = 0;
      phase("agreements for 6 stations and one multi-TID station");
      for (int s = 0; s < 6; s++) begin
        ta = rng.address();
        ta[0] = 1'b0;
        add_peer(ta, 4'd0, 12'(rng.next()), 64);
        add_peer(ta, 4'd6, 12'(rng.next()), s < 3 ? 256 : 64);
      end
      ta = rng.address();
      ta[0] = 1'b0;
      for (int t = 1; t <= 6; t++)
        if (t != 6)
          add_peer(ta, 4'(t), 12'(rng.next()), 64);
      reg_write(REG_IRQ_ENABLE, 32'h1);

      phase("sustained traffic, one word per cycle");
      started = cycle;
      words_before = mpdu_words_seen;
      for (int n = 0; n < 9; n++) begin
        psdu = new();
        station = rng.range(0, 6);
        frames = rng.range(2, 7);
        for (int f = 0; f < frames; f++) begin
          int peer;
          int length;
          peer = station < 6 ? 2 * station + rng.range(0, 1) : 12 + rng.range(0, 4);
          length = rng.chance(40) ? rng.range(1400, 1600) : rng.chance(50) ? rng.range(60, 120) : rng.range(300, 800);
          if (rng.chance(3))
            put_frame(psdu, peer, length, FRAME_QOS_DATA, 1);
          else if (rng.chance(2))
            put_frame(psdu, peer, length, FRAME_QOS_DATA, 0, DELIM_BAD_CRC);
          else if (rng.chance(5))
            put_frame(psdu, peer, length, FRAME_QOS_DATA, 0, DELIM_GOOD, -rng.range(1, 8));
          else
            put_frame(psdu, peer, length, rng.chance(10) ? FRAME_QOS_DATA_4ADDR : FRAME_QOS_DATA);
        end
        if (n == 4) begin
          for (int peer = 12; peer < 17; peer++)
            put_frame(psdu, peer, 120);
        end
        p = send(psdu, 8'(station), 0, rng.range(8, 40));
        workload_ppdus.push_back(p);

        // poll and read back an agreement while the PPDU runs
        if (n % 3 == 1) begin
          while (!p.processed)
            @(drive_point);
          check_read_in_traffic(2 * station % 17, p);
        end
        if (n % 4 == 0)
          reg_expect(REG_STATUS, 32'h1, 32'h5);
      end

      phase("densest phase: back-to-back minimum MPDUs of one agreement");
      order.delete();
      for (int i = 0; i < 24; i++)
        order.push_back(0);
      densest = send(minimum_frames(order), 8'h00, 0, 8);
      workload_ppdus.push_back(densest);
      order.delete();
      for (int i = 0; i < 24; i++)
        order.push_back(i % 2 == 0 ? 1 : 3);
      workload_ppdus.push_back(send(minimum_frames(order), 8'h00, 0, 8));
      order.delete();
      for (int i = 0; i < 12; i++)
        order.push_back(5);
      workload_ppdus.push_back(send(minimum_frames(order, FRAME_QOS_DATA_4ADDR), 8'h02, 0, 8));
      failures_before = failures;
      wait_quiet();
      phase($sformatf("traffic ran %0.1f us", real'(cycle - started) * period_ns / 1000.0));

      // One word per cycle over every PPDU's span
      span = 0;
      foreach (workload_ppdus[i])
        span += workload_ppdus[i].end_cycle - workload_ppdus[i].start_cycle + 1;
      words_per_cycle = real'(mpdu_words_seen - words_before) / real'(span);

      // Smallest spacing in cycles between the last words of consecutive eligible MPDUs of one agreement
      // in the densest PPDU, every one of which reached the agreement's streamed window. Subframes of 36 bytes
      // alternate 4 and 5 words, so the mean in that PPDU is 4.5.
      spacing = 1000;
      previous_last = -1;
      foreach (densest.mpdus[i]) begin
        if (!densest.mpdus[i].updated)
          fail("workload: a minimum MPDU of the densest phase made no update");
        last_word = (densest.mpdus[i].first_byte + densest.mpdus[i].length - 1) / 8;
        if (previous_last >= 0 && last_word - previous_last < spacing)
          spacing = last_word - previous_last;
        previous_last = last_word;
      end
      if (failures != failures_before)
        fail("workload: the densest phase failed a check, so its update spacing is not reported");

      check_counters("workload");
      reg_expect(REG_UPDATE_DROPS, 0);
      $display("FIGURE words_per_cycle %0.3f", words_per_cycle);
      $display("FIGURE mpdu_latency_cycles %0d", mpdu_latency);
      $display("FIGURE bitmap_latency_cycles %0d", bitmap_latency_max);
      $display("FIGURE cycles_per_update %0.1f", real'(spacing));
    endtask

    //--------------------------------------------------------------------------
    // framing: delimiters, resynchronization, FCS, cuts, gaps
    //--------------------------------------------------------------------------

    task test_framing();
      Psdu psdu;
      Ppdu p;
      int fault;

      add_peers(3);

      phase("MPDU lengths 1 to 40 at both 4-byte positions");
      for (int length = 1; length <= 40; length += 4) begin
        psdu = new();
        for (int l = length; l < length + 4; l++) begin
          put_frame(psdu, 0, l);
          put_stranger(psdu, l, FRAME_RANDOM);
          put_stranger(psdu, l + 1, FRAME_QOS_DATA);
          if (rng.chance(50))
            psdu.add_delimiter(0, DELIM_GOOD, rng);
        end
        void'(send(psdu, 8'(length)));
      end
      psdu = new();
      put_stranger(psdu, 4, FRAME_QOS_NULL);
      void'(send(psdu, 8'h11));
      check_counters("lengths");

      phase("corrupt delimiters and resynchronization");
      for (int n = 0; n < 24; n++) begin
        psdu = new();
        if (n % 4 == 0)
          psdu.add_delimiter(rng.range(1, 200), rng.range(1, 3), rng);
        for (int f = 0; f < 6; f++) begin
          fault = rng.chance(40) ? rng.range(1, 3) : DELIM_GOOD;
          put_frame(psdu, rng.range(0, 2), rng.range(30, 160), FRAME_QOS_DATA, 0, fault);
          if (rng.chance(25))
            psdu.add_raw(rng.range(1, 40), rng);
          if (rng.chance(20))
            psdu.add_delimiter(rng.range(0, 50), rng.range(1, 3), rng);
        end
        void'(send(psdu, 8'(n), n % 3 == 0 ? 20 : 0));
      end
      check_counters("delimiters");

      phase("FCS errors on every frame kind");
      for (int n = 0; n < 8; n++) begin
        psdu = new();
        for (int kind = FRAME_QOS_DATA; kind <= FRAME_CONTROL; kind++) begin
          put_stranger(psdu, rng.range(20, 90), kind, 1);
          put_frame(psdu, n % 3, rng.range(30, 90), kind <= FRAME_QOS_DATA_4ADDR ? kind : FRAME_QOS_DATA, 1);
          put_frame(psdu, n % 3, rng.range(36, 90), FRAME_QOS_DATA_4ADDR);
        end
        void'(send(psdu, 8'h40));
      end
      check_counters("FCS");

      phase("MPDUs cut by the end of their PPDU, and a delimiter in its last bytes");
      for (int n = 0; n < 24; n++) begin
        psdu = new();
        put_frame(psdu, 0, rng.range(30, 60));
        if (n % 6 == 0) begin
          if (psdu.bytes.size() % 8 == 0)
            psdu.add_delimiter(0, DELIM_GOOD, rng);
          psdu.add_delimiter(rng.range(1, 30), DELIM_GOOD, rng);
          void'(send(psdu, 8'h51));
          continue;
        end
        put_frame(psdu, 1, rng.range(60, 300));
        psdu.finish(rng);
        cut_psdu(psdu, rng.range(2, psdu.bytes.size() / 8 - 1));
        void'(send(psdu, 8'h50, n % 2 == 0 ? 0 : 25));
      end
      check_counters("cuts");

      phase("gaps, single-word PPDUs and words outside PPDUs");
      for (int n = 0; n < 12; n++) begin
        psdu = new();
        if (n % 3 == 0) begin
          put_stranger(psdu, 4, FRAME_QOS_DATA);
        end else if (n % 3 == 1) begin
          psdu.add_delimiter(0, DELIM_GOOD, rng);
        end else begin
          for (int f = 0; f < 5; f++)
            put_frame(psdu, f % 3, rng.range(30, 200));
        end
        if (n % 4 == 3)
          psdu.finish(rng, 1);
        void'(send(psdu, 8'(n), 40));
        queue_loose(rng.range(1, 5), 8'hEE, 30);
      end
      check_counters("gaps");

      phase("longest MPDUs");
      psdu = new();
      put_frame(psdu, 0, 11454);
      put_stranger(psdu, 16383, FRAME_RANDOM);
      void'(send(psdu, 8'h77, 5));
      check_counters("long MPDUs");

      phase("a PPDU start without an end");
      psdu = new();
      put_stranger(psdu, 40, FRAME_DATA);
      put_stranger(psdu, 400, FRAME_DATA);
      psdu.finish(rng);
      cut_psdu(psdu, 12);
      wait_quiet();
      p = queue_ppdu(psdu, 8'h61);
      p.no_end = 1;
      psdu = new();
      put_frame(psdu, 1, 80);
      put_stranger(psdu, 50, FRAME_MANAGEMENT);
      void'(queue_ppdu(psdu, 8'h62));
      wait_quiet();

      // The start abandons an eligible MPDU whose update waits for its verdict. The next PPDU's first MPDU, at byte
      // 4 or 8, is looked up while that verdict is still on its way, and must be updated all the same.
      phase("a PPDU start that abandons an eligible MPDU");
      for (int words = 4; words <= 12; words++) begin
        for (int offset = 4; offset <= 8; offset += 4) begin
          psdu = new();
          put_frame(psdu, 0, 400);
          psdu.finish(rng);
          cut_psdu(psdu, words);
          p = queue_ppdu(psdu, 8'h63);
          p.no_end = 1;
          psdu = new();
          if (offset == 8)
            psdu.add_delimiter(0, DELIM_GOOD, rng);
          put_frame(psdu, words % 2, 30);
          put_frame(psdu, words % 2, 30);
          void'(queue_ppdu(psdu, 8'h64));
          wait_quiet();
        end
      end
      check_counters("restarts");
    endtask

    //--------------------------------------------------------------------------
    // updates: window rule, eligibility, back-to-back MPDUs
    //--------------------------------------------------------------------------

    task test_updates();
      Psdu psdu;
      int order[$];
      int sizes[$];
      int distance;
      int peer;
      int distances[$];

      sizes = '{1, 2, 3, 64, 128, 255, 256};
      phase("agreements of window sizes 1 to 256");
      foreach (sizes[i])
        add_peer(rng.address(), 4'(rng.range(0, 15)), 12'(4095 - i * 3), sizes[i]);
      add_peers(4, 64);

      phase("window rule at its boundaries");
      foreach (sizes[i]) begin
        distances = '{0, sizes[i] - 1, sizes[i], sizes[i] + 1, 2047, 2048, 4095, rng.range(0, 4095), 1, 0};
        for (int r = 0; r < 3; r++) begin
          psdu = new();
          foreach (distances[j]) begin
            distance = (r == 0) ? distances[j] : rng.range(0, r == 1 ? 2 * sizes[i] + 2 : 4095);
            peers[i].sn = 12'(model.start[peers[i].id] + 12'(distance));
            put_frame(psdu, i, rng.range(30, 80), FRAME_QOS_DATA, 0, DELIM_GOOD, 0);
          end
          void'(send(psdu, 8'(i)));
          wait_quiet(2);
        end
      end

      phase("back-to-back minimum MPDUs of one agreement");
      for (int i = 0; i < 4; i++) begin
        order.delete();
        peer = 3 + i;
        for (int n = 0; n < 32; n++)
          order.push_back(peer);
        void'(send(minimum_frames(order, i == 3 ? FRAME_QOS_DATA_4ADDR : FRAME_QOS_DATA), 8'h10));
      end

      // every MPDU moves the window
      psdu = new();
      for (int n = 0; n < 20; n++)
        put_frame(psdu, 3, 30, FRAME_QOS_DATA, 0, DELIM_GOOD, 64 + n);
      void'(send(psdu, 8'h11));

      // two and three agreements alternating
      order.delete();
      for (int n = 0; n < 30; n++)
        order.push_back(7 + n % 3);
      void'(send(minimum_frames(order), 8'h12));

      phase("frames that make no update");
      for (int n = 0; n < 6; n++) begin
        psdu = new();
        peer = 7 + n % 4;
        put_frame(psdu, peer, 29, FRAME_QOS_DATA);
        put_frame(psdu, peer, 35, FRAME_QOS_DATA_4ADDR);
        put_frame(psdu, peer, 60, FRAME_DATA);
        put_frame(psdu, peer, 60, FRAME_QOS_NULL);
        put_frame(psdu, peer, 60, FRAME_MANAGEMENT);
        put_frame(psdu, peer, 60, FRAME_CONTROL);
        put_frame(psdu, peer, 60, FRAME_QOS_DATA, 1);
        put_stranger(psdu, 60);
        peers.push_back('{ta: peers[peer].ta, tid: peers[peer].tid + 4'd1, sn: 0, size: 64, id: -1});
        put_frame(psdu, peers.size() - 1, 60);
        peers.pop_back();
        if (n % 2 == 1)
          put_frame(psdu, peer, 30);
        void'(send(psdu, 8'h20));
      end

      phase("one TA with several TIDs");
      for (int t = 0; t < 4; t++)
        add_peer(peers[0].ta, 4'(8 + t), 12'(rng.next()), 64);
      psdu = new();
      for (int n = 0; n < 16; n++)
        put_frame(psdu, peers.size() - 4 + n % 4, rng.range(30, 100), rng.chance(30) ? FRAME_QOS_DATA_4ADDR : FRAME_QOS_DATA);
      void'(send(psdu, 8'h30));

      phase("random traffic");
      random_traffic(20, peers.size(), 10, 400);
      wait_quiet();
      check_counters("updates");
    endtask

    //--------------------------------------------------------------------------
    // cache: more agreements than entries, eviction, victim reuse
    //--------------------------------------------------------------------------

    task test_cache();
      Psdu psdu;
      int order[$];
      int first_set;
      int partner;

      phase("agreements, two sharing the first one's set");
      add_peers(40);
      first_set = peers[0].id % 256;
      add_peers(1, 64, first_set);
      partner = peers.size() - 1;
      add_peers(1, 64, peers[1].id % 256);

      phase("PPDUs of 1 to 16 agreements");
      for (int n = 1; n <= 16; n++) begin
        order.delete();
        for (int i = 0; i < n; i++)
          order.push_back((i + 3 * n) % 40);
        for (int i = 0; i < n; i++)
          if (rng.chance(40))
            order.push_back(order[rng.range(0, n - 1)]);
        order.shuffle();
        void'(send(minimum_frames(order), 8'(n)));
      end

      phase("PPDUs of more than 16 agreements");
      for (int n = 17; n <= 24; n += 7) begin
        order.delete();
        for (int i = 0; i < n; i++)
          order.push_back(i);
        for (int i = 0; i < 6; i++)
          order.push_back(rng.range(0, n - 1));
        void'(send(minimum_frames(order), 8'(n)));
      end
      wait_quiet();
      check_counters("more than 16");

      phase($sformatf("R1: %0d agreements in order, then the first again", entries + 1));
      for (int r = 0; r < 3; r++) begin
        order.delete();
        for (int i = 0; i <= entries; i++)
          order.push_back(10 + i);
        if (r > 0)
          order.push_back(10);
        if (r == 2)
          order.push_back(11);
        void'(send(minimum_frames(order), 8'h21));
      end

      // The final A reads A's row in the cycle after E's miss wrote it back
      phase("C2: A to E, then A with its FCS passing and failing");
      for (int r = 0; r < 2; r++) begin
        psdu = new();
        for (int i = 0; i <= entries; i++)
          put_frame(psdu, 10 + i, 30);
        put_frame(psdu, 10, 30, FRAME_QOS_DATA, r == 1);
        void'(send(psdu, 8'h25));
      end

      phase("R2: the MPDU after a miss uses the victim, its set, or the victim's agreement");
      for (int r = 0; r < 4; r++) begin
        order.delete();
        order.push_back(0);
        for (int i = 1; i < entries; i++)
          order.push_back(20 + i);
        case (r)
          0: order.push_back(30);
          1: order.push_back(partner);
          2: order.push_back(30);
          default: order.push_back(partner);
        endcase
        order.push_back(r < 2 ? 0 : partner);
        order.push_back(r % 2 == 0 ? partner : 0);
        order.push_back(21);
        void'(send(minimum_frames(order), 8'h22));
      end

      phase("thrashing with back-to-back minimum MPDUs");
      order.delete();
      for (int i = 0; i < 48; i++)
        order.push_back(i % (entries + 2));
      void'(send(minimum_frames(order), 8'h23));
      order.delete();
      for (int i = 0; i < 40; i++)
        order.push_back(rng.range(0, 39));
      void'(send(minimum_frames(order), 8'h24));

      phase("random traffic over many agreements");
      random_traffic(16, 40, 5, 200);
      wait_quiet();
      check_counters("cache");
      reg_expect(REG_UPDATE_DROPS, 0);
    endtask

    //--------------------------------------------------------------------------
    // late: a PPDU that starts during the previous stream
    //--------------------------------------------------------------------------

    task test_late();
      Psdu first;
      Psdu second;
      Ppdu p1;
      Ppdu p2;
      int order[$];
      int count;
      int limit;

      add_peers(24);

      for (int pass = 0; pass < 2; pass++) begin
        count = pass == 0 ? 16 : 1;
        limit = BITMAP_LATENCY - 1 + 4 * count + 1;
        phase($sformatf("R6: second PPDU 1 to %0d cycles after a PPDU of %0d agreements", limit, count));
        for (int d = 1; d <= limit; d++) begin
          order.delete();
          for (int i = 0; i < count; i++)
            order.push_back((i + d) % 20);
          first = minimum_frames(order);
          second = new();
          for (int i = 0; i < 3; i++)
            put_frame(second, (d + i) % 20, 30, FRAME_QOS_DATA, 0, DELIM_GOOD, 2);
          put_frame(second, 20 + d % 4, 40);
          p1 = send(first, 8'h01);
          queue_idle(d - 1);
          p2 = queue_ppdu(second, 8'h02, d % 5 == 0 ? 20 : 0);
          wait_quiet(4);
          if (p2.start_cycle - p1.end_cycle != d || p2.late != (d < limit))
            fail($sformatf("bench: second PPDU at offset %0d, late %0d", p2.start_cycle - p1.end_cycle, p2.late));
        end
        check_counters("late");
      end

      phase("a PPDU right after a PPDU without a stream is not late");
      for (int d = 1; d <= 4; d++) begin
        first = new();
        put_stranger(first, 60);
        put_frame(first, 0, 200, FRAME_QOS_DATA, 1);
        second = new();
        put_frame(second, 0, 30);
        put_frame(second, 1, 30);
        void'(send(first, 8'h03));
        queue_idle(d - 1);
        p2 = queue_ppdu(second, 8'h04);
        wait_quiet(4);
        if (p2.late)
          fail("bench: PPDU after a PPDU without a stream taken as late");
      end

      // At d = 1 the second PPDU of five words ends in the cycle in which the first one is found to have no stream
      phase("a PPDU of one minimum MPDU 1 to 4 cycles after a PPDU without a stream");
      for (int d = 1; d <= 4; d++) begin
        first = new();
        put_frame(first, 2, 30, FRAME_QOS_DATA, 1);
        second = new();
        put_frame(second, 3, 30);
        p1 = send(first, 8'h03);
        queue_idle(d - 1);
        p2 = queue_ppdu(second, 8'h04);
        wait_quiet(4);
        if (p2.late || p2.words() != 5 || p2.start_cycle - p1.end_cycle != d)
          fail($sformatf("bench: %0d-word PPDU %0d cycles after a PPDU without a stream, late %0d", p2.words(),
                         p2.start_cycle - p1.end_cycle, p2.late));
      end

      phase("a late PPDU, then one during the same stream, then one after it");
      order.delete();
      for (int i = 0; i < 16; i++)
        order.push_back(i);
      void'(send(minimum_frames(order), 8'h05));
      second = new();
      put_frame(second, 0, 30);
      p1 = queue_ppdu(second, 8'h06);
      queue_idle(4);
      second = new();
      put_frame(second, 3, 30);
      p2 = queue_ppdu(second, 8'h06);
      queue_idle(BITMAP_LATENCY + 4 * STREAM_LIMIT);
      second = new();
      put_frame(second, 1, 30);
      put_frame(second, 2, 30);
      void'(queue_ppdu(second, 8'h07));
      wait_quiet(4);
      if (!p1.late || !p2.late)
        fail("bench: the PPDUs during the stream are not both late");

      // The MPDU starts at a word boundary, or at byte 4 with four addresses, so its TID is in the last word
      phase("C1: a PPDU of one short MPDU of an uncached agreement, its header ending in the last word");
      for (int r = 0; r < 6; r++) begin
        order.delete();
        for (int i = 0; i < entries + 1; i++)
          order.push_back(4 + i + r);
        void'(send(minimum_frames(order), 8'h08));
        first = new();
        if (r % 2 == 0) begin
          first.add_delimiter(0, DELIM_GOOD, rng);
          put_frame(first, 22 + r % 4 / 2, 30);
        end else begin
          put_frame(first, 22 + r % 4 / 2, 36, FRAME_QOS_DATA_4ADDR);
        end
        if (first.bytes.size() % 8 != 0)
          fail("bench: C1 PPDU does not end with its MPDU");
        void'(send(first, 8'h09, 0, 0));
      end

      phase("C3: two short MPDUs of one agreement, the PPDU ending one word after the second");
      for (int r = 0; r < 4; r++) begin
        first = new();
        put_frame(first, 5 + r, 30);
        put_frame(first, 5 + r, 30);
        first.add_delimiter(0, DELIM_GOOD, rng);
        first.add_delimiter(0, DELIM_GOOD, rng);
        void'(send(first, 8'h0A, 0, 0));
      end
      wait_quiet();
      check_counters("late");
    endtask

    //--------------------------------------------------------------------------
    // commands: ADD, DELETE, READ and their results
    //--------------------------------------------------------------------------

    task test_commands();
      Psdu psdu;
      Ppdu p;
      Ppdu p2;
      logic [47:0] ta_a;
      logic [47:0] ta_b;
      logic [47:0] ta_c;
      logic [3:0] tid;
      int set;
      int result;
      int id;
      longint stream_last;
      logic [31:0] data;

      phase("ADD, EXISTS, SET_FULL, READ, DELETE and NOT_FOUND in one set");
      tid = 4'd5;
      set = rng.range(0, 255);
      ta_a = ta_for_set(rng.address(), tid, set);
      ta_b = ta_for_set(rng.address(), tid, set);
      ta_c = ta_for_set(rng.address(), tid, set);
      run_command(OP_ADD, ta_a, tid, 12'd100, 8'd63);
      run_command(OP_ADD, ta_a, tid, 12'd200, 8'd31);
      run_command(OP_ADD, ta_b, tid, 12'd4000, 8'd255);
      run_command(OP_ADD, ta_c, tid, 12'd7, 8'd0);
      run_command(OP_READ, ta_a, tid);
      run_command(OP_READ, ta_b, tid);
      run_command(OP_READ, ta_c, tid);
      run_command(OP_DELETE, ta_a, tid);
      run_command(OP_DELETE, ta_a, tid);
      run_command(OP_READ, ta_b, tid);
      run_command(OP_ADD, ta_c, tid, 12'd7, 8'd0);
      run_command(OP_ADD, ta_a, tid, 12'd1, 8'd1);
      run_command(OP_READ, ta_c, tid);
      run_command(OP_ADD, ta_a, tid + 4'd1, 12'd1, 8'd1);
      run_command(OP_DELETE, ta_b, tid);
      run_command(OP_DELETE, ta_c, tid);
      run_command(OP_DELETE, ta_a, tid + 4'd1);
      run_command(OP_READ, ta_c, tid);

      phase("CMD without action, without strobe, and while busy");
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_write(REG_CMD, OP_NONE);
      wait_cycles(20);
      reg_expect(REG_CMD_STATUS, 32'h0, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
      reg_write(REG_CMD_TA_LO, ta_b[31:0]);
      reg_write(REG_CMD, OP_ADD, 4'b1110);
      wait_cycles(20);
      reg_expect(REG_CMD_STATUS, 32'h0, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
      run_command(OP_READ, ta_b, tid);

      phase("R10: adds of 80 random agreements, with full sets");
      add_peers(8);
      for (int i = 0; i < 80; i++) begin
        tid = 4'(rng.range(0, 15));
        ta_c = (i % 8 == 0) ? ta_for_set(rng.address(), tid, set) : rng.address();
        run_command(OP_ADD, ta_c, tid, 12'(rng.next()), 8'(rng.next()));
      end
      phase($sformatf("%0d agreements valid", model.count_valid()));

      phase("traffic, then DELETE of a cached agreement and a fresh ADD");
      psdu = new();
      for (int n = 0; n < 8; n++)
        put_frame(psdu, n % 4, 60);
      void'(send(psdu, 8'h01));
      wait_quiet();
      run_command(OP_DELETE, peers[0].ta, peers[0].tid);
      psdu = new();
      put_frame(psdu, 0, 60);
      put_frame(psdu, 1, 60);
      void'(send(psdu, 8'h02));
      wait_quiet();
      run_command(OP_ADD, peers[0].ta, peers[0].tid, 12'd50, 8'd15);
      peers[0].sn = 12'd52;
      peers[0].size = 16;
      run_command(OP_READ, peers[0].ta, peers[0].tid);
      psdu = new();
      put_frame(psdu, 0, 60);
      put_frame(psdu, 1, 60);
      void'(send(psdu, 8'h03));
      wait_quiet();

      phase("R4: DELETE posted in mid-PPDU waits for the stream");
      psdu = new();
      for (int n = 0; n < 30; n++)
        put_frame(psdu, n % 4, 200);
      p = send(psdu, 8'h04);
      while (!p.processed)
        @(drive_point);
      wait_cycles(40);
      post_command(OP_DELETE, peers[1].ta, peers[1].tid);
      reg_write(REG_CMD, OP_READ, 4'hF, RESP_SLVERR);
      reg_expect(REG_STATUS, 32'h3, 32'h3);
      forever begin
        reg_read(REG_CMD_STATUS, command_status);
        stream_last = p.end_cycle + BITMAP_LATENCY + 4 * p.stream.size() - 1;
        if (command_status[0] === 1'b0) begin
          if (p.end_cycle == 0 || cycle <= stream_last)
            fail("R4: a DELETE posted during a PPDU ended before the PPDU's stream");
          break;
        end
        if (p.end_cycle != 0 && cycle > stream_last + 400) begin
          fail("R4: DELETE never ends");
          break;
        end
      end
      model.command(OP_DELETE, peers[1].ta, peers[1].tid, 0, 0, cycle, result, id);
      wait_command();
      check_command_status(OP_DELETE, result, id);
      wait_quiet();

      phase("R4: ADD posted in mid-PPDU");
      psdu = new();
      for (int n = 0; n < 20; n++)
        put_frame(psdu, n % 4, 150);
      p = send(psdu, 8'h05);
      while (!p.processed)
        @(drive_point);
      post_command(OP_ADD, peers[1].ta, peers[1].tid, 12'd3000, 8'd63);
      peers[1].sn = 12'd3001;
      peers[1].size = 64;
      reg_expect(REG_CMD_STATUS, 32'h1, 32'h1);
      wait_command();
      stream_last = p.end_cycle + BITMAP_LATENCY + 4 * p.stream.size() - 1;
      if (p.end_cycle == 0 || cycle <= stream_last)
        fail("R4: an ADD posted during a PPDU ended before the PPDU's stream");
      model.command(OP_ADD, peers[1].ta, peers[1].tid, 12'd3000, 8'd63, cycle, result, id);
      check_command_status(OP_ADD, result, id);
      psdu = new();
      put_frame(psdu, 1, 60);
      void'(send(psdu, 8'h06));
      wait_quiet();

      phase("a PPDU that starts while a DELETE waits is processed first");
      psdu = new();
      for (int n = 0; n < 12; n++)
        put_stranger(psdu, 120);
      put_frame(psdu, 2, 300, FRAME_QOS_DATA, 1);
      p = send(psdu, 8'h07);
      psdu = new();
      put_frame(psdu, 2, 40);
      put_frame(psdu, 3, 40);
      p2 = queue_ppdu(psdu, 8'h08);
      while (!p.processed)
        @(drive_point);
      post_command(OP_DELETE, peers[2].ta, peers[2].tid);
      wait_command();
      stream_last = p2.end_cycle + BITMAP_LATENCY + 4 * p2.stream.size() - 1;
      if (p2.end_cycle == 0 || cycle <= stream_last)
        fail("a DELETE that waited ended before the stream of the PPDU that started meanwhile");
      model.command(OP_DELETE, peers[2].ta, peers[2].tid, 0, 0, cycle, result, id);
      check_command_status(OP_DELETE, result, id);

      phase("READ during traffic");
      for (int n = 0; n < 4; n++) begin
        psdu = new();
        for (int f = 0; f < 40; f++)
          put_frame(psdu, 3 + f % 2 * (n + 1), 30, FRAME_QOS_DATA, 0, DELIM_GOOD, 40);
        p = send(psdu, 8'h09);
        while (!p.processed)
          @(drive_point);
        wait_cycles(n * 7);
        check_read_in_traffic(3, p);
        wait_quiet();
      end

      phase("CMD_DONE and irq");
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high with CMD_DONE clear");
      run_command(OP_READ, peers[3].ta, peers[3].tid);
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
      wait_cycles(6);
      if (irq !== 1'b1)
        fail("irq low with CMD_DONE set and enabled");
      reg_write(REG_IRQ_STATUS, 32'h1, 4'b1110);
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
      wait_cycles(6);
      if (irq !== 1'b0)
        fail("irq high after CMD_DONE was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      check_counters("commands");
    endtask

    //--------------------------------------------------------------------------
    // aging: sweeps, timeout reports, the timeout queue
    //--------------------------------------------------------------------------

    int     reported[$];
    longint aging_enabled;

    // Pop every pending report. With tight bounds the report must come at the AGE_LIMIT-th sweep visit
    // after the last update, which holds for agreements updated while sweeps were already periodic.
    task poll_timeouts(input int limit, input int tick);
      logic [31:0] data;
      int id;
      longint since;
      bit tight;
      forever begin
        reg_read(REG_TIMEOUT, data);
        if (data[31] !== 1'b1)
          return;
        id = int'(data[8:0]);
        since = cycle - model.last_touch[id];
        tight = model.last_touch[id] > aging_enabled + tick;
        if (!model.valid[id])
          fail($sformatf("timeout report for agreement %0d, which is not valid", id));
        else if (since < longint'((limit - 1) * tick - 256))
          fail($sformatf("agreement %0d reported %0d cycles after its last update, limit %0d, tick %0d",
                         id, since, limit, tick));
        else if (tight && since > longint'(limit * tick + 256))
          fail($sformatf("agreement %0d reported %0d cycles after its last update, later than sweep %0d",
                         id, since, limit));
        if (data[30] !== 1'b0)
          fail("timeout queue overflow with reports popped as they come");
        foreach (reported[i])
          if (reported[i] == id)
            fail($sformatf("agreement %0d reported twice", id));
        reported.push_back(id);
        reg_write(REG_TIMEOUT_POP, 32'h1);
      end
    endtask

    function void touch_peers(int first, int count, int length = 40);
      Psdu psdu;
      psdu = new();
      for (int i = 0; i < count; i++)
        put_frame(psdu, first + i, length);
      void'(send(psdu, 8'h01));
    endfunction

    function void touch_order(int order[$], int last_length);
      Psdu psdu;
      psdu = new();
      foreach (order[i])
        put_frame(psdu, order[i], i == order.size() - 1 ? last_length : 30);
      void'(send(psdu, 8'h02));
    endfunction

    task expect_reported(int first, int count);
      bit found;
      for (int i = first; i < first + count; i++) begin
        found = 0;
        foreach (reported[j])
          if (reported[j] == peers[i].id)
            found = 1;
        if (!found)
          fail($sformatf("idle agreement %0d not reported in time", peers[i].id));
      end
    endtask

    // Keep the busy agreements updated and pop reports until the deadline
    task run_aging(int busy, longint deadline, int limit, int tick, int scenario_count = 0);
      longint busy_touch;
      longint started;
      int order[$];
      int next_scenario;
      busy_touch = 0;
      next_scenario = 0;
      started = cycle;
      while (cycle < deadline) begin
        if (cycle - busy_touch > 400) begin
          // scenarios in different tick periods, so that their reports do not fill the queue at once
          if (next_scenario < scenario_count && cycle >= started + next_scenario * (tick + tick / 4)) begin
            // the victim's agreement goes first, the busy ones follow, then the miss in its set that evicts it
            order.delete();
            order.push_back(peers.size());
            add_peers(1);
            add_peers(1, 64, peers[peers.size() - 1].id % 256);
            for (int i = 0; i < busy; i++)
              order.push_back(i);
            order.push_back(peers.size() - 1);
            touch_order(order, next_scenario % 2 == 0 ? 30 : 600);
            next_scenario++;
          end else begin
            touch_peers(0, busy);
          end
          busy_touch = cycle;
        end
        poll_timeouts(limit, tick);
        wait_cycles(60);
      end
      wait_quiet();
    endtask

    // Keep lookups of the busy agreements and READ commands of an absent agreement going until the deadline
    task lookups_and_reads(int busy, longint deadline, logic [47:0] absent_ta, logic [3:0] absent_tid);
      int order[$];
      for (int i = 0; i < 40; i++)
        order.push_back(i % busy);
      post_command(OP_READ, absent_ta, absent_tid);
      while (cycle < deadline) begin
        if (phy_jobs.size() < 2)
          void'(send(minimum_frames(order), 8'h0B, 0, 1));
        wait_command();
        if (command_status !== 32'h10)
          fail($sformatf("READ of an absent agreement during a sweep reads CMD_STATUS %h", command_status));
        reg_write(REG_CMD, OP_READ);
      end
      wait_command();
    endtask

    task keep_busy(int busy, longint deadline);
      longint busy_touch;
      busy_touch = 0;
      while (cycle < deadline) begin
        if (cycle - busy_touch > 400) begin
          touch_peers(0, busy);
          busy_touch = cycle;
        end
        wait_cycles(20);
      end
    endtask

    // Cycles from the start of a sweep to its read of a set. A set takes two cycles, and a set with age writes one
    // more for each write and two to read the next set again. Rows of cached agreements take no write.
    function longint sweep_reach(int set, int cached[$]);
      longint reach;
      int writes;
      reach = 2 * set;
      for (int s = 0; s < set; s++) begin
        writes = 0;
        for (int way = 0; way < 2; way++)
          if (model.valid[way * 256 + s])
            writes++;
        foreach (cached[i])
          if (peers[cached[i]].id % 256 == s)
            writes--;
        if (writes > 0)
          reach += writes + 2;
      end
      return reach;
    endfunction

    // Pop every report. None may name an agreement deleted in the sweep or one aged only once.
    task pop_reports_of_sweep(int deleted[$], int deleted_offset[$], int aged_once[$]);
      logic [31:0] data;
      int id;
      bit named;
      forever begin
        reg_read(REG_TIMEOUT, data);
        if (data[31] !== 1'b1)
          return;
        id = int'(data[8:0]);
        named = 0;
        foreach (deleted[i])
          if (deleted[i] == id) begin
            fail($sformatf("C9: timeout report names agreement %0d, deleted %0d cycles from the sweep's read of it",
                           id, deleted_offset[i]));
            named = 1;
          end
        foreach (aged_once[i])
          if (peers[aged_once[i]].id == id) begin
            fail($sformatf("C9: agreement %0d reported after one sweep with AGE_LIMIT 2", id));
            named = 1;
          end
        if (!named && !model.valid[id])
          fail($sformatf("timeout report for agreement %0d, which is not valid", id));
        reg_write(REG_TIMEOUT_POP, 32'h1);
      end
    endtask

    // Each agreement of a group is added, aged once while uncached and then updated, so that its SRAM row holds
    // age 1 and its cache entry age 0. With AGE_LIMIT 2, a sweep step taken from the entry reports nothing, and a
    // step taken from the row after a DELETE has dropped the entry reports the deleted agreement. The two groups
    // take turns, one deleted while the other ages, and each DELETE is posted at an offset from the sweep's read of
    // its set that moves by two cycles from sweep to sweep.
    task delete_in_sweep(int rounds, int first_offset);
      int count;
      int set;
      int sets[$];
      int group[2][$];
      int tick;
      longint sweep_start;
      longint start;
      longint reach;
      longint target;
      int trial;
      int peer;
      int offset;
      int deleted[$];
      int deleted_offset[$];
      int aged_once[$];
      int order[$];
      int result;
      int id;
      int age;
      int low;
      int high;
      logic [3:0] tid;

      count = entries < 4 ? entries : 4;
      phase($sformatf("C9: DELETE of a cached agreement at the sweep's read of its set, %0d sweeps of %0d", rounds,
                      count));
      set = 8;
      while (sets.size() < 2 * count && set < 256) begin
        if (!model.valid[set] && !model.valid[256 + set]) begin
          sets.push_back(set);
          set += 20;
        end else begin
          set++;
        end
      end
      if (sets.size() < 2 * count) begin
        fail("bench: not enough free sets for the C9 phase");
        return;
      end

      reg_write(REG_AGE_TICK, 0);
      reg_write(REG_AGE_LIMIT, 2);
      pop_reports_of_sweep(deleted, deleted_offset, aged_once);

      // add the first group, the second after the first sweep
      for (int i = 0; i < count; i++) begin
        tid = 4'(rng.range(0, 7));
        add_peer(ta_for_set(rng.address(), tid, sets[2 * i]), tid, 12'(rng.next()), 64);
        group[0].push_back(peers.size() - 1);
      end
      tick = 1536;
      reg_write(REG_AGE_TICK, tick);
      sweep_start = write_accept_cycle + 1;
      low = 1 << 30;
      high = -(1 << 30);

      for (int sweep = 1; sweep <= rounds + 1; sweep++) begin
        start = sweep_start + longint'(sweep) * tick;
        trial = sweep % 2;
        deleted.delete();
        deleted_offset.delete();
        aged_once.delete();

        // delete the cached group, each at its offset from the sweep's read of its set
        if (sweep > 1) begin
          foreach (group[trial][i]) begin
            peer = group[trial][i];
            reach = sweep_reach(peers[peer].id % 256, group[trial]);
            target = start + reach + first_offset + 2 * ((sweep - 2) / 2) + i;
            reg_write(REG_CMD_TA_LO, peers[peer].ta[31:0]);
            reg_write(REG_CMD_TA_HI, {12'h0, peers[peer].tid, peers[peer].ta[47:32]});
            if (cycle > target - 6)
              fail($sformatf("bench: DELETE of agreement %0d cannot be posted in time", peers[peer].id));
            wait_until(target - 6);
            reg_write(REG_CMD, OP_DELETE);
            offset = int'(write_accept_cycle - start - reach);
            wait_command();
            model.command(OP_DELETE, peers[peer].ta, peers[peer].tid, 0, 0, cycle, result, id);
            check_command_status(OP_DELETE, result, id);
            deleted.push_back(peers[peer].id);
            deleted_offset.push_back(offset);
            if (i == 0) begin
              low = offset < low ? offset : low;
              high = offset > high ? offset : high;
            end
          end
        end

        // check the reports once the sweep has ended
        foreach (group[1 - trial][i])
          aged_once.push_back(group[1 - trial][i]);
        wait_until(start + sweep_reach(256, group[trial]) + 64);
        pop_reports_of_sweep(deleted, deleted_offset, aged_once);

        // add the deleted agreements again in their own rows, with age 0
        if (sweep > 1) begin
          foreach (group[trial][i]) begin
            peer = group[trial][i];
            run_command(OP_ADD, peers[peer].ta, peers[peer].tid, peers[peer].sn, 8'(peers[peer].size - 1));
            if (command_result != RESULT_OK || command_id != deleted[i])
              fail($sformatf("C9: ADD after the DELETE of agreement %0d gives result %0d agreement %0d", deleted[i],
                             command_result, command_id));
            read_age(peer, age);
            if (age != 0)
              fail($sformatf("C9: agreement %0d added again after its DELETE starts with age %0d", deleted[i], age));
          end
        end else begin
          for (int i = 0; i < count; i++) begin
            tid = 4'(rng.range(0, 7));
            add_peer(ta_for_set(rng.address(), tid, sets[2 * i + 1]), tid, 12'(rng.next()), 64);
            group[1].push_back(peers.size() - 1);
          end
        end

        // update the group that aged in this sweep, so that it is cached for the next
        order.delete();
        foreach (group[1 - trial][i])
          order.push_back(group[1 - trial][i]);
        void'(send(minimum_frames(order), 8'h0C));
        wait_quiet(4);
        if (cycle >= start + tick - 16)
          fail($sformatf("bench: C9 sweep %0d overran its tick", sweep));
      end

      reg_write(REG_AGE_TICK, 0);
      pop_reports_of_sweep(deleted, deleted_offset, aged_once);
      phase($sformatf("C9: first DELETE of each sweep posted %0d to %0d cycles from the read of its set", low, high));

      // An age write granted while a command holds the memories would take the whole row, so read every row back
      for (int agreement = 0; agreement < 512; agreement++) begin
        if (!model.valid[agreement])
          continue;
        post_command(OP_READ, model.ta[agreement], model.tid[agreement]);
        wait_command();
        reg_read(REG_READ_STATE, shadow_read_state);
        if (command_status !== {7'h0, 9'(agreement), 16'h0} ||
            shadow_read_state[19:0] !== model.read_state(agreement)[19:0])
          fail($sformatf("C9: READ of agreement %0d after the sweeps gives CMD_STATUS %h, state %h", agreement,
                         command_status, shadow_read_state));
      end
    endtask

    task test_aging();
      int limit;
      int tick;
      int busy;
      int idle_first;
      int scenario_first;
      int overflow_first;
      int way0;
      int way1;
      bit found;
      int age;
      longint added;
      logic [31:0] data;
      logic [47:0] absent_ta;
      Psdu psdu;
      Ppdu p;

      // A tick far longer than a sweep keeps the sweeps periodic
      limit = 3;
      tick = 4096;
      busy = entries - 1;
      phase($sformatf("R3: %0d busy agreements and one idle, all cached, two idle uncached", busy));
      add_peers(busy + 3);
      idle_first = busy;
      touch_peers(0, busy + 1);
      wait_quiet();
      reg_write(REG_AGE_LIMIT, limit);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_write(REG_AGE_TICK, tick);
      aging_enabled = cycle;
      for (int i = idle_first; i < idle_first + 3; i++)
        if (model.last_touch[peers[i].id] < aging_enabled)
          model.last_touch[peers[i].id] = aging_enabled;
      run_aging(busy, aging_enabled + (limit + 1) * tick + 1200, limit, tick);
      expect_reported(idle_first, 3);
      if (reported.size() != 3)
        fail($sformatf("%0d timeout reports, expected the 3 idle agreements", reported.size()));
      reg_expect(REG_STATUS, 32'h0, 32'h4);
      for (int i = 0; i < busy; i++) begin
        read_age(i, age);
        if (age > 1)
          fail($sformatf("busy agreement %0d has age %0d", peers[i].id, age));
      end
      read_age(idle_first, age);
      if (age < limit + 1 || age > limit + 2)
        fail($sformatf("idle agreement's age %0d after %0d or %0d sweeps", age, limit + 1, limit + 2));

      phase("C4, C5: aging while a miss evicts an agreement of the same set, or while a long MPDU's fill waits");
      scenario_first = peers.size();
      reported.delete();
      limit = 2;
      reg_write(REG_AGE_LIMIT, limit);
      run_aging(busy, cycle + 3 * (tick + tick / 4) + limit * tick + 900, limit, tick, 4);
      expect_reported(scenario_first, 8);

      phase("timeout queue overflow, with AGE_TICK 1 acting as 1024");
      reg_write(REG_AGE_TICK, 1);
      tick = 1024;
      overflow_first = peers.size();
      added = cycle;
      add_peers(6);
      keep_busy(busy, added + (limit - 1) * tick - 256);
      reg_expect(REG_TIMEOUT, 32'h0, 32'h8000_0000);
      keep_busy(busy, cycle + 3 * tick);
      reg_expect(REG_TIMEOUT, 32'hC000_0000, 32'hC000_0000);
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
      reg_expect(REG_STATUS, 32'h4, 32'h4);
      if (irq !== 1'b1)
        fail("irq low with timeout reports pending and enabled");
      for (int n = 0; n < TIMEOUT_DEPTH; n++) begin
        reg_read(REG_TIMEOUT, data);
        if (data[31] !== 1'b1)
          fail($sformatf("timeout queue holds %0d reports, expected %0d", n, TIMEOUT_DEPTH));
        if (n > 0 && data[30] !== 1'b0)
          fail("TIMEOUT.OVERFLOW not cleared by a pop");
        found = 0;
        for (int i = overflow_first; i < overflow_first + 6; i++)
          if (peers[i].id == int'(data[8:0]))
            found = 1;
        if (!found)
          fail($sformatf("timeout report of agreement %0d, not one of the idle ones", data[8:0]));
        reg_write(REG_TIMEOUT_POP, 32'h1);
      end
      reg_expect(REG_TIMEOUT, 32'h0, 32'hC000_0000);
      reg_expect(REG_STATUS, 32'h0, 32'h4);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high with an empty timeout queue");

      phase("AGE_LIMIT 0 reports nothing, AGE_TICK 0 stops aging, an update clears the age");
      reg_write(REG_AGE_LIMIT, 0);
      add_peers(1);
      wait_cycles(3 * tick);
      reg_expect(REG_TIMEOUT, 32'h0, 32'h8000_0000);
      read_age(peers.size() - 1, age);
      if (age < 2 || age > 4)
        fail($sformatf("age %0d after 3 ticks with AGE_LIMIT 0", age));
      reg_write(REG_AGE_TICK, 0);
      wait_cycles(tick + 600);
      post_command(OP_READ, peers[peers.size() - 1].ta, peers[peers.size() - 1].tid);
      wait_command();
      reg_read(REG_READ_STATE, data);
      shadow_read_state = data;
      wait_cycles(2 * tick);
      reg_expect(REG_READ_STATE, data);
      post_command(OP_READ, peers[peers.size() - 1].ta, peers[peers.size() - 1].tid);
      wait_command();
      reg_expect(REG_READ_STATE, data);
      touch_peers(peers.size() - 1, 1);
      wait_quiet();
      run_command(OP_READ, peers[peers.size() - 1].ta, peers[peers.size() - 1].tid);

      // A cached agreement at age AGE_LIMIT - 1 whose update is in flight through a whole sweep must not be
      // reported. Sweeps start AGE_TICK cycles apart from the write that sets it, so each MPDU starts 400 cycles
      // before a sweep and lasts about 1,430 cycles, more than a sweep takes here.
      phase("an update in flight through a whole sweep, in each way of one set");
      add_peers(1);
      way0 = peers.size() - 1;
      add_peers(1, 64, peers[way0].id % 256);
      way1 = peers.size() - 1;
      if (way1 != way0 + 1 || peers[way0].id >= 256 || peers[way1].id != peers[way0].id + 256)
        fail("bench: the two agreements do not share a set");
      touch_peers(way0, 2);
      wait_quiet();
      limit = 2;
      tick = 4096;
      reg_write(REG_AGE_LIMIT, limit);
      reg_write(REG_AGE_TICK, tick);
      added = write_accept_cycle + 1;
      for (int sweep = 1; sweep <= 3; sweep++) begin
        psdu = new();
        put_frame(psdu, sweep == 2 ? way0 : way1, 11454);
        wait_until(added + sweep * tick - 400);
        p = queue_ppdu(psdu, 8'h04);
        wait_quiet();
        if (p.start_cycle > added + sweep * tick - 390 || p.end_cycle < added + sweep * tick + 1000)
          fail($sformatf("bench: sweep %0d not covered by its MPDU", sweep));
        forever begin
          reg_read(REG_TIMEOUT, data);
          if (data[31] !== 1'b1)
            break;
          if (int'(data[8:0]) == peers[way0].id || int'(data[8:0]) == peers[way1].id)
            fail($sformatf("agreement %0d reported with its update in flight through sweep %0d", data[8:0], sweep));
          reg_write(REG_TIMEOUT_POP, 32'h1);
        end
      end
      reg_write(REG_AGE_TICK, 0);
      read_age(way0, age);
      if (age != 1)
        fail($sformatf("agreement %0d has age %0d after a sweep in flight and one sweep, expected 1", peers[way0].id,
                       age));
      read_age(way1, age);
      if (age != 0)
        fail($sformatf("agreement %0d has age %0d after a sweep in flight and an update, expected 0", peers[way1].id,
                       age));

      // Every visit of a set must read and write that set, so a sweep that took a lookup's or a command's read for
      // its own, or a write that was not made, leaves an age other than the number of sweeps.
      phase("idle agreements in both ways of 24 sets, two sweeps under lookups and READ commands");
      reg_write(REG_AGE_LIMIT, 0);
      idle_first = peers.size();
      for (int i = 0; i < 24; i++) begin
        add_peers(1);
        add_peers(1, 64, peers[peers.size() - 1].id % 256);
      end
      do
        absent_ta = rng.address();
      while (model.valid[set_index(absent_ta, 4'd5)] || model.valid[256 + set_index(absent_ta, 4'd5)]);
      wait_quiet();
      tick = 2048;
      reg_write(REG_AGE_TICK, tick);
      added = write_accept_cycle + 1;
      for (int sweep = 1; sweep <= 2; sweep++) begin
        wait_until(added + sweep * tick - 300);
        lookups_and_reads(busy, added + sweep * tick + 1100, absent_ta, 4'd5);
      end
      wait_quiet();
      wait_until(added + 2 * tick + 1500);
      reg_write(REG_AGE_TICK, 0);
      if (write_accept_cycle > added + 3 * tick - 8)
        fail("bench: aging not stopped before a third sweep");
      for (int i = idle_first; i < peers.size(); i++) begin
        read_age(i, age);
        if (age != 2)
          fail($sformatf("idle agreement %0d has age %0d after two sweeps, expected 2", peers[i].id, age));
      end
      delete_in_sweep(12, -8);
      check_counters("aging");
    endtask

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    int outcome_before;
    int outcome_aborted;
    int outcome_after;
    int outcome_none;

    // Restore the agreements of the bench after a core reset
    task restore_peers();
      peer_t kept[$];
      kept = peers;
      peers.delete();
      foreach (kept[i]) begin
        if (model.find(kept[i].ta, kept[i].tid) >= 0) begin
          kept[i].id = model.find(kept[i].ta, kept[i].tid);
          peers.push_back(kept[i]);
        end else begin
          add_peer(kept[i].ta, kept[i].tid, kept[i].sn, kept[i].size);
        end
      end
    endtask

    // Each reset alone or both, asserted in cycle k after the CMD write is accepted
    task command_reset_sweep(bit core, bit axi, int offsets);
      logic [47:0] target_ta;
      logic [3:0] target_tid;
      logic [47:0] stranger_ta;
      logic [47:0] second_ta;
      int op;
      int final_result;
      int final_id;
      int before_result;
      int before_id;
      int result;
      int id;
      bit found;
      int found_id;
      longint released;
      logic [31:0] state;

      outcome_before = 0;
      outcome_aborted = 0;
      outcome_after = 0;
      outcome_none = 0;
      for (int k = 0; k < offsets; k++) begin
        // the present agreement P is peer 0, the absent one Q a fresh address
        if (model.find(peers[0].ta, peers[0].tid) < 0)
          run_command(OP_ADD, peers[0].ta, peers[0].tid, peers[0].sn, 8'(peers[0].size - 1));
        stranger_ta = rng.address();
        if (k % 5 == 4) begin
          random_traffic(1, peers.size(), 10, 200);
          wait_quiet();
        end

        case (k % 4)
          0: begin
            op = OP_ADD;
            target_ta = stranger_ta;
            target_tid = 4'd2;
          end
          1: begin
            op = OP_ADD;
            target_ta = peers[0].ta;
            target_tid = peers[0].tid;
          end
          2: begin
            op = OP_DELETE;
            target_ta = peers[0].ta;
            target_tid = peers[0].tid;
          end
          default: begin
            op = OP_READ;
            target_ta = peers[0].ta;
            target_tid = peers[0].tid;
          end
        endcase

        // result if the command ends before the reset
        before_id = model.find(target_ta, target_tid);
        case (op)
          OP_ADD: begin
            before_result = before_id >= 0 ? RESULT_EXISTS : RESULT_OK;
            before_id = before_id >= 0 ? 0 :
                        (model.valid[set_index(target_ta, target_tid)] ? 256 : 0) + set_index(target_ta, target_tid);
          end
          default: before_result = RESULT_OK;
        endcase

        reset_after_write = k;
        reset_after_write_core = core;
        reset_after_write_axi = axi;
        post_command(op, target_ta, target_tid, 12'd77, 8'd31);
        released = core ? core_release_at : axi_release_at;
        wait_until(released);
        if (core && k % 2 == 0)
          queue_ppdu_during_init();
        first_access_after(released, axi);
        if (core)
          wait_init_done(released);

        if (axi) begin
          // C6: the AXI side starts clean, then a new ADD in another set gets its own result
          reg_expect(REG_CMD_STATUS, 32'h0);
          do
            second_ta = ta_for_set(rng.address(), 4'd9, rng.range(0, 255));
          while (set_index(second_ta, 4'd9) == set_index(target_ta, target_tid) ||
                 set_index(second_ta, 4'd9) == set_index(peers[0].ta, peers[0].tid) ||
                 model.valid[set_index(second_ta, 4'd9)]);
          post_command(OP_ADD, second_ta, 4'd9, 12'd9, 8'd9);
          wait_command();
          if (command_status !== {7'h0, 9'(set_index(second_ta, 4'd9)), 16'h0})
            fail($sformatf("reset at +%0d: ADD after the AXI reset reads CMD_STATUS %h, expected OK agreement %0d",
                           k, command_status, set_index(second_ta, 4'd9)));
          model.command(OP_ADD, second_ta, 4'd9, 12'd9, 8'd9, cycle, result, id);
        end else begin
          wait_command();
        end
        final_result = command_result;
        final_id = command_id;

        probe(target_ta, target_tid, found, found_id);
        if (core) begin
          // The model was cleared at the reset. The command ended before it, was aborted, or ran after the sweep.
          if (found) begin
            if (axi || op != OP_ADD || final_result != RESULT_OK || found_id != set_index(target_ta, target_tid))
              fail($sformatf("reset at +%0d: after the core reset agreement %0d exists, command %0d result %0d",
                             k, found_id, op, final_result));
            model.command(OP_ADD, target_ta, target_tid, 12'd77, 8'd31, cycle, result, id);
            reg_read(REG_READ_STATE, state);
            if (state[19:0] !== {8'd31, 12'd77})
              fail($sformatf("reset at +%0d: ADD that ran after the sweep wrote state %h", k, state));
            outcome_after++;
          end else if (!axi) begin
            if (final_result == RESULT_ABORTED && final_id == 0)
              outcome_aborted++;
            else if (final_result == before_result && final_id == before_id)
              outcome_before++;
            else if (final_result == RESULT_NOT_FOUND && op != OP_ADD)
              outcome_after++;
            else
              fail($sformatf("reset at +%0d: command %0d ends with result %0d agreement %0d", k, op,
                             final_result, final_id));
          end else begin
            outcome_none++;
          end
          restore_peers();
        end else begin
          // The core kept running: the command ran whole or not at all
          if (op == OP_ADD && before_result == RESULT_OK) begin
            if (found && found_id == before_id) begin
              model.command(OP_ADD, target_ta, target_tid, 12'd77, 8'd31, cycle, result, id);
              outcome_after++;
            end else if (found) begin
              fail($sformatf("reset at +%0d: ADD left agreement %0d, expected %0d", k, found_id, before_id));
            end else begin
              outcome_none++;
            end
          end else if (op == OP_DELETE) begin
            if (!found) begin
              model.command(OP_DELETE, target_ta, target_tid, 0, 0, cycle, result, id);
              outcome_after++;
            end else begin
              outcome_none++;
            end
          end else if (!found) begin
            fail($sformatf("reset at +%0d: command %0d removed its agreement", k, op));
          end
          if (found && model.find(target_ta, target_tid) >= 0)
            shadow_read_state = model.read_state(found_id);
          if (found)
            reg_expect(REG_READ_STATE, model.read_state(found_id));
        end
        if (model.find(stranger_ta, 4'd2) >= 0)
          run_command(OP_DELETE, stranger_ta, 4'd2);
        if (axi && model.find(second_ta, 4'd9) >= 0)
          run_command(OP_DELETE, second_ta, 4'd9);
      end
      phase($sformatf("command outcomes: %0d before the reset, %0d aborted, %0d ran after it, %0d dropped",
                      outcome_before, outcome_aborted, outcome_after, outcome_none));
    endtask

    // Reset in the middle of random traffic, then check that traffic and commands work
    task traffic_reset(bit core, bit axi, int rounds);
      Psdu psdu;
      Ppdu p;
      longint released;
      logic [47:0] pending_ta;
      bit found;
      int found_id;
      int result;
      int id;
      for (int r = 0; r < rounds; r++) begin
        reg_write(REG_AGE_LIMIT, 32'h5A);
        reg_write(REG_IRQ_ENABLE, 32'h1);
        random_traffic(3, peers.size(), 10, 300);
        if (r == 1) begin
          // an ADD that waits for the stream when the reset comes
          psdu = new();
          for (int n = 0; n < 10; n++)
            put_frame(psdu, n % peers.size(), 120);
          p = send(psdu, 8'h33);
          while (!p.processed)
            @(drive_point);
          pending_ta = rng.address();
          post_command(OP_ADD, pending_ta, 4'd3, 12'd5, 8'd7);
        end else begin
          wait_cycles(rng.range(20, 700));
        end
        pulse_reset(core, axi, 8, 1);
        released = cycle;
        if (core)
          queue_ppdu_during_init();
        first_access_after(released, axi);
        if (core) begin
          wait_init_done(released);
          check_counters("after core reset");
        end
        wait_command();

        if (core && !axi && r == 1) begin
          if (command_result == RESULT_ABORTED)
            outcome_aborted++;
          else
            outcome_after++;
        end
        // the AXI side keeps its registers through a core reset alone
        if (axi && shadow_age_limit != 0)
          fail("bench: register copies not cleared by the AXI reset");
        reg_expect(REG_AGE_LIMIT, shadow_age_limit);
        reg_expect(REG_CMD_TA_LO, shadow_ta_lo);
        reg_expect(REG_CMD_TA_HI, shadow_ta_hi);
        reg_expect(REG_CMD_WINDOW, shadow_window);
        reg_expect(REG_IRQ_ENABLE, shadow_irq_enable);
        reg_expect(REG_AGE_TICK, shadow_age_tick);
        reg_expect(REG_READ_STATE, shadow_read_state);
        if (axi)
          reg_expect(REG_IRQ_STATUS, 0);

        // S5: a READ posted while the old ADD may still wait in the core gets its own result
        if (axi && r == 1) begin
          post_command(OP_READ, rng.address(), 4'd11);
          wait_command();
          if (command_status !== 32'h10)
            fail($sformatf("READ after the AXI reset reads CMD_STATUS %h, expected NOT_FOUND", command_status));
        end
        wait_quiet();

        // the ADD that waited ran whole or not at all
        if (r == 1) begin
          probe(pending_ta, 4'd3, found, found_id);
          if (found && (core && axi || core && found_id != set_index(pending_ta, 4'd3)))
            fail($sformatf("ADD cut by the reset left agreement %0d", found_id));
          if (found) begin
            model.command(OP_ADD, pending_ta, 4'd3, 12'd5, 8'd7, cycle, result, id);
            if (id != found_id)
              fail($sformatf("ADD cut by the reset wrote agreement %0d, expected %0d", found_id, id));
          end
        end
        if (core)
          restore_peers();
        random_traffic(2, peers.size(), 0, 200);
        wait_quiet();
        check_counters("after the reset");
      end
    endtask

    task traffic_after_resets();
      phase("traffic after the resets");
      random_traffic(4, peers.size(), 5, 300);
      wait_quiet();
      check_counters("end");
    endtask

    // A command waits for the initialization sweep, and register writes made meanwhile must not reach it
    task command_during_init();
      logic [47:0] ta;
      logic [47:0] other_ta;
      logic [31:0] data;
      longint released;
      int result;
      int id;
      phase("an ADD posted during the initialization sweep keeps the fields of its CMD write");
      ta = rng.address();
      other_ta = rng.address();
      pulse_reset(1, 0, 8, 1);
      released = cycle;
      post_command(OP_ADD, ta, 4'd6, 12'd3000, 8'd15);
      reg_write(REG_CMD_WINDOW, {8'h0, 8'd200, 4'h0, 12'd77});
      reg_write(REG_CMD_TA_LO, other_ta[31:0]);
      reg_write(REG_CMD_TA_HI, {12'h0, 4'd2, other_ta[47:32]});
      reg_read(REG_STATUS, data);
      if (data[1:0] !== 2'b10)
        fail($sformatf("STATUS %h with an ADD posted during the initialization sweep", data));
      wait_init_done(released);
      wait_command();
      model.command(OP_ADD, ta, 4'd6, 12'd3000, 8'd15, cycle, result, id);
      check_command_status(OP_ADD, result, id);
      run_command(OP_READ, ta, 4'd6);
      restore_peers();
    endtask

    task test_reset_core();
      add_peers(6);
      phase("core resets in mid-traffic from a random state");
      traffic_reset(1, 0, 6);
      command_during_init();
      traffic_after_resets();
    endtask

    task test_reset_axi();
      add_peers(6);
      phase("AXI resets in mid-traffic from a random state");
      traffic_reset(0, 1, 6);
      traffic_after_resets();
    endtask

    task test_reset_cross();
      add_peers(6);
      phase("both resets together in mid-traffic");
      traffic_reset(1, 1, 3);
      phase("core reset in each cycle of a command transfer and its response");
      command_reset_sweep(1, 0, 28);
      phase("AXI reset in each cycle of a command transfer and its response");
      command_reset_sweep(0, 1, 28);
      phase("both resets in each cycle of a command transfer and its response");
      command_reset_sweep(1, 1, 28);
      traffic_after_resets();
    endtask

    //--------------------------------------------------------------------------
    // registers: map, strobes, SLVERR, handshakes
    //--------------------------------------------------------------------------

    // Hold a response while the next request waits on the channel, which the slave must not take
    task request_behind_response(bit write, int hold);
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int ready_wait;
      int step;
      first = rng.next();
      second = rng.next();

      // take the first request with the response held
      axi_wait_drive();
      if (write) begin
        s_axi_awaddr = REG_CMD_TA_LO;
        s_axi_wdata = first;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b0;
      end else begin
        s_axi_araddr = REG_ID;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b0;
      end
      step = 0;
      do begin
        axi_wait_sample();
        step++;
      end while (!(write ? s_axi_awready : s_axi_arready) && step < 100);
      if (step >= 100) begin
        fail("AXI request never accepted");
        return;
      end
      if (write)
        shadow_write(REG_CMD_TA_LO, first, 4'hF);

      // present the second request at once and take the held response after the hold
      step = 0;
      forever begin
        axi_wait_drive();
        if (write) begin
          s_axi_wdata = second;
          s_axi_bready = step >= hold;
        end else begin
          s_axi_araddr = REG_CMD_TA_LO;
          s_axi_rready = step >= hold;
        end
        axi_wait_sample();
        if (write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready)
          break;
        step++;
        if (step > hold + 100) begin
          fail("held AXI response never taken");
          return;
        end
      end
      if (write && s_axi_bresp !== RESP_OKAY)
        fail($sformatf("held write response %b", s_axi_bresp));
      if (!write && (s_axi_rdata !== ID_VALUE || s_axi_rresp !== RESP_OKAY))
        fail($sformatf("held read data %h response %b, expected %h", s_axi_rdata, s_axi_rresp, ID_VALUE));

      // the waiting request then goes through as usual
      if (write) begin
        reg_write(REG_CMD_TA_LO, second);
        reg_expect(REG_CMD_TA_LO, second);
      end else begin
        axi_read(REG_CMD_TA_LO, data, response, done, 0, ready_wait);
        if (!done || data !== shadow_ta_lo || response !== RESP_OKAY)
          fail($sformatf("read behind a held response gives %h, response %b, expected %h", data, response,
                         shadow_ta_lo));
      end
    endtask

    task test_registers();
      logic [11:0] read_write[$];
      logic [11:0] read_only[$];
      logic [11:0] unmapped[$];
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] read_data;
      logic [1:0] write_response;
      logic [1:0] read_response;
      bit write_done;
      bit read_done;
      int ready_wait;

      read_write = '{REG_IRQ_ENABLE, REG_AGE_TICK, REG_AGE_LIMIT, REG_CMD_TA_LO, REG_CMD_TA_HI, REG_CMD_WINDOW};
      read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_CMD_STATUS, REG_READ_STATE, REG_TIMEOUT, REG_MPDU_OK,
                    REG_FCS_ERRORS, REG_DELIM_ERRORS, REG_UPDATE_DROPS, REG_LATE_PPDUS, REG_STREAM_OVERFLOW};
      unmapped = '{12'h008, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h07C, 12'h098, 12'h0FC, 12'h100, 12'h400,
                   12'h800, 12'hFFC};

      phase("reset values");
      foreach (read_write[i])
        reg_expect(read_write[i], 0);
      foreach (read_only[i])
        reg_expect(read_only[i], read_only[i] == REG_STATUS ? 32'h1 : expected_register(read_only[i]));
      reg_expect(REG_IRQ_STATUS, 0);

      phase("read-write registers, unused bits and byte strobes");
      foreach (read_write[i]) begin
        reg_write(read_write[i], 32'hFFFF_FFFF);
        reg_expect(read_write[i], expected_register(read_write[i]));
        reg_write(read_write[i], 32'h0);
        reg_expect(read_write[i], 0);
        for (int n = 0; n < 6; n++) begin
          reg_write(read_write[i], rng.next(), 4'(rng.next()));
          reg_expect(read_write[i], expected_register(read_write[i]));
        end
      end
      reg_write(REG_AGE_TICK, 0);
      reg_write(REG_IRQ_ENABLE, 0);

      phase("read-only registers ignore writes");
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_expect(read_only[i], read_only[i] == REG_STATUS ? 32'h1 : expected_register(read_only[i]));
      end

      phase("unmapped addresses answer SLVERR");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        reg_read(unmapped[i], data, RESP_SLVERR);
        if (data !== 32'h0)
          fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
      end
      foreach (read_write[i])
        reg_expect(read_write[i], expected_register(read_write[i]));

      phase("IRQ_STATUS write-one-to-clear and irq");
      run_command(OP_READ, 48'h0000_0000_0002, 4'd1);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high with IRQ_ENABLE 0");
      reg_write(REG_IRQ_ENABLE, 32'h2);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high with only TIMEOUT enabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_cycles(8);
      if (irq !== 1'b1)
        fail("irq low with CMD_DONE set and enabled");
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      reg_write(REG_IRQ_STATUS, 32'h1, 4'b0001);
      reg_expect(REG_IRQ_STATUS, 32'h0);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high after CMD_DONE was cleared");
      reg_write(REG_IRQ_ENABLE, 0);

      phase("timeout pop on an empty queue");
      reg_write(REG_TIMEOUT_POP, 32'h1);
      reg_expect(REG_TIMEOUT, 32'h0);

      phase("write address and data apart, and slow response ready");
      axi_backpressure = 1'b1;
      for (int lead = -3; lead <= 3; lead++) begin
        reg_write(REG_CMD_TA_LO, rng.next(), 4'hF, RESP_OKAY, lead);
        reg_expect(REG_CMD_TA_LO, shadow_ta_lo);
      end
      for (int n = 0; n < 10; n++) begin
        reg_write(REG_AGE_LIMIT, rng.next());
        reg_expect(REG_AGE_LIMIT, shadow_age_limit);
        reg_read(12'h03C, data, RESP_SLVERR);
      end
      axi_backpressure = 1'b0;

      phase("a write or a read presented while the previous response is held");
      for (int hold = 1; hold <= 6; hold += 5) begin
        request_behind_response(1, hold);
        request_behind_response(0, hold);
      end

      phase("a read and a write of one register presented together");
      for (int n = 0; n < 6; n++) begin
        old_value = shadow_age_limit;
        data = rng.next();
        fork
          axi_write(REG_AGE_LIMIT, data, 4'hF, write_response, write_done);
          axi_read(REG_AGE_LIMIT, read_data, read_response, read_done, 0, ready_wait);
        join
        if (!write_done || !read_done || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
          fail("read and write together: not both completed with OKAY");
        shadow_write(REG_AGE_LIMIT, data, 4'hF);
        if (write_accept_cycle == read_accept_cycle && read_data !== old_value)
          fail($sformatf("read accepted with a write returns %h, expected the old value %h", read_data, old_value));
        if (read_accept_cycle < write_accept_cycle && read_data !== old_value)
          fail("read accepted before a write returns the new value");
        if (read_accept_cycle > write_accept_cycle && read_data !== shadow_age_limit)
          fail("read accepted after a write returns the old value");
      end
      reg_write(REG_AGE_LIMIT, 0);

      phase("counters and STATUS with traffic");
      add_peers(2);
      random_traffic(4, 2, 10, 200);
      wait_quiet();
      check_counters("registers");
    endtask

    //--------------------------------------------------------------------------
    // random: traffic, commands and resets mixed by seed
    //--------------------------------------------------------------------------

    task test_random();
      Psdu psdu;
      Ppdu p;
      int choice;
      longint released;

      add_peers(rng.range(entries, 20), rng.chance(50) ? 64 : 256);
      for (int round = 0; round < 24; round++) begin
        choice = rng.range(0, 99);
        if (choice < 50) begin
          random_traffic(rng.range(1, 4), peers.size(), rng.range(0, 30), rng.range(40, 600));
        end else if (choice < 65) begin
          psdu = random_psdu(0, peers.size(), rng.range(8, 20), 30, 200, 5);
          p = send(psdu, 8'(round));
          while (!p.processed)
            @(drive_point);
          check_read_in_traffic(rng.range(0, peers.size() - 1), p);
        end else if (choice < 85) begin
          wait_quiet();
          add_peers(rng.range(1, 3));
          if (peers.size() > 4 && rng.chance(50)) begin
            run_command(OP_DELETE, peers[0].ta, peers[0].tid);
            void'(peers.pop_front());
          end
        end else if (choice < 92) begin
          random_traffic(2, peers.size(), 0, 100);
          wait_cycles(rng.range(1, 300));
          pulse_reset(0, 1, 8, 1);
          first_access_after(cycle, 1);
        end else begin
          random_traffic(2, peers.size(), 0, 100);
          wait_cycles(rng.range(1, 300));
          pulse_reset(1, rng.chance(50), 8, 1);
          released = cycle;
          first_access_after(released, 0);
          wait_init_done(released);
          restore_peers();
        end
      end
      wait_quiet();
      check_counters("random");
    endtask
