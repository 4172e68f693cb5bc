package crp_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import crp_model_pkg::*;

  // COMMAND STREAM
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int TARGET_TOP = 4;

  // FACE REGISTERS
  localparam int REG_RATE = 'h00;
  localparam int REG_WIDTH = 'h01;
  localparam int REG_CLASSIFY = 'h02;
  localparam int REG_PIXELS = 'h10;
  localparam int REG_BUSY = 'h11;
  localparam int REG_FRAMES = 'h12;
  localparam int REG_DISCARDS = 'h13;
  localparam int REG_ERRORS = 'h14;
  localparam int REG_OVERRUNS = 'h15;

  // TOP REGISTERS
  localparam int REG_ID = 'h00;
  localparam int REG_CMD_ERRORS = 'h01;
  localparam int REG_DROPS = 'h10;
  localparam int REG_OVERFLOW = 'h14;
  localparam int REG_PACKETS = 'h18;

  // RESET VALUES AND BOUNDS
  localparam logic [31:0] BLOCK_ID = 32'h4352_5001;
  localparam logic [31:0] WIDTH_RESET = 32'd7;
  localparam logic [31:0] CLASSIFY_RESET = 32'h0023_0100;
  localparam real SWITCH_NS = 64.0;
  localparam real RESET_MIN_NS = 102.4;
  localparam real RELEASE_NS = 0.05;       // aligned resets end this long after a core edge
  localparam int READY_CYCLES = 8;          // cmd_tready after core_rst_n release
  localparam int RESET_SYNC_CYCLES = 3;     // 2-flop synchronizer and one register
  localparam real PI = 3.14159265358979;

  // CHECK REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH CHECK FAILED at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%08h_%08h_%08h_%08h", value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  function automatic string describe_beat(logic [127:0] beat);
    case (beat[127:124])
      4'd1: return $sformatf("header face %0d frame %0d boxes %0d allocated %0d overflow %0d",
                             beat[123:122], beat[121:106], beat[105:100], beat[99:91], beat[90]);
      4'd2: return {$sformatf("box face %0d rank %0d index %0d x %0d..%0d y %0d..%0d", beat[123:122],
                              beat[121:116], beat[115:108], beat[8:0], beat[17:9], beat[27:18], beat[37:28]),
                    $sformatf(" score %0d kinds %0d best %0d angle %0d", beat[51:38], beat[53:52],
                              beat[59:54], beat[63:60])};
      4'd3: return $sformatf("reply target %0d address 0x%02h tag %0d data 0x%08h",
                             beat[123:120], beat[119:112], beat[111:104], beat[31:0]);
      default: return $sformatf("beat of type %0d", beat[127:124]);
    endcase
  endfunction

  // RANDOM NUMBERS
  class crp_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // IMAGES
  // Pixels are kept as port words, eight to a word with pixel 0 in bits 7:0
  class crp_image;
    int width;
    int height;
    logic [63:0] words[];

    function new(int width, int height, int level = 128);
      logic [63:0] fill_word = {8{8'(level)}};
      this.width = width;
      this.height = height;
      words = new[width * height / 8];
      foreach (words[n])
        words[n] = fill_word;
    endfunction

    function int get(int x, int y);
      int n = y * width + x;
      return int'(words[n / 8][8 * (n % 8) +: 8]);
    endfunction

    function void put(int x, int y, int value);
      int n = y * width + x;
      if (x < 0 || y < 0 || x >= width || y >= height)
        return;
      words[n / 8][8 * (n % 8) +: 8] = 8'((value < 0) ? 0 : ((value > 255) ? 255 : value));
    endfunction

    function void get_line(int y, output byte unsigned row[]);
      row = new[width];
      for (int k = 0; k < width / 8; k++) begin
        logic [63:0] value = words[y * width / 8 + k];
        for (int n = 0; n < 8; n++)
          row[8 * k + n] = value[8 * n +: 8];
      end
    endfunction

    function logic [63:0] word(int y, int k);
      return words[y * width / 8 + k];
    endfunction

    function void add_noise(crp_random rng, int amplitude);
      if (amplitude == 0)
        return;
      foreach (words[n])
        for (int k = 0; k < 8; k++) begin
          int value = int'(words[n][8 * k +: 8]) + rng.range(-amplitude, amplitude);
          words[n][8 * k +: 8] = 8'((value < 0) ? 0 : ((value > 255) ? 255 : value));
        end
    endfunction

    function void fill(int x0, int y0, int w, int h, int value);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++)
          put(x, y, value);
    endfunction

    // Stripes of 2 to 6 pixels whose gradient points along the angle
    function void add_bars(crp_random rng, int x0, int y0, int w, int h, real angle, int dark, int light);
      real c = $cos(angle * PI / 180.0);
      real s = $sin(angle * PI / 180.0);
      real cx = x0 + w / 2.0;
      real cy = y0 + h / 2.0;
      int span = int'($sqrt(real'(w * w + h * h))) + 4;
      bit stripe[];
      int position = 0;
      bit shade = 0;
      stripe = new[2 * span + 1];
      while (position < 2 * span + 1) begin
        int run = rng.range(2, 6);
        for (int n = 0; n < run && position < 2 * span + 1; n++)
          stripe[position++] = shade;
        shade = !shade;
      end
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++) begin
          real u = (x - cx) * c + (y - cy) * s;
          int index = int'($floor(u)) + span;
          put(x, y, stripe[index] ? light : dark);
        end
    endfunction

    // Random square modules, as in a matrix code
    function void add_matrix(crp_random rng, int x0, int y0, int w, int h, int module_px, int dark, int light);
      int columns = (w + module_px - 1) / module_px;
      int rows = (h + module_px - 1) / module_px;
      bit modules[];
      modules = new[columns * rows];
      foreach (modules[n])
        modules[n] = rng.next() & 1;
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++)
          put(x, y, modules[((y - y0) / module_px) * columns + (x - x0) / module_px] ? light : dark);
    endfunction

    function void add_checker(int x0, int y0, int w, int h, int module_px, int dark, int light);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++)
          put(x, y, ((((x - x0) / module_px) + ((y - y0) / module_px)) % 2) ? light : dark);
    endfunction

    // Alternating columns (or rows) of one pixel period or more
    function void add_columns(int x0, int y0, int w, int h, int period, int dark, int light, bit along_rows = 0);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++)
          put(x, y, ((((along_rows ? (y - y0) : (x - x0)) / period) % 2) != 0) ? light : dark);
    endfunction

    // Linear ramp folded back at 0 and 255, so every window sees one slope
    function void add_ramp(int x0, int y0, int w, int h, int base, int step_x, int step_y);
      for (int y = y0; y < y0 + h; y++)
        for (int x = x0; x < x0 + w; x++) begin
          int value = base + step_x * (x - x0) + step_y * (y - y0);
          value = value % 510;
          if (value < 0)
            value += 510;
          if (value > 255)
            value = 510 - value;
          put(x, y, value);
        end
    endfunction
  endclass

  // Noise background with bar-like and matrix-like patches. The patches stay clean
  // because noise splits an edge at 0 or 90 degrees between two bins.
  function automatic crp_image make_scene(crp_random rng, int width, int height, int patches, int noise = 3);
    crp_image image = new(width, height, rng.range(90, 150));
    image.add_noise(rng, noise);
    for (int n = 0; n < patches; n++) begin
      int w = rng.range((width < 96) ? width : 96, (width < 224) ? width : 224);
      int h = (height < 128) ? height : rng.range(64, (height < 192) ? height : 192);
      int x0 = rng.range(0, width - w);
      int y0 = rng.range(0, height - h);
      int dark = rng.range(5, 70);
      int light = rng.range(170, 250);
      if (rng.chance(60))
        image.add_bars(rng, x0, y0, w, h, rng.range(0, 179), dark, light);
      else
        image.add_matrix(rng, x0, y0, w, h, rng.range(2, 6), dark, light);
    end
    return image;
  endfunction

  // EXPECTED RESULTS
  class crp_expected;
    int face;
    int number;
    int width;
    int height;
    logic [127:0] beats[$];
    int allocated;
    int overflow_cells;
    bit optional;                // may be discarded by a reset near its end
    bit matched;
    longint end_cycle;

    function new();
      optional = 0;
      matched = 0;
      end_cycle = 0;
    endfunction
  endclass

  function automatic crp_expected model_frame(int face, int number, crp_image image, int first, int last,
                                              logic [31:0] classify);
    crp_frame_model model = new(image.width, int'(classify[15:0]), int'(classify[19:16]), int'(classify[23:20]));
    crp_expected result = new();
    byte unsigned row[];
    for (int y = first; y <= last; y++) begin
      image.get_line(y, row);
      model.add_line(row);
    end
    model.finish(face, number & 16'hffff);
    result.face = face;
    result.number = number & 16'hffff;
    result.width = image.width;
    result.height = last - first + 1;
    result.beats = model.beats;
    result.allocated = model.allocated;
    result.overflow_cells = model.overflow_cells;
    return result;
  endfunction

  class crp_reply;
    int target;
    int address;
    int tag;
    logic [31:0] data;
    bit check_data;
    longint accept_cycle = -1;
    longint taken_cycle = -1;
    int latency = -1;            // cycles from acceptance to an idle port, where measured
    bit done;
    bit lost;
    logic [31:0] value;

    function new();
      check_data = 0;
      done = 0;
      lost = 0;
    endfunction
  endclass

  // SCOREBOARD
  class crp_scoreboard;
    crp_expected frames[4][$];
    crp_reply replies[$];
    bit allow_drops;
    int packets[4];
    int skipped[4];
    int boxes[4];
    int reply_margin = 64;       // core cycles a queued reply may wait for a packet boundary
    int order_margin = 400;      // core cycles between frame ends that must keep their order
    int served[$];               // faces of the box packets, in stream order

    function new();
      allow_drops = 0;
      for (int f = 0; f < 4; f++) begin
        packets[f] = 0;
        skipped[f] = 0;
        boxes[f] = 0;
      end
    endfunction

    function void push(crp_expected expected);
      frames[expected.face].push_back(expected);
    endfunction

    function int pending();
      int count = replies.size();
      for (int f = 0; f < 4; f++)
        count += frames[f].size();
      return count;
    endfunction

    function void remove(crp_expected expected);
      for (int n = 0; n < frames[expected.face].size(); n++)
        if (frames[expected.face][n] == expected) begin
          frames[expected.face].delete(n);
          return;
        end
    endfunction

    function void core_reset();
      foreach (replies[n])
        replies[n].lost = 1;
      replies.delete();
      for (int f = 0; f < 4; f++) begin
        frames[f].delete();
        packets[f] = 0;
        skipped[f] = 0;
      end
    endfunction

    function void show_packet(string title, logic [127:0] beats[$]);
      $display("  %s:", title);
      foreach (beats[n])
        $display("    %2d %s  %s", n, hex128(beats[n]), describe_beat(beats[n]));
    endfunction

    function void box_packet(logic [127:0] beats[$], longint cycle);
      int face = beats[0][123:122];
      int number = beats[0][121:106];
      crp_expected expected;
      int differ = -1;
      packets[face]++;
      while (frames[face].size() > 0) begin
        crp_expected oldest = frames[face][0];
        if (oldest.number == number || !(oldest.optional || allow_drops))
          break;
        if (!oldest.optional)
          skipped[face]++;
        void'(frames[face].pop_front());
      end
      if (frames[face].size() == 0) begin
        show_packet("received", beats);
        fail($sformatf("box packet of face %0d frame %0d was not expected", face, number));
        return;
      end
      expected = frames[face].pop_front();
      // Nested tests, since Verilator may evaluate both sides of && on an empty queue
      if (!allow_drops)
        for (int g = 0; g < 4; g++)
          if (g != face && frames[g].size() > 0) begin
            crp_expected other = frames[g][0];
            if (!other.optional && other.width == expected.width && other.height == expected.height &&
                other.end_cycle + order_margin < expected.end_cycle)
              fail($sformatf("face %0d frame %0d ended %0d cycles before face %0d frame %0d but is not served first",
                             g, other.number, expected.end_cycle - other.end_cycle, face, number));
          end
      for (int n = 0; n < beats.size() || n < expected.beats.size(); n++)
        if (differ < 0 && (n >= beats.size() || n >= expected.beats.size() || beats[n] !== expected.beats[n]))
          differ = n;
      if (differ >= 0) begin
        show_packet("expected", expected.beats);
        show_packet("received", beats);
        fail($sformatf("box packet of face %0d frame %0d (%0dx%0d) differs from the model at beat %0d",
                       face, expected.number, expected.width, expected.height, differ));
        return;
      end
      expected.matched = 1;
      served.push_back(face);
      boxes[face] += beats.size() - 1;
    endfunction

    function void reply(logic [127:0] beat, longint cycle);
      crp_reply pending_reply;
      logic [127:0] expected;
      if (replies.size() == 0) begin
        fail($sformatf("read reply with no read outstanding: %s", describe_beat(beat)));
        return;
      end
      pending_reply = replies.pop_front();
      expected = crp_reply_beat(pending_reply.target, pending_reply.address, pending_reply.tag,
                                pending_reply.check_data ? pending_reply.data : beat[31:0]);
      if (beat !== expected)
        fail($sformatf("read reply differs: expected %s (%s), received %s (%s)", hex128(expected),
                       describe_beat(expected), hex128(beat), describe_beat(beat)));
      pending_reply.value = beat[31:0];
      pending_reply.taken_cycle = cycle;
      pending_reply.done = 1;
    endfunction

    // A box packet may start only when no reply has been queued for long. A read
    // whose latency was measured is queued once that many cycles have passed.
    function void box_start(longint cycle, int face);
      crp_reply oldest;
      foreach (replies[n])
        if (replies[n].latency >= 0 && replies[n].accept_cycle >= 0
            && cycle - replies[n].accept_cycle >= replies[n].latency) begin
          fail($sformatf("header of face %0d at the port %0d cycles after a read was taken (tag %0d), whose reply reaches an idle port in %0d cycles",
                         face, cycle - replies[n].accept_cycle, replies[n].tag, replies[n].latency));
          return;
        end
      if (replies.size() == 0)
        return;
      oldest = replies[0];
      if (oldest.accept_cycle >= 0 && cycle - oldest.accept_cycle > reply_margin)
        fail($sformatf("box packet went ahead of the reply to a read taken %0d cycles before (target %0d address 0x%02h)",
                       cycle - oldest.accept_cycle, oldest.target, oldest.address));
    endfunction
  endclass

  // BOX STREAM MONITOR
  class crp_box_monitor;
    virtual crp_core_if vif;
    crp_scoreboard scoreboard;
    crp_random rng;
    int ready_percent = 75;
    int stall_per_mille = 1;
    int stall_max = 300;
    bit hold;
    bit armed;
    logic [127:0] packet[$];
    int box_beats;
    bit last_valid;
    bit last_ready;
    bit last_last;
    logic [127:0] last_data;
    int stall_left;
    int reset_edges;             // rising edges seen with core_rst_n low
    bit ready;                   // box_tready for the next cycle
    longint header_cycle[4];     // first cycle at the port of each face's latest header

    function new(virtual crp_core_if vif, crp_scoreboard scoreboard, crp_random rng);
      this.vif = vif;
      this.scoreboard = scoreboard;
      this.rng = rng;
      hold = 0;
      armed = 0;
      stall_left = 0;
      reset_edges = 0;
      ready = 0;
      foreach (header_cycle[f])
        header_cycle[f] = -1;
      flush();
    endfunction

    // Called on every rising core edge, before the design has acted on it
    function void step();
      sample();
      ready = next_ready();
    endfunction

    function bit next_ready();
      if (hold)
        return 0;
      if (stall_left > 0) begin
        stall_left--;
        return 0;
      end
      if (stall_max > 0 && rng.range(0, 999) < stall_per_mille) begin
        stall_left = rng.range(1, stall_max);
        return 0;
      end
      return rng.chance(ready_percent);
    endfunction

    function void flush();
      packet.delete();
      last_valid = 0;
    endfunction

    function void sample();
      logic valid = vif.box_tvalid;
      logic ready = vif.box_tready;
      logic last = vif.box_tlast;
      logic [127:0] data = vif.box_tdata;
      if (!armed) begin
        last_valid = 0;
        return;
      end
      // The assertion of core_rst_n reaches the port through the synchronizer,
      // so the stream may go on for that many edges and is then cut
      if (vif.rst_n !== 1'b1) begin
        reset_edges++;
        if (reset_edges > RESET_SYNC_CYCLES && valid !== 1'b0)
          fail($sformatf("box_tvalid is %b %0d edges into a core reset", valid, reset_edges));
        flush();
        return;
      end
      reset_edges = 0;
      if ($isunknown(valid)) begin
        fail("box_tvalid is unknown");
        return;
      end
      if (valid && ($isunknown(data) || $isunknown(last)))
        fail($sformatf("box_tdata or box_tlast unknown while valid: %s", hex128(data)));
      if (last_valid && !last_ready) begin
        if (!valid)
          fail("box_tvalid fell while box_tready was low");
        else if (data !== last_data || last !== last_last)
          fail($sformatf("box beat changed while box_tready was low: %s became %s", hex128(last_data), hex128(data)));
      end
      if (valid && !(last_valid && !last_ready) && packet.size() == 0 && data[127:124] == 4'd1) begin
        header_cycle[data[123:122]] = vif.cycle;
        scoreboard.box_start(vif.cycle, data[123:122]);
      end
      if (valid && ready)
        take(data, last);
      last_valid = valid;
      last_ready = ready;
      last_data = data;
      last_last = last;
    endfunction

    function void take(logic [127:0] data, logic last);
      int kind = data[127:124];
      if (packet.size() == 0) begin
        if (kind == 3) begin
          if (!last)
            fail("read reply without box_tlast");
          scoreboard.reply(data, vif.cycle);
          return;
        end
        if (kind != 1) begin
          fail($sformatf("packet starts with a beat of type %0d: %s", kind, hex128(data)));
          return;
        end
        box_beats = data[105:100];
        if (box_beats > 32)
          fail($sformatf("header announces %0d boxes", box_beats));
        packet.push_back(data);
        if (box_beats == 0) begin
          if (!last)
            fail("header without boxes lacks box_tlast");
          scoreboard.box_packet(packet, vif.cycle);
          packet.delete();
        end else if (last) begin
          fail($sformatf("box_tlast on a header that announces %0d boxes", box_beats));
          packet.delete();
        end
        return;
      end
      if (kind != 2 || data[123:122] != packet[0][123:122]) begin
        fail($sformatf("packets interleaved: %s inside the box packet of face %0d", describe_beat(data),
                       packet[0][123:122]));
        packet.delete();
        return;
      end
      packet.push_back(data);
      if (packet.size() == box_beats + 1) begin
        if (!last)
          fail("last box beat lacks box_tlast");
        scoreboard.box_packet(packet, vif.cycle);
        packet.delete();
      end else if (last) begin
        fail($sformatf("box_tlast on box %0d of %0d", packet.size() - 1, box_beats));
        packet.delete();
      end
    endfunction
  endclass

  // COMMAND DRIVER
  // Stepped on every core edge like the monitor. Packets go out in the order they
  // were queued, so tasks of several threads may queue them at once.
  class crp_command_packet;
    logic [31:0] beats[$];
    bit lasts[$];
    bit no_gaps;
    crp_reply reply;
    int beat;
    bit done;
    bit complete;
    longint taken_cycle = -1;    // cycle in which the last beat was taken

    function new();
      no_gaps = 0;
      reply = null;
      beat = 0;
      done = 0;
      complete = 0;
    endfunction
  endclass

  class crp_command_driver;
    virtual crp_core_if vif;
    crp_scoreboard scoreboard;
    crp_random rng;
    real period;                 // core clock period, for the waits of tasks
    int gap_percent = 20;
    int reply_timeout = 40000;
    bit abort;
    int next_tag;
    crp_command_packet queue[$];
    bit presented;               // the first packet has a beat on the port
    logic [31:0] tdata;          // beat for the next cycle
    bit tvalid;
    bit tlast;

    function new(virtual crp_core_if vif, crp_scoreboard scoreboard, crp_random rng, real period);
      this.vif = vif;
      this.scoreboard = scoreboard;
      this.rng = rng;
      this.period = period;
      abort = 0;
      next_tag = 0;
      presented = 0;
      quiet();
    endfunction

    function void quiet();
      tvalid = 0;
      tlast = 0;
      tdata = 0;
    endfunction

    function logic [31:0] header(int opcode, int target, int address, int tag);
      logic [7:0] reserved = 8'(rng.next());
      return {4'(opcode), 4'(target), 8'(tag), reserved, 8'(address)};
    endfunction

    function void finish(crp_command_packet packet, bit complete);
      packet.done = 1;
      packet.complete = complete;
      void'(queue.pop_front());
    endfunction

    // Beat taken on the rising edge
    function void rise();
      crp_command_packet packet;
      if (abort) begin
        while (queue.size() > 0)
          finish(queue[0], 0);
        presented = 0;
        return;
      end
      if (queue.size() == 0 || !presented)
        return;
      packet = queue[0];
      if (vif.cmd_tvalid === 1'b1 && vif.cmd_tready === 1'b1 && vif.rst_n === 1'b1) begin
        presented = 0;
        if (packet.beat == packet.beats.size() - 1) begin
          packet.taken_cycle = vif.cycle;
          if (packet.reply != null)
            packet.reply.accept_cycle = vif.cycle;
        end
        packet.beat++;
        if (packet.beat == packet.beats.size())
          finish(packet, 1);
      end
    endfunction

    // Next beat on the falling edge
    function void fall();
      crp_command_packet packet;
      if (abort) begin
        while (queue.size() > 0)
          finish(queue[0], 0);
        presented = 0;
      end
      if (presented)
        return;
      if (queue.size() == 0) begin
        quiet();
        return;
      end
      packet = queue[0];
      if (!packet.no_gaps && rng.chance(gap_percent)) begin
        tvalid = 0;
        tdata = rng.next();
        tlast = rng.next() & 1;
        return;
      end
      tdata = packet.beats[packet.beat];
      tlast = packet.lasts[packet.beat];
      tvalid = 1;
      presented = 1;
    endfunction

    task wait_done(crp_command_packet packet);
      while (!packet.done)
        #(period);
    endtask

    task packet(logic [31:0] beats[$], bit lasts[$], input bit no_gaps = 0);
      crp_command_packet item = new();
      item.beats = beats;
      item.lasts = lasts;
      item.no_gaps = no_gaps;
      queue.push_back(item);
      wait_done(item);
    endtask

    function crp_command_packet write_packet(int target, int address, logic [31:0] data, bit no_gaps);
      crp_command_packet item = new();
      item.beats = '{header(OP_WRITE, target, address, rng.next()), data};
      item.lasts = '{1'b0, 1'b1};
      item.no_gaps = no_gaps;
      queue.push_back(item);
      return item;
    endfunction

    task write(int target, int address, logic [31:0] data, input bit no_gaps = 0);
      crp_command_packet item = write_packet(target, address, data, no_gaps);
      wait_done(item);
    endtask

    function crp_command_packet read_packet(int target, int address, bit check_data, logic [31:0] data,
                                            bit no_gaps);
      crp_command_packet item = new();
      crp_reply handle = new();
      handle.target = target;
      handle.address = address;
      handle.tag = next_tag;
      handle.check_data = check_data;
      handle.data = data;
      next_tag = (next_tag + 1) % 256;
      scoreboard.replies.push_back(handle);
      item.beats = '{header(OP_READ, target, address, handle.tag)};
      item.lasts = '{1'b1};
      item.no_gaps = no_gaps;
      item.reply = handle;
      queue.push_back(item);
      return item;
    endfunction

    // Queues a read and returns once it is taken. The reply lands in the handle.
    task read_start(int target, int address, output crp_reply handle, input bit check_data = 0,
                    input logic [31:0] data = 0, input bit no_gaps = 0);
      crp_command_packet item = read_packet(target, address, check_data, data, no_gaps);
      handle = item.reply;
      wait_done(item);
    endtask

    task read_wait(crp_reply handle);
      int cycles = 0;
      while (!handle.done && !handle.lost && cycles < reply_timeout) begin
        #(4 * period);
        cycles += 4;
      end
      if (!handle.done && !handle.lost)
        fail($sformatf("no reply to the read of target %0d address 0x%02h (tag %0d) within %0d cycles",
                       handle.target, handle.address, handle.tag, reply_timeout));
    endtask

    task read(int target, int address, output logic [31:0] data);
      crp_reply handle;
      read_start(target, address, handle);
      read_wait(handle);
      data = handle.value;
    endtask

    task read_check(int target, int address, logic [31:0] data);
      crp_reply handle;
      read_start(target, address, handle, 1, data);
      read_wait(handle);
    endtask
  endclass

  // PIXEL PORT DRIVER
  // The bench calls step() once a cycle, at the point where the port changes, and
  // drives the fields it leaves. Tasks queue jobs and poll for their end.
  class crp_pixel_job;
    int kind;                    // 0 lines of an image, 1 idle words, 2 words without SOL
    crp_image image;
    int first;
    int last;
    bit with_eof;
    int count;
    int y;
    int k;
    bit done;
    bit complete;
    realtime end_time;
    bit expect_packet;           // the bench models the frame when it ends
    int model_first;             // first line of the frame as the face sees it
    logic [31:0] classify;
    int epoch;
    crp_expected expected;

    function new();
      y = 0;
      k = 0;
      done = 0;
      complete = 0;
      expect_packet = 0;
      expected = null;
    endfunction
  endclass

  class crp_pixel_driver;
    crp_random rng;
    bit use_lo;
    int gap_percent;
    bit junk_when_idle = 1;
    int junk_after_line;         // valid words without SOL after every line
    bit abort;
    longint words_sent;
    int error_line = -1;         // one framing fault in the next frame
    int error_word;
    int error_kind;              // 1 SOL inside the line, 2 EOF inside the line, 3 line cut short
    crp_pixel_job jobs[$];
    crp_pixel_job ended;         // job that ended in the last step
    int junk_left;
    logic [63:0] data;           // word for the current cycle
    bit valid;
    bit sol;
    bit eof;

    function new(crp_random rng);
      this.rng = rng;
      use_lo = 0;
      gap_percent = 0;
      junk_after_line = 0;
      abort = 0;
      words_sent = 0;
      junk_left = 0;
      ended = null;
      quiet();
    endfunction

    function void quiet();
      valid = 0;
      sol = 0;
      eof = 0;
      data = 0;
    endfunction

    function void idle_word();
      valid = 0;
      if (junk_when_idle) begin
        data = {rng.next(), rng.next()};
        sol = rng.next() & 1;
        eof = rng.next() & 1;
      end else begin
        sol = 0;
        eof = 0;
      end
    endfunction

    function void word(logic [63:0] value, bit first_word, bit last_word);
      data = value;
      sol = first_word;
      eof = last_word;
      valid = 1;
      words_sent++;
    endfunction

    function void finish(crp_pixel_job job, bit complete);
      job.done = 1;
      job.complete = complete;
      job.end_time = $realtime;
      ended = job;
      void'(jobs.pop_front());
    endfunction

    function int words_left(crp_pixel_job job);
      if (job.kind != 0)
        return job.count;
      return (job.last - job.y) * (job.image.width / 8) + job.image.width / 8 - job.k;
    endfunction

    function void step();
      crp_pixel_job job;
      int words;
      bit first_word;
      bit last_word;
      ended = null;
      if (jobs.size() == 0) begin
        idle_word();
        return;
      end
      job = jobs[0];
      if (abort) begin
        abort = 0;
        finish(job, 0);
        idle_word();
        return;
      end
      if (job.kind == 1) begin
        idle_word();
        job.count--;
        if (job.count <= 0)
          finish(job, 1);
        return;
      end
      if (job.kind == 2) begin
        word({rng.next(), rng.next()}, 0, rng.next() & 1);
        job.count--;
        if (job.count <= 0)
          finish(job, 1);
        return;
      end
      if (junk_left > 0) begin
        word({rng.next(), rng.next()}, 0, rng.next() & 1);
        junk_left--;
        if (junk_left == 0 && job.y > job.last)
          finish(job, 1);
        return;
      end
      if (gap_percent > 0 && rng.chance(gap_percent)) begin
        idle_word();
        return;
      end
      words = job.image.width / 8;
      first_word = job.k == 0;
      last_word = job.with_eof && job.y == job.last && job.k == words - 1;
      if (job.y == error_line && job.k == error_word) begin
        error_line = -1;
        if (error_kind == 1)
          first_word = 1;
        if (error_kind == 2)
          last_word = 1;
        if (error_kind == 3) begin
          job.k = 0;
          job.y++;
          first_word = 1;
        end
      end
      word(job.image.word(job.y, job.k), first_word, last_word);
      job.k++;
      if (job.k == words) begin
        job.k = 0;
        job.y++;
        junk_left = junk_after_line;
      end
      if (job.y > job.last && junk_left == 0)
        finish(job, 1);
    endfunction

    function crp_pixel_job lines_job(crp_image image, int first, int last, bit with_eof);
      crp_pixel_job job = new();
      job.kind = 0;
      job.image = image;
      job.first = first;
      job.last = last;
      job.with_eof = with_eof;
      job.y = first;
      job.k = 0;
      job.model_first = first;
      return job;
    endfunction

    function void submit(crp_pixel_job job);
      jobs.push_back(job);
    endfunction

    // Returns once at most margin words of the job are left, or it has ended.
    // Precise, it returns within 50 ps of the end, for sweeps timed from it.
    task wait_job(crp_pixel_job job, int margin = 0, bit precise = 0);
      while (!job.done) begin
        int left = words_left(job) - margin;
        real cycle = use_lo ? 6.4 : 3.2;
        if (margin > 0 && left <= 0)
          return;
        if (left > 2)
          #(((left > 64) ? 64 : left - 1) * cycle);
        else
          #(precise ? 0.05 : cycle);
      end
    endtask

    task send_lines(crp_image image, int first, int last, bit with_eof, output bit complete);
      crp_pixel_job job = lines_job(image, first, last, with_eof);
      submit(job);
      wait_job(job);
      complete = job.complete;
    endtask

    task idle(int cycles);
      crp_pixel_job job = new();
      job.kind = 1;
      job.count = cycles;
      submit(job);
      wait_job(job);
    endtask

    task junk(int words);
      crp_pixel_job job = new();
      job.kind = 2;
      job.count = words;
      submit(job);
      wait_job(job);
    endtask
  endclass

endpackage
