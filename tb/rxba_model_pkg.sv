// RXBA reference model

package rxba_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  // Register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h014;
  localparam logic [11:0] REG_AGE_TICK        = 12'h018;
  localparam logic [11:0] REG_AGE_LIMIT       = 12'h01C;
  localparam logic [11:0] REG_CMD_TA_LO       = 12'h020;
  localparam logic [11:0] REG_CMD_TA_HI       = 12'h024;
  localparam logic [11:0] REG_CMD_WINDOW      = 12'h028;
  localparam logic [11:0] REG_CMD             = 12'h02C;
  localparam logic [11:0] REG_CMD_STATUS      = 12'h030;
  localparam logic [11:0] REG_READ_STATE      = 12'h034;
  localparam logic [11:0] REG_TIMEOUT         = 12'h040;
  localparam logic [11:0] REG_TIMEOUT_POP     = 12'h044;
  localparam logic [11:0] REG_MPDU_OK         = 12'h080;
  localparam logic [11:0] REG_FCS_ERRORS      = 12'h084;
  localparam logic [11:0] REG_DELIM_ERRORS    = 12'h088;
  localparam logic [11:0] REG_UPDATE_DROPS    = 12'h08C;
  localparam logic [11:0] REG_LATE_PPDUS      = 12'h090;
  localparam logic [11:0] REG_STREAM_OVERFLOW = 12'h094;

  localparam logic [31:0] ID_VALUE = 32'h5258_4241;

  // Commands and results
  localparam int OP_NONE   = 0;
  localparam int OP_ADD    = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_READ   = 3;

  localparam int RESULT_OK        = 0;
  localparam int RESULT_NOT_FOUND = 1;
  localparam int RESULT_SET_FULL  = 2;
  localparam int RESULT_EXISTS    = 3;
  localparam int RESULT_ABORTED   = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Pipeline figures from the interface
  localparam int MPDU_LATENCY   = 6;
  localparam int BITMAP_LATENCY = 9;
  localparam int STREAM_LIMIT   = 16;
  localparam int TIMEOUT_DEPTH  = 4;

  // Frame kinds for the generator
  localparam int FRAME_QOS_DATA       = 0;
  localparam int FRAME_QOS_DATA_4ADDR = 1;
  localparam int FRAME_DATA           = 2;
  localparam int FRAME_QOS_NULL       = 3;
  localparam int FRAME_MANAGEMENT     = 4;
  localparam int FRAME_CONTROL        = 5;
  localparam int FRAME_RANDOM         = 6;

  // Delimiter faults for the generator
  localparam int DELIM_GOOD          = 0;
  localparam int DELIM_BAD_CRC       = 1;
  localparam int DELIM_BAD_SIGNATURE = 2;
  localparam int DELIM_BAD_LENGTH    = 3;

  typedef struct packed {
    logic [7:0] be;
    logic       first;
    logic       last;
    logic       fcs_ok;
  } word_mark_t;

  typedef struct {
    int          first_byte;
    int          length;
    bit          cut;
    bit          fcs_ok;
    bit          eligible;
    logic [47:0] ta;
    logic [3:0]  tid;
    logic [11:0] sn;
    int          agreement;
    bit          updated;
  } mpdu_info_t;

  typedef struct {
    int           agreement;
    logic [11:0]  ssn;
    logic [255:0] bits;
  } window_t;

  // CRC-8 of a delimiter, bytes 0 and 1 shifted in bit 0 first
  function automatic logic [7:0] delimiter_crc(logic [7:0] byte0, logic [7:0] byte1);
    logic [15:0] stream;
    logic [7:0]  crc_state;
    logic [7:0]  reversed;
    logic        feedback;
    stream   = {byte1, byte0};
    crc_state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = crc_state[7] ^ stream[i];
      crc_state = {crc_state[6:0], 1'b0};
      if (feedback)
        crc_state = crc_state ^ 8'h07;
    end
    crc_state = ~crc_state;
    for (int i = 0; i < 8; i++)
      reversed[i] = crc_state[7 - i];
    return reversed;
  endfunction

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc32_byte(logic [31:0] crc_state, logic [7:0] value);
    crc_state = crc_state ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc_state = crc_state[0] ? ((crc_state >> 1) ^ 32'hEDB8_8320) : (crc_state >> 1);
    return crc_state;
  endfunction

  function automatic logic [31:0] crc32_register(const ref byte_queue_t data, input int first, input int count);
    logic [31:0] crc_state;
    crc_state = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc_state = crc32_byte(crc_state, data[first + i]);
    return crc_state;
  endfunction

  function automatic int set_index(logic [47:0] ta, logic [3:0] tid);
    logic [7:0] hash;
    hash = ta[7:0] ^ ta[15:8] ^ ta[23:16] ^ ta[31:24] ^ ta[39:32] ^ ta[47:40] ^ {tid, tid};
    return int'(hash);
  endfunction

  // Make a TA whose agreement with this TID falls in the given set
  function automatic logic [47:0] ta_for_set(logic [47:0] seed, logic [3:0] tid, int set);
    logic [47:0] ta;
    ta = seed;
    ta[7:0] = 8'h00;
    ta[7:0] = 8'(set_index(ta, tid)) ^ 8'(set);
    return ta;
  endfunction

  // Window update rule
  function automatic void window_update(inout logic [11:0] start, inout logic [255:0] bits,
                                        input int size, input logic [11:0] sn);
    int distance;
    int shift;
    distance = int'(12'(sn - start));
    if (distance < size) begin
      bits[distance] = 1'b1;
    end else if (distance < 2048) begin
      shift = distance - size + 1;
      start = 12'(sn - 12'(size) + 12'd1);
      bits  = (shift >= 256) ? '0 : (bits >> shift);
      bits[size - 1] = 1'b1;
    end
  endfunction

  // Deterministic generator, independent of the simulator's seed
  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] next_byte();
      return next() >> 8;
    endfunction

    function logic [47:0] address();
      return {16'(next()), next()};
    endfunction
  endclass

  // MPDU bytes of L octets, FCS included
  class FrameSpec;
    int          kind = FRAME_QOS_DATA;
    logic [47:0] ta;
    logic [3:0]  tid;
    logic [11:0] sn;
    int          length = 30;
    bit          fcs_bad;
    logic [7:0]  frame_control1 = 8'h01;
  endclass

  function automatic void build_mpdu(FrameSpec spec, Rng rng, ref byte_queue_t mpdu);
    logic [7:0] header[$];
    logic [31:0] fcs;
    int qos_offset;
    int body;

    mpdu.delete();
    if (spec.kind == FRAME_RANDOM) begin
      for (int i = 0; i < spec.length; i++)
        mpdu.push_back(rng.next_byte());
      return;
    end

    // frame control
    case (spec.kind)
      FRAME_QOS_DATA, FRAME_QOS_DATA_4ADDR: header.push_back(8'h88);
      FRAME_DATA:                            header.push_back(8'h08);
      FRAME_QOS_NULL:                        header.push_back(8'hC8);
      FRAME_MANAGEMENT:                      header.push_back(8'hD0);
      default:                               header.push_back(8'h94);
    endcase
    header.push_back(spec.kind == FRAME_QOS_DATA_4ADDR ? 8'h03 : spec.frame_control1);

    // duration, receiver, transmitter, third address
    header.push_back(rng.next_byte());
    header.push_back(rng.next_byte());
    for (int i = 0; i < 6; i++)
      header.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++)
      header.push_back(spec.ta[8*i +: 8]);
    for (int i = 0; i < 6; i++)
      header.push_back(rng.next_byte());

    // sequence control, fragment 0
    header.push_back({spec.sn[3:0], 4'h0});
    header.push_back(spec.sn[11:4]);

    // fourth address and QoS control
    qos_offset = 24;
    if (spec.kind == FRAME_QOS_DATA_4ADDR || spec.frame_control1[1:0] == 2'b11) begin
      for (int i = 0; i < 6; i++)
        header.push_back(rng.next_byte());
      qos_offset = 30;
    end
    header.push_back({4'(rng.next()), spec.tid});
    header.push_back(rng.next_byte());

    body = spec.length - 4;
    for (int i = 0; i < body; i++)
      mpdu.push_back(i < header.size() ? header[i] : rng.next_byte());

    // FCS, little-endian, of the first L - 4 octets
    if (spec.length >= 4) begin
      fcs = ~crc32_register(mpdu, 0, body);
      if (spec.fcs_bad)
        fcs = fcs ^ (32'h1 << rng.range(0, 31));
      for (int i = 0; i < 4; i++)
        mpdu.push_back(fcs[8*i +: 8]);
    end else begin
      mpdu.delete();
      for (int i = 0; i < spec.length; i++)
        mpdu.push_back(rng.next_byte());
    end
  endfunction

  // PSDU of subframes
  class Psdu;
    byte_queue_t bytes;

    function void add_delimiter(int length, int fault, Rng rng);
      logic [7:0] byte0;
      logic [7:0] byte1;
      logic [7:0] crc;
      logic [7:0] signature;
      byte0     = {length[3:0], length[13:12], 2'(rng.next())};
      byte1     = length[11:4];
      crc       = delimiter_crc(byte0, byte1);
      signature = 8'h4E;
      case (fault)
        DELIM_BAD_CRC:       crc = crc ^ (8'h1 << rng.range(0, 7));
        DELIM_BAD_SIGNATURE: signature = signature ^ (8'h1 << rng.range(0, 7));
        DELIM_BAD_LENGTH:    byte1 = byte1 ^ (8'h1 << rng.range(0, 7));
        default: ;
      endcase
      bytes.push_back(byte0);
      bytes.push_back(byte1);
      bytes.push_back(crc);
      bytes.push_back(signature);
    endfunction

    function void pad_to_four(Rng rng);
      while (bytes.size() % 4 != 0)
        bytes.push_back(rng.next_byte());
    endfunction

    function void add_subframe(const ref byte_queue_t mpdu, input int fault, input Rng rng);
      add_delimiter(mpdu.size(), fault, rng);
      foreach (mpdu[i])
        bytes.push_back(mpdu[i]);
      pad_to_four(rng);
    endfunction

    function void add_frame(FrameSpec spec, int fault, Rng rng);
      byte_queue_t mpdu;
      build_mpdu(spec, rng, mpdu);
      add_subframe(mpdu, fault, rng);
    endfunction

    function void add_raw(int count, Rng rng);
      for (int i = 0; i < count; i++)
        bytes.push_back(rng.next_byte());
      pad_to_four(rng);
    endfunction

    // Fill the last word with padding delimiters, or with other bytes when asked
    function void finish(Rng rng, bit other_padding = 0);
      while (bytes.size() % 8 != 0) begin
        if (other_padding)
          add_raw(4, rng);
        else
          add_delimiter(0, DELIM_GOOD, rng);
      end
      if (bytes.size() == 0) begin
        add_delimiter(0, DELIM_GOOD, rng);
        add_delimiter(0, DELIM_GOOD, rng);
      end
    endfunction

    // Cut the PSDU after a word count, keeping whole words
    function void cut_words(int words);
      while (bytes.size() > 8 * words)
        void'(bytes.pop_back());
    endfunction
  endclass

  // One PPDU as sent, with what the model expects of it
  class Ppdu;
    byte_queue_t bytes;
    logic [7:0]  user;
    int          schedule[$];
    int          index;
    longint      start_cycle;
    longint      end_cycle;
    bit          processed;
    bit          late;
    bit          ignored;
    word_mark_t  marks[$];
    mpdu_info_t  mpdus[$];
    int          touched[$];
    window_t     stream[$];
    int          updates;
    int          delim_errors;
    bit          no_end;
    int          history_id[$];
    logic [11:0] history_start[$];

    function int words();
      return bytes.size() / 8;
    endfunction

    function logic [63:0] word(int index);
      logic [63:0] value;
      for (int i = 0; i < 8; i++)
        value[8*i +: 8] = bytes[8*index + i];
      return value;
    endfunction

    // Every word back to back, with optional gaps
    function void plan(Rng rng, int gap_percent);
      schedule.delete();
      for (int w = 0; w < words(); w++) begin
        if (w > 0)
          while (gap_percent > 0 && rng.chance(gap_percent))
            schedule.push_back(-1);
        schedule.push_back(w);
      end
    endfunction
  endclass

  // Agreement table, windows, counters and PPDU processing
  class RxbaModel;
    bit           valid[512];
    logic [47:0]  ta[512];
    logic [3:0]   tid[512];
    logic [11:0]  start[512];
    int           size[512];
    logic [255:0] window[512];
    longint       last_touch[512];

    int unsigned  mpdu_ok;
    int unsigned  fcs_errors;
    int unsigned  delim_errors;
    int unsigned  update_drops;
    int unsigned  late_ppdus;
    int unsigned  stream_overflow;

    bit           previous_stream;
    longint       previous_stream_last;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      foreach (valid[i])
        valid[i] = 0;
      mpdu_ok = 0;
      fcs_errors = 0;
      delim_errors = 0;
      update_drops = 0;
      late_ppdus = 0;
      stream_overflow = 0;
      previous_stream = 0;
      previous_stream_last = 0;
    endfunction

    function int find(logic [47:0] key_ta, logic [3:0] key_tid);
      int set;
      set = set_index(key_ta, key_tid);
      for (int way = 0; way < 2; way++)
        if (valid[way * 256 + set] && ta[way * 256 + set] == key_ta && tid[way * 256 + set] == key_tid)
          return way * 256 + set;
      return -1;
    endfunction

    function int count_valid();
      int count;
      count = 0;
      foreach (valid[i])
        count += valid[i];
      return count;
    endfunction

    function logic [31:0] read_state(int id);
      return {4'h0, 8'h00, 8'(size[id] - 1), start[id]};
    endfunction

    // Posted command, with its result as the interface gives it
    function void command(input int op, input logic [47:0] key_ta, input logic [3:0] key_tid,
                          input logic [11:0] ssn, input logic [7:0] size_m1, input longint now,
                          output int result, output int id);
      int set;
      id = find(key_ta, key_tid);
      set = set_index(key_ta, key_tid);
      result = RESULT_OK;
      case (op)
        OP_ADD: begin
          if (id >= 0) begin
            result = RESULT_EXISTS;
            id = 0;
          end else if (valid[set] && valid[256 + set]) begin
            result = RESULT_SET_FULL;
            id = 0;
          end else begin
            id = valid[set] ? 256 + set : set;
            valid[id] = 1;
            ta[id] = key_ta;
            tid[id] = key_tid;
            start[id] = ssn;
            size[id] = int'(size_m1) + 1;
            window[id] = '0;
            last_touch[id] = now;
          end
        end
        OP_DELETE, OP_READ: begin
          if (id < 0) begin
            result = RESULT_NOT_FOUND;
            id = 0;
          end else if (op == OP_DELETE) begin
            valid[id] = 0;
          end
        end
        default: begin
          result = -1;
          id = 0;
        end
      endcase
    endfunction

    function bit delimiter_valid(const ref byte_queue_t data, input int position, output int length);
      length = {data[position][3:2], data[position + 1], data[position][7:4]};
      return data[position + 3] == 8'h4E &&
             data[position + 2] == delimiter_crc(data[position], data[position + 1]);
    endfunction

    // Delimiter hunting, byte marks, FCS verdicts and header fields
    function void hunt(Ppdu p);
      int total;
      int position;
      int length;
      int first;
      int last;
      bit searching;
      mpdu_info_t info;
      int qos_offset;
      logic [7:0] frame_control0;

      total = p.bytes.size();
      p.marks.delete();
      p.mpdus.delete();
      p.delim_errors = 0;
      for (int w = 0; w < p.words(); w++)
        p.marks.push_back('0);

      position = 0;
      searching = 0;
      while (position + 4 <= total) begin
        if (!delimiter_valid(p.bytes, position, length)) begin
          if (!searching)
            p.delim_errors++;
          searching = 1;
          position += 4;
          continue;
        end
        searching = 0;
        if (length == 0) begin
          position += 4;
          continue;
        end
        // a delimiter in the last four bytes opens no MPDU
        first = position + 4;
        if (first >= total)
          break;
        info = '{default: 0};
        info.first_byte = first;
        info.length = length;
        last = first + length - 1;
        info.cut = last >= total;
        if (info.cut)
          last = total - 1;
        for (int b = first; b <= last; b++)
          p.marks[b / 8].be[b % 8] = 1'b1;
        p.marks[first / 8].first = 1'b1;
        info.fcs_ok = !info.cut && length >= 4 && crc32_register(p.bytes, first, length) == 32'hDEBB_20E3;

        // an MPDU left open by a start without an end is never marked last
        if (!(info.cut && p.no_end)) begin
          p.marks[last / 8].last = 1'b1;
          p.marks[last / 8].fcs_ok = info.fcs_ok;
        end

        // header fields and eligibility
        if (!info.cut && length >= 30) begin
          frame_control0 = p.bytes[first];
          qos_offset = (p.bytes[first + 1][1:0] == 2'b11) ? 30 : 24;
          info.eligible = frame_control0[3:2] == 2'd2 && frame_control0[7] && !frame_control0[6] &&
                          length >= qos_offset + 6;
          if (info.eligible) begin
            for (int i = 0; i < 6; i++)
              info.ta[8*i +: 8] = p.bytes[first + 10 + i];
            info.sn = {p.bytes[first + 23], p.bytes[first + 22][7:4]};
            info.tid = p.bytes[first + qos_offset][3:0];
          end
        end
        info.agreement = -1;
        p.mpdus.push_back(info);
        if (info.cut)
          break;
        position = (first + length + 3) / 4 * 4;
      end
    endfunction

    // Whole-PPDU processing, called when its first word is sent
    function void process_ppdu(Ppdu p, longint now, bit ignored);
      int id;
      bit listed;
      p.start_cycle = now;
      p.processed = 1;
      p.ignored = ignored;
      p.late = 0;
      p.touched.delete();
      p.stream.delete();
      p.updates = 0;
      hunt(p);
      if (ignored)
        return;

      delim_errors += p.delim_errors;
      foreach (p.mpdus[i]) begin
        if (p.mpdus[i].fcs_ok)
          mpdu_ok++;
        else if (!(p.mpdus[i].cut && p.no_end))
          fcs_errors++;
      end

      p.late = previous_stream && now <= previous_stream_last;
      if (p.late) begin
        late_ppdus++;
        return;
      end

      foreach (p.mpdus[i]) begin
        if (!p.mpdus[i].eligible || !p.mpdus[i].fcs_ok)
          continue;
        id = find(p.mpdus[i].ta, p.mpdus[i].tid);
        p.mpdus[i].agreement = id;
        if (id < 0)
          continue;
        p.history_id.push_back(id);
        p.history_start.push_back(start[id]);
        window_update(start[id], window[id], size[id], p.mpdus[i].sn);
        p.history_id.push_back(id);
        p.history_start.push_back(start[id]);
        p.mpdus[i].updated = 1;
        p.updates++;
        listed = 0;
        foreach (p.touched[j])
          if (p.touched[j] == id)
            listed = 1;
        if (!listed) begin
          if (p.touched.size() < STREAM_LIMIT)
            p.touched.push_back(id);
          else
            stream_overflow++;
        end
      end

      foreach (p.touched[j])
        p.stream.push_back('{agreement: p.touched[j], ssn: start[p.touched[j]], bits: window[p.touched[j]]});
    endfunction

    // Called when the PPDU's last word is sent. A late PPDU keeps the stream that it met for judging later PPDUs.
    function void close_ppdu(Ppdu p, longint now);
      p.end_cycle = now;
      if (!p.ignored && !p.late) begin
        previous_stream = p.stream.size() > 0;
        if (previous_stream)
          previous_stream_last = now + BITMAP_LATENCY + 4 * p.stream.size() - 1;
      end
      foreach (p.touched[j])
        last_touch[p.touched[j]] = now;
    endfunction
  endclass

endpackage
