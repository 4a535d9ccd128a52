`timescale 1ns/1ps

package vcatrx_tb_pkg;

  localparam int MEMBERS = 64;
  localparam int VC4_BYTES = 2349;
  localparam int PAYLOAD_BYTES = 2340;
  localparam int ROW_SLOTS = 270;
  localparam int TOH_SLOTS = 9;
  localparam int POH_PERIOD = 261;
  localparam int LINE_CYCLES_PER_FRAME = 9720;
  localparam int MFI_MODULUS = 4096;
  localparam int POSITION_MODULUS = 9584640;
  localparam int H4_INDEX = 1305;

  // differential delays in vc-4 byte slots (2349 slots per 125 us)
  localparam int DELAY_48US = 902;
  localparam int DELAY_56US = 1052;

  localparam byte unsigned FLAG = 8'h7E;
  localparam byte unsigned ESCAPE = 8'h7D;

  typedef enum int {GOOD, FCS_ERROR, ABORT, OVERSIZE, RUNT, EMPTY} frame_kind_t;

  typedef byte unsigned byte_queue_t[$];

  // OCTETS_GOOD accesses in the core cycle that reg_hub performs them, filled only by the hub
  // probe of the RTL testbench
  bit hub_probe = 0;
  longint hub_access_cycles[$];
  bit hub_access_writes[$];

  function automatic longint floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint floor_mod(longint a, longint b);
    return a - floor_div(a, b) * b;
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] state);
    bit [31:0] x = (state == 0) ? 32'h9E37_79B9 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // reflected crc-32 as rfc 1662 uses it
  class fcs32;
    static bit [31:0] table_[256];
    static bit ready = 0;

    static function void build();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] crc = i;
        for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        table_[i] = crc;
      end
      ready = 1;
    endfunction

    static function bit [31:0] update(bit [31:0] crc, byte unsigned data);
      if (!ready) build();
      return (crc >> 8) ^ table_[(crc ^ data) & 8'hFF];
    endfunction
  endclass

  class frame_outcome;
    frame_kind_t kind;
    longint start_index;
    longint end_index;
    byte unsigned data[$];
    byte unsigned whole[$];
    int length;
  endclass

  // reference model of the destuffer, fcs check and frame classification
  class hdlc_model;
    int max_frame = 1600;
    bit in_frame = 0;
    bit escape = 0;
    bit [31:0] crc;
    byte unsigned current[$];
    longint start_index;
    frame_outcome outcomes[$];
    longint runt_ends[$];

    function void close_frame(longint index, bit aborted);
      frame_outcome outcome;
      int n = current.size();
      if (n == 0) return;
      outcome = new();
      outcome.start_index = start_index;
      outcome.end_index = index;
      outcome.length = n;
      outcome.whole = current;
      if (n > max_frame + 4) begin
        outcome.kind = OVERSIZE;
        for (int i = 0; i < max_frame + 16 && i < n; i++) outcome.data.push_back(current[i]);
      end else if (aborted) begin
        outcome.kind = ABORT;
        outcome.data = current;
      end else if (n <= 4) begin
        runt_ends.push_back(index);
        return;
      end else begin
        outcome.kind = (crc == 32'hDEBB_20E3) ? GOOD : FCS_ERROR;
        for (int i = 0; i < n - 4; i++) outcome.data.push_back(current[i]);
      end
      outcomes.push_back(outcome);
    endfunction

    function void push(byte unsigned value, longint index);
      if (value == FLAG) begin
        if (in_frame) close_frame(index, escape);
        in_frame = 1;
        escape = 0;
        current.delete();
        crc = 32'hFFFF_FFFF;
        start_index = index;
      end else if (!in_frame) begin
        return;
      end else if (escape) begin
        escape = 0;
        current.push_back(value ^ 8'h20);
        crc = fcs32::update(crc, value ^ 8'h20);
      end else if (value == ESCAPE) begin
        escape = 1;
      end else begin
        current.push_back(value);
        crc = fcs32::update(crc, value);
      end
    endfunction
  endclass

  // group byte stream: hdlc frames with a sequence number in their first four bytes
  class group_stream;
    byte unsigned bytes[$];
    hdlc_model model;
    bit [31:0] rng;
    int unsigned next_seq = 1;

    int good_lengths[$];
    int fcs_error_permille = 0;
    int abort_permille = 0;
    int runt_permille = 0;
    int oversize_permille = 0;
    int empty_permille = 0;
    int pair_permille = 0;
    int tiny_permille = 0;
    int oversize_min = 300;
    int oversize_max = 700;
    bit dense_escapes = 0;


    function new(int unsigned seed);
      model = new();
      rng = seed * 32'h0100_0193 + 32'h1234_5679;
      // simple imix: 7 x 64, 4 x 594, 1 x 1518 bytes with fcs
      good_lengths = '{64, 64, 64, 64, 64, 64, 64, 594, 594, 594, 594, 1518};
      for (int i = 0; i < 4; i++) put(FLAG);
    endfunction

    function int unsigned random_value(int unsigned range);
      rng = xorshift(rng);
      return rng % range;
    endfunction

    function void put(byte unsigned value);
      bytes.push_back(value);
      model.push(value, bytes.size() - 1);
    endfunction

    function void put_data(byte unsigned value);
      if (value == FLAG || value == ESCAPE) begin
        put(ESCAPE);
        put(value ^ 8'h20);
      end else begin
        put(value);
      end
    endfunction

    // with dense escapes, data bytes that would land on the last group byte of a column, and a
    // third of those on every fourth byte, become flag or escape values, so that escapes fall on
    // the last byte of a member column and of a destuffer word whatever the start column
    function byte unsigned shape(byte unsigned value, int offset);
      longint index = bytes.size();
      if (!dense_escapes || offset < 5) return value;
      if ((index % 64) == 63) return (random_value(2) == 0) ? FLAG : ESCAPE;
      if ((index % 4) == 3 && random_value(3) == 0) return (random_value(2) == 0) ? FLAG : ESCAPE;
      return value;
    endfunction

    function void put_frame(int data_length, bit bad_fcs, bit aborted);
      bit [31:0] crc = 32'hFFFF_FFFF;
      bit [31:0] content = next_seq * 32'h2545_F491;
      byte unsigned value;
      put(FLAG);
      for (int i = 0; i < data_length; i++) begin
        if (i < 4) value = (data_length < 4) ? next_seq >> (8 * i) : next_seq >> (8 * (3 - i));
        else begin
          content = xorshift(content);
          value = shape(content[7:0], i);
        end
        crc = fcs32::update(crc, value);
        put_data(value);
      end
      next_seq++;
      if (aborted) begin
        put(ESCAPE);
        return;
      end
      crc = ~crc;
      if (bad_fcs) crc ^= 32'h0000_0100;
      for (int i = 0; i < 4; i++) put_data(crc >> (8 * i));
    endfunction

    function void add_frame();
      int pick = random_value(1000);
      int limit = 0;
      limit += empty_permille;
      if (pick < limit) begin
        put(FLAG);
        return;
      end
      // a good frame followed closely by a short frame with a bad fcs, so that both often end in one word
      limit += pair_permille;
      if (pick < limit) begin
        put_frame(13 + random_value(48), 0, 0);
        put_frame(1 + random_value(3), 1, 0);
        return;
      end
      // frames of one or two data bytes, three of them aborted, so that one destuffer word often
      // holds two or three whole frames
      limit += tiny_permille;
      if (pick < limit) begin
        put_frame(1, 0, 0);
        put_frame(1 + random_value(2), 0, 1);
        put_frame(1, 0, 1);
        put_frame(1 + random_value(2), 0, 1);
        put_frame(1, 0, 0);
        return;
      end
      limit += runt_permille;
      if (pick < limit) begin
        int length = 1 + random_value(4);
        put(FLAG);
        for (int i = 0; i < length; i++) put_data(random_value(256));
        return;
      end
      limit += abort_permille;
      if (pick < limit) begin
        put_frame(8 + random_value(120), 0, 1);
        return;
      end
      limit += oversize_permille;
      if (pick < limit) begin
        put_frame(oversize_min + random_value(oversize_max - oversize_min + 1), 0, 0);
        return;
      end
      limit += fcs_error_permille;
      if (pick < limit) begin
        put_frame(good_lengths[random_value(good_lengths.size())] - 4, 1, 0);
        return;
      end
      put_frame(good_lengths[random_value(good_lengths.size())] - 4, 0, 0);
    endfunction

    function byte unsigned at(longint index);
      if (index < 0) return FLAG;
      while (index >= bytes.size()) add_frame();
      return bytes[index];
    endfunction
  endclass

  // drop bus stimulus of the four partitions
  class line_stimulus;
    group_stream stream;
    int delay[MEMBERS];
    int offset[MEMBERS];
    int sq[MEMBERS];
    int h4_sq[MEMBERS];
    bit silent[MEMBERS];
    longint broken_frame[MEMBERS];
    int broken_mfi1[MEMBERS];
    int mfi0 = 0;
    int g_shift = 0;
    int phase_shift[4];
    longint cycle = 0;
    longint posrel_sent[MEMBERS];
    realtime j1_time[MEMBERS];
    realtime reset_release = 0;
    realtime first_c1[4];

    // h4 bytes and extra j1 rows of single vc-4s, by vc-4 number and member
    byte unsigned h4_value[longint];
    int j1_row[longint];

    function new(group_stream stream);
      this.stream = stream;
      for (int m = 0; m < MEMBERS; m++) begin
        delay[m] = 0;
        sq[m] = m;
        h4_sq[m] = m;
        silent[m] = 0;
        broken_frame[m] = -1;
        broken_mfi1[m] = 0;
        posrel_sent[m] = 0;
        j1_time[m] = -1;
      end
      for (int n = 0; n < 4; n++) begin
        phase_shift[n] = 0;
        first_c1[n] = -1;
      end
      update_offsets();
    endfunction

    // a partition whose frame starts earlier carries later bytes, so its members' offsets
    // absorb the frame phase and every delay stays as set to within one byte slot
    function void update_offsets();
      for (int m = 0; m < MEMBERS; m++)
        offset[m] = delay[m] + (phase_shift[m / 16] * VC4_BYTES + LINE_CYCLES_PER_FRAME / 2) / LINE_CYCLES_PER_FRAME;
    endfunction

    function void set_delay(int m, int value);
      delay[m] = value;
      update_offsets();
    endfunction

    function void set_sq(int m, int value);
      sq[m] = value;
      h4_sq[m] = value;
    endfunction

    static function byte unsigned poh_byte(int row);
      case (row)
        0: return 8'h56;
        2: return 8'h16;
        default: return 8'h00;
      endcase
    endfunction

    function byte unsigned h4_byte(int mfi, int sq_value);
      bit [3:0] mfi1 = mfi[3:0];
      bit [3:0] upper;
      case (mfi1)
        4'd0: upper = mfi[11:8];
        4'd1: upper = mfi[7:4];
        4'd14: upper = sq_value[7:4];
        4'd15: upper = sq_value[3:0];
        default: upper = 4'd0;
      endcase
      return {upper, mfi1};
    endfunction

    function int mfi_of(int m, longint f);
      return floor_mod(mfi0 + f, MFI_MODULUS);
    endfunction

    // vc-4 number and byte index of the member's next byte slot
    function void member_phase(int m, output longint f, output int k);
      longint c = cycle + phase_shift[m / 16];
      longint frame = c / LINE_CYCLES_PER_FRAME;
      int t = (c % LINE_CYCLES_PER_FRAME) / 4;
      int row = t / ROW_SLOTS;
      int col = t % ROW_SLOTS;
      longint g = frame * VC4_BYTES + row * POH_PERIOD + ((col < TOH_SLOTS) ? 0 : col - TOH_SLOTS) - offset[m] + g_shift;
      f = floor_div(g, VC4_BYTES);
      k = g - f * VC4_BYTES;
    endfunction

    static function longint vc4_key(int m, longint f);
      return f * MEMBERS + m;
    endfunction

    // An extra j1 on the path overhead byte of a later row moves the member's h4 down by as many
    // rows, and leaves every payload byte where it was
    function void move_h4(int m, longint f, int rows);
      j1_row[vc4_key(m, f)] = rows;
    endfunction

    function void set_h4(int m, longint f, byte unsigned value);
      h4_value[vc4_key(m, f)] = value;
    endfunction

    function void mark_reset();
      reset_release = $realtime;
    endfunction

    // a preset must land between the member's first j1 after a reset and its next h4, since the
    // receiver ignores bytes until drop_c1 and counts h4 from j1 (-1 outside that window)
    function int preset_mfi(int m);
      longint f;
      int k;
      int n = m / 16;
      member_phase(m, f, k);
      if (silent[m] || k < 60 || k > H4_INDEX - 100) return -1;
      if (first_c1[n] < reset_release || j1_time[m] < first_c1[n] + 500.0) return -1;
      return mfi_of(m, f);
    endfunction

    function void step(output bit [127:0] data, output bit [15:0] spe, output bit [15:0] j1, output bit [3:0] c1);
      for (int n = 0; n < 4; n++) begin
        longint c = cycle + phase_shift[n];
        longint frame = c / LINE_CYCLES_PER_FRAME;
        int cyc = c % LINE_CYCLES_PER_FRAME;
        int p = cyc % 4;
        int t = cyc / 4;
        int row = t / ROW_SLOTS;
        int col = t % ROW_SLOTS;
        c1[n] = (cyc == 0);
        if (c1[n] && first_c1[n] < reset_release) first_c1[n] = $realtime;
        for (int j = 0; j < 4; j++) begin
          int m = 16 * n + 4 * p + j;
          int lane = 4 * n + j;
          byte unsigned value;
          bit is_spe = 0;
          bit is_j1 = 0;
          if (col < TOH_SLOTS || silent[m]) begin
            value = (row == 0 && col < 3) ? 8'hF6 : (row == 0 && col < 6) ? 8'h28 : 8'h00;
          end else begin
            longint g = frame * VC4_BYTES + row * POH_PERIOD + col - TOH_SLOTS - offset[m] + g_shift;
            longint f = floor_div(g, VC4_BYTES);
            int k = g - f * VC4_BYTES;
            longint key = vc4_key(m, f);
            int rows = j1_row.exists(key) ? j1_row[key] : 0;
            is_spe = 1;
            is_j1 = (k == 0) || (rows > 0 && k == POH_PERIOD * rows);
            if (is_j1) j1_time[m] = $realtime;
            if (k % POH_PERIOD == 0) begin
              if (k == H4_INDEX + POH_PERIOD * rows) begin
                value = h4_byte(mfi_of(m, f), h4_sq[m]);
                if (f == broken_frame[m]) value = {4'd0, 4'(broken_mfi1[m])};
                if (h4_value.exists(key)) value = h4_value[key];
              end else begin
                value = poh_byte(k / POH_PERIOD);
              end
            end else begin
              int i = k - k / POH_PERIOD - 1;
              longint posrel = f * PAYLOAD_BYTES + i;
              value = stream.at(64 * posrel + sq[m]);
              posrel_sent[m] = posrel;
            end
          end
          data[8 * lane +: 8] = value;
          spe[lane] = is_spe;
          j1[lane] = is_j1;
        end
      end
      cycle++;
    endfunction

    // group bytes that every member has sent
    function longint group_bytes_sent();
      longint lowest = posrel_sent[0];
      for (int m = 1; m < MEMBERS; m++) if (posrel_sent[m] < lowest) lowest = posrel_sent[m];
      return 64 * lowest;
    endfunction
  endclass

  // receiver model of one member: j1 count, h4, multiframe lock, stream position
  class member_model;
    int count = -1;
    bit locked = 0;
    int mfi1_history[$];
    int mfi2_upper = -1;
    int mfi2 = -1;
    int sq_upper = -1;
    int sq = -1;
    int expected_mfi;
    int mismatches = 0;
    int previous_mfi1 = -1;
    int previous_upper = -1;
    longint position = -1;
    byte unsigned store[longint];

    function void push(byte unsigned value, bit is_spe, bit is_j1);
      if (!is_spe) return;
      if (is_j1) count = 0;
      else if (count >= 0 && count < VC4_BYTES) count++;
      if (count < 0 || count >= VC4_BYTES) return;
      if (count % POH_PERIOD == 0) begin
        if (count == H4_INDEX) h4(value);
        return;
      end
      if (position >= 0) begin
        store[position] = value;
        position = (position + 1) % POSITION_MODULUS;
      end
    endfunction

    // H4[7:4] of every h4 is kept, so a received MFI2 is the nibble of the previous h4 followed
    // by the nibble of this one
    function void h4(byte unsigned value);
      int mfi1 = value[3:0];
      int upper = value[7:4];
      int received_mfi2 = (previous_upper << 4) | upper;
      if (locked) begin
        expected_mfi = (expected_mfi + 1) % MFI_MODULUS;
        if (mfi1 != expected_mfi % 16 || expected_mfi % 16 == 1 && received_mfi2 != expected_mfi / 16) mismatches++;
        else mismatches = 0;
        if (mfi1 == 14) sq_upper = upper;
        if (mfi1 == 15 && previous_mfi1 == 14) sq = (sq_upper << 4) | upper;
        previous_mfi1 = mfi1;
        previous_upper = upper;
        if (mismatches >= 3) begin
          locked = 0;
          position = -1;
        end
        return;
      end
      if (mfi1 == 0) mfi2_upper = upper;
      if (mfi1 == 1 && previous_mfi1 == 0) mfi2 = (mfi2_upper << 4) | upper;
      if (mfi1 == 14) sq_upper = upper;
      if (mfi1 == 15 && previous_mfi1 == 14) sq = (sq_upper << 4) | upper;
      mfi1_history.push_back(mfi1);
      if (mfi1_history.size() > 3) void'(mfi1_history.pop_front());
      previous_mfi1 = mfi1;
      previous_upper = upper;
      if (mfi1_history.size() == 3 && mfi1_history[1] == (mfi1_history[0] + 1) % 16
          && mfi1_history[2] == (mfi1_history[1] + 1) % 16 && mfi2 >= 0 && sq >= 0) begin
        locked = 1;
        expected_mfi = (mfi2 << 4) | mfi1;
        position = (longint'(expected_mfi) * PAYLOAD_BYTES + 1300) % POSITION_MODULUS;
      end
    endfunction
  endclass

  // checks delivered frames against the hdlc model's outcomes of the group stream
  class scoreboard;
    hdlc_model model;
    int max_frame = 1600;
    int pointer = 0;
    bit resync = 1;
    bit disturbed = 1;
    int errors = 0;
    int delivered[frame_kind_t];
    longint good_octets = 0;
    int truncated = 0;
    int frames = 0;
    int first_index = -1;
    int last_index = -1;
    longint last_end_index = -1;

    function new(hdlc_model model);
      this.model = model;
      clear_counts();
    endfunction

    function void clear_counts();
      delivered[GOOD] = 0;
      delivered[FCS_ERROR] = 0;
      delivered[ABORT] = 0;
      delivered[OVERSIZE] = 0;
      good_octets = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) $display("BENCH FAIL %0t ns: %s", $realtime, text);
    endfunction

    // a stop is coming: from here a frame may be cut short and frames may be skipped, until the
    // first complete frame after a cut or a skip
    function void open_resync();
      resync = 1;
      disturbed = 0;
    endfunction

    static function bit is_prefix(const ref byte unsigned part[$], const ref byte unsigned whole[$]);
      if (part.size() > whole.size()) return 0;
      for (int i = 0; i < part.size(); i++) if (part[i] != whole[i]) return 0;
      return 1;
    endfunction

    static function bit same(const ref byte unsigned a[$], const ref byte unsigned b[$]);
      if (a.size() != b.size()) return 0;
      for (int i = 0; i < a.size(); i++) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    group_stream stream;

    // group stream index of each destuffed byte of an outcome
    function string differences(const ref byte unsigned d[$], frame_outcome o);
      string text = "";
      longint index = o.start_index + 1;
      int shown = 0;
      for (int i = 0; i < d.size() && i < o.data.size() && shown < 6; i++) begin
        if (stream != null && stream.bytes[index] == ESCAPE) index++;
        if (d[i] != o.data[i]) begin
          text = {text, $sformatf(" byte %0d (group byte %0d, SQ %0d) %02x not %02x;", i, index, index % 64, d[i], o.data[i])};
          shown++;
        end
        index++;
      end
      return text;
    endfunction

    static function string describe(const ref byte unsigned d[$]);
      string text = "";
      for (int i = 0; i < d.size() && i < 8; i++) text = {text, $sformatf("%02x", d[i])};
      return $sformatf("%0d bytes %s", d.size(), text);
    endfunction

    function int find(const ref byte unsigned d[$]);
      if (d.size() >= 4) begin
        bit [31:0] seq = {d[0], d[1], d[2], d[3]};
        for (int i = pointer; i < model.outcomes.size(); i++) begin
          frame_outcome o = model.outcomes[i];
          if (o.data.size() >= 4 && {o.data[0], o.data[1], o.data[2], o.data[3]} == seq) return i;
        end
        for (int i = 0; i < pointer; i++) begin
          frame_outcome o = model.outcomes[i];
          if (o.data.size() >= 4 && {o.data[0], o.data[1], o.data[2], o.data[3]} == seq) return -2 - i;
        end
        return -1;
      end
      return -1;
    endfunction

    // a frame of fewer than four bytes carries no full sequence number, so after a stop it is
    // taken if some frame ahead matches it, and the next longer frame fixes the place in the stream
    function bit short_match(const ref byte unsigned d[$], bit tuser);
      for (int i = pointer; i < model.outcomes.size() && i < pointer + 4000; i++) begin
        frame_outcome o = model.outcomes[i];
        if (!tuser && o.kind == GOOD && same(d, o.data) || tuser && is_prefix(d, o.whole)) begin
          delivered[o.kind]++;
          if (!tuser) good_octets += d.size();
          return 1;
        end
      end
      return 0;
    endfunction

    // A frame cut short by a stop need not start with a whole sequence number, but it is still a
    // prefix of the destuffed bytes after some flag of the stream, from the last matched frame on
    function bit sent_prefix(const ref byte unsigned d[$]);
      longint first = (pointer > 0 && pointer <= model.outcomes.size()) ? model.outcomes[pointer - 1].start_index : 0;
      if (stream == null) return 0;
      for (longint flag = first; flag < stream.bytes.size(); flag++) begin
        longint index = flag + 1;
        int i = 0;
        if (stream.bytes[flag] != FLAG) continue;
        while (i < d.size() && index < stream.bytes.size()) begin
          byte unsigned value = stream.bytes[index++];
          if (value == FLAG) break;
          if (value == ESCAPE) begin
            if (index >= stream.bytes.size() || stream.bytes[index] == FLAG) break;
            value = stream.bytes[index++] ^ 8'h20;
          end
          if (value != d[i]) break;
          i++;
        end
        if (i == d.size()) return 1;
      end
      return 0;
    endfunction

    function void check(byte unsigned d[$], bit tuser);
      frame_outcome o;
      bit complete;
      int index;
      frames++;
      if (resync && d.size() < 4) begin
        if (short_match(d, tuser)) return;
        if (tuser && sent_prefix(d)) begin
          truncated++;
          disturbed = 1;
          return;
        end
        fail($sformatf("frame not in the sent stream (%s)", describe(d)));
        return;
      end
      if (resync) begin
        index = find(d);
        if (index <= -2) begin
          fail($sformatf("frame delivered again after realignment (%s, outcome %0d, next %0d)",
                         describe(d), -2 - index, pointer));
          return;
        end
        if (index < 0) begin
          if (tuser && sent_prefix(d)) begin
            truncated++;
            disturbed = 1;
            return;
          end
          fail($sformatf("frame not in the sent stream (%s)", describe(d)));
          return;
        end
        if (index != pointer) disturbed = 1;
        pointer = index;
      end
      if (pointer >= model.outcomes.size()) begin
        fail($sformatf("frame beyond the sent stream (%s)", describe(d)));
        return;
      end
      o = model.outcomes[pointer];
      complete = 0;
      case (o.kind)
        GOOD: complete = !tuser && same(d, o.data);
        FCS_ERROR: complete = tuser && same(d, o.data);
        ABORT: complete = tuser && is_prefix(d, o.data);
        OVERSIZE: complete = tuser && is_prefix(d, o.data) && d.size() >= max_frame && d.size() <= max_frame + 16;
        default: complete = 0;
      endcase
      if (complete) begin
        delivered[o.kind]++;
        if (o.kind == GOOD) good_octets += d.size();
        if (first_index < 0) first_index = pointer;
        last_index = pointer;
        last_end_index = o.end_index;
        if (disturbed) resync = 0;
      end else if (resync && tuser && is_prefix(d, o.whole)) begin
        truncated++;
        disturbed = 1;
      end else begin
        string sent = "";
        if (stream != null && o.end_index - o.start_index < 24)
          for (longint i = o.start_index; i <= o.end_index; i++) sent = {sent, $sformatf("%02x", stream.bytes[i])};
        fail($sformatf("frame %0d (%s, tuser %0d) does not match the %s frame sent (%s, line bytes %s at %0d):%s",
                       pointer, describe(d), tuser, o.kind.name(), describe(o.data), sent, o.start_index, differences(d, o)));
        if (pointer > 0) $display("  frame before it: %s, %s, group bytes %0d to %0d", model.outcomes[pointer - 1].kind.name(),
                                  describe(model.outcomes[pointer - 1].data), model.outcomes[pointer - 1].start_index,
                                  model.outcomes[pointer - 1].end_index);
      end
      pointer++;
    endfunction

    // runts of the stream between two delivered outcomes
    function int runts_between(int first, int last);
      int count = 0;
      if (first < 0 || last < 0) return 0;
      if (last >= model.outcomes.size()) last = model.outcomes.size() - 1;
      foreach (model.runt_ends[i])
        if (model.runt_ends[i] > model.outcomes[first].start_index && model.runt_ends[i] <= model.outcomes[last].end_index) count++;
      return count;
    endfunction
  endclass

endpackage
