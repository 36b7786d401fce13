`timescale 1ns/1ps

module t1d_lane_tb;

  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 65536;
  localparam int PACKET_DEPTH = 1024;
  localparam int WORD_DEPTH = 65536;
  localparam int MESSAGE_LIMIT = 40;

  // the lane's counts in the interface, Lane ports
  localparam int RELEASE_TO_READY = 3;
  localparam int RELEASE_TO_TAKE = 4;
  localparam int WAKE_TO_TAKE = 2;
  localparam int BLANK_START = 14;
  localparam int BLANK_PASS = 7;
  localparam int BIST_READ_TO_FAIL = 3;
  localparam int CLEAR_TO_ZERO = 1;
  localparam int RELEASE_BEFORE_BEAT = 6;

  // one lane's share of the array's 250 Mbit/s
  localparam real LANE_SHARE_MBIT_S = 62.5;

  // March C- on 256 words, one operation a cycle
  localparam int MARCH_CYCLES = 2560;
  localparam int MARCH_READS = 5;

  // clock and reset
  real period_ns = 7.407;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;

  // lane ports
  logic in_valid = 1'b0;
  wire in_ready;
  logic [31:0] in_data = '0;
  logic in_hdr = 1'b0;
  logic in_last = 1'b0;
  logic [10:0] in_len = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [79:0] out_data;
  wire [15:0] out_tag;
  wire out_last;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_wbit = 1'b0;
  logic bist_ebit = 1'b0;
  logic bist_clear = 1'b0;
  wire [3:0] bist_fail;
  logic ctl_enable = 1'b1;
  wire ctl_free;
  wire ctl_busy;
  wire ctl_idle;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  t1d_lane dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_hdr(in_hdr),
    .in_last(in_last),
    .in_len(in_len),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .ctl_enable(ctl_enable),
    .ctl_free(ctl_free),
    .ctl_busy(ctl_busy),
    .ctl_idle(ctl_idle)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_name = "";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (rng_state == 0)
      rng_state = 1;
  end

  initial begin
    real high_ns;
    #0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(period_ns - high_ns) clk_core = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // random numbers, the same in every simulator
  function automatic int unsigned rand_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand_next() % (high - low + 1));
  endfunction

  function automatic int rand_pct();
    return int'(rand_next() % 100);
  endfunction

  // error reporting
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR [%0d] cycle %0d: %s", error_count, cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1)
      $display("ERROR further messages suppressed");
  endtask

  task automatic note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // case files
  logic [79:0] in_mem [0:IN_DEPTH];
  logic [99:0] out_mem [0:OUT_DEPTH];
  logic [63:0] block_mem [0:PACKET_DEPTH];
  int in_count = 0;
  int out_count = 0;
  int packet_count = 0;

  // the lane's words of each block, as the feeder makes them from beats
  logic [31:0] word_data [WORD_DEPTH];
  logic word_hdr [WORD_DEPTH];
  logic word_last [WORD_DEPTH];
  logic [10:0] word_len [WORD_DEPTH];
  int word_count = 0;

  // blocks that reach the lane
  int block_count = 0;
  int blk_first_word [PACKET_DEPTH];
  int blk_words [PACKET_DEPTH];
  int blk_bytes [PACKET_DEPTH];
  int blk_tag [PACKET_DEPTH];
  int blk_passes [PACKET_DEPTH];
  int blk_decisions [PACKET_DEPTH];
  int blk_width [PACKET_DEPTH];
  int blk_out_first [PACKET_DEPTH];
  int blk_out_beats [PACKET_DEPTH];
  bit blk_done [PACKET_DEPTH];
  longint blk_first_cycle [PACKET_DEPTH];
  longint blk_last_cycle [PACKET_DEPTH];
  longint blk_first_out_cycle [PACKET_DEPTH];

  task automatic add_word(input logic [31:0] data, input logic hdr, input logic last, input logic [10:0] len);
    word_data[word_count] = data;
    word_hdr[word_count] = hdr;
    word_last[word_count] = last;
    word_len[word_count] = len;
    word_count++;
  endtask

  // the feeder's split of a packet into words: two header words, then the segment's low and
  // high halves until the segment length is reached, the last one carrying min(R, L)
  task automatic add_packet_words(input int first_beat, input int beats);
    logic [63:0] header;
    int length;
    int sent;
    bit ended;
    header = in_mem[first_beat][63:0];
    length = int'(header[54:44]);
    add_word(header[31:0], 1'b1, 1'b0, 11'd0);
    add_word(header[63:32], 1'b1, beats == 1 || length == 0, 11'd0);
    ended = length == 0;
    sent = 0;
    for (int b = 1; b < beats && !ended; b++) begin
      logic [79:0] entry;
      int count;
      bit last;
      bit low_ends;
      bit high_write;
      entry = in_mem[first_beat + b];
      last = entry[72];
      count = last ? $countones(entry[71:64]) : 8;
      low_ends = sent + (count > 4 ? 4 : count) >= length;
      high_write = count > 4 && !low_ends;
      if (count != 0 || last)
        add_word(entry[31:0], 1'b0, low_ends || (last && !high_write),
                 11'(low_ends ? length : sent + count));
      if (high_write)
        add_word(entry[63:32], 1'b0, sent + count >= length || last,
                 11'(sent + count >= length ? length : sent + count));
      ended = (count != 0 && low_ends) || (high_write && sent + count >= length);
      sent += count;
    end
  endtask

  task automatic load_case(input string name);
    string path;
    int beat;
    case_name = name;
    for (int i = 0; i <= IN_DEPTH; i++)
      in_mem[i] = 'x;
    for (int i = 0; i <= PACKET_DEPTH; i++)
      block_mem[i] = 'x;
    path = {case_dir, "/", name, "_in.hex"};
    $readmemh(path, in_mem);
    path = {case_dir, "/", name, "_out.hex"};
    $readmemh(path, out_mem);
    path = {case_dir, "/", name, "_blocks.hex"};
    $readmemh(path, block_mem);
    // in two states a missing file leaves a count of 0, which the range check below fails
    if ($isunknown(in_mem[0]) || $isunknown(out_mem[0]) || $isunknown(block_mem[0])) begin
      fail($sformatf("case %s: a file is missing or has no count line", name));
      finish_run();
    end
    in_count = int'(in_mem[0]);
    out_count = int'(out_mem[0]);
    packet_count = int'(block_mem[0]);
    if (in_count > IN_DEPTH || out_count > OUT_DEPTH || packet_count >= PACKET_DEPTH || packet_count == 0) begin
      fail($sformatf("case %s: counts out of range (%0d beats in, %0d out, %0d packets)", name, in_count, out_count, packet_count));
      finish_run();
    end

    // packets dropped by the feeder never reach a lane
    beat = 1;
    word_count = 0;
    block_count = 0;
    for (int p = 0; p < packet_count; p++) begin
      logic [63:0] info;
      logic [63:0] header;
      int first;
      int beats;
      info = block_mem[p + 1];
      first = beat;
      if (beat > in_count) begin
        fail($sformatf("case %s: input ends before packet %0d", name, p));
        finish_run();
      end
      header = in_mem[beat][63:0];
      while (beat <= in_count && in_mem[beat][72] !== 1'b1)
        beat++;
      if (beat > in_count) begin
        fail($sformatf("case %s: packet %0d has no tlast", name, p));
        finish_run();
      end
      beat++;
      beats = beat - first;
      if (header[15:0] != info[15:0])
        fail($sformatf("case %s: packet %0d header tag %04h, blocks file %04h", name, p, header[15:0], info[15:0]));
      if (info[22] || info[23])
        continue;
      blk_first_word[block_count] = word_count;
      add_packet_words(first, beats);
      blk_words[block_count] = word_count - blk_first_word[block_count];
      blk_bytes[block_count] = beats == 1 ? 0 : 8 * (beats - 2) + $countones(in_mem[beat - 1][71:64]);
      blk_tag[block_count] = int'(info[15:0]);
      blk_passes[block_count] = int'(info[21:16]);
      blk_decisions[block_count] = int'(info[47:32]);
      blk_width[block_count] = int'(header[23:18]);
      blk_out_beats[block_count] = int'(info[63:48]);
      blk_out_first[block_count] = 1;
      if (block_count > 0)
        blk_out_first[block_count] = blk_out_first[block_count - 1] + blk_out_beats[block_count - 1];
      if (blk_out_beats[block_count] != int'(header[23:18]) * ((int'(header[29:24]) + 3) / 4))
        fail($sformatf("case %s: packet %0d has %0d beats in the blocks file", name, p, blk_out_beats[block_count]));
      block_count++;
    end
    if (beat != in_count + 1)
      fail($sformatf("case %s: %0d input beats left after the last packet", name, in_count + 1 - beat));
    if (block_count == 0 || blk_out_first[block_count - 1] + blk_out_beats[block_count - 1] != out_count + 1)
      fail($sformatf("case %s: blocks file and output file disagree on the output beats", name));
    for (int b = 0; b < block_count; b++)
      for (int i = 0; i < blk_out_beats[b]; i++) begin
        logic [99:0] entry;
        entry = out_mem[blk_out_first[b] + i];
        if (entry[95:80] != 16'(blk_tag[b]) || entry[96] != (i == blk_out_beats[b] - 1))
          fail($sformatf("case %s: output beat %0d of block %04h disagrees with the blocks file", name, i, blk_tag[b]));
      end
    if (error_count != 0)
      finish_run();
    clear_progress();
    note($sformatf("case %s: %0d packets, %0d blocks for the lane in %0d words, %0d output beats",
                   name, packet_count, block_count, word_count, out_count));
  endtask

  task automatic clear_progress();
    for (int b = 0; b < block_count; b++) begin
      blk_done[b] = 1'b0;
      blk_first_cycle[b] = -1;
      blk_last_cycle[b] = -1;
      blk_first_out_cycle[b] = -1;
    end
  endtask

  // An empty segment reads as 0xFF bytes, whose code bits decode to 0 in every pass, so a
  // header alone makes a block of zeros of any size and any number of passes
  task automatic add_blank_block(input int width, input int height, input int passes, output int b);
    logic [63:0] header;
    b = block_count;
    header = '0;
    header[15:0] = 16'(16'hB000 + b);
    header[23:18] = 6'(width);
    header[29:24] = 6'(height);
    header[37:34] = 4'd12;
    header[43:38] = 6'(passes);
    blk_first_word[b] = word_count;
    add_word(header[31:0], 1'b1, 1'b0, 11'd0);
    add_word(header[63:32], 1'b1, 1'b1, 11'd0);
    blk_words[b] = 2;
    blk_bytes[b] = 0;
    blk_tag[b] = int'(header[15:0]);
    blk_passes[b] = passes;
    blk_decisions[b] = 0;
    blk_width[b] = width;
    blk_out_first[b] = out_count + 1;
    blk_out_beats[b] = width * ((height + 3) / 4);
    for (int i = 0; i < blk_out_beats[b]; i++)
      out_mem[out_count + 1 + i] = {3'b0, 1'(i == blk_out_beats[b] - 1), header[15:0], 80'h0};
    out_count += blk_out_beats[b];
    block_count++;
    blk_done[b] = 1'b0;
    blk_first_cycle[b] = -1;
    blk_last_cycle[b] = -1;
    blk_first_out_cycle[b] = -1;
  endtask

  // inputs change on the falling edge and outputs are sampled on the rising edge
  real drive_time = -1.0;

  task automatic drive_point();
    if ($realtime != drive_time)
      @(negedge clk_core);
    drive_time = $realtime;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // driver
  int expect_queue [$];
  bit drv_abort = 1'b0;
  int drv_block = -1;
  int drv_word = 0;
  int gap_pct = 0;
  int header_gap_pct = 0;
  bit junk = 1'b0;
  longint stream_bytes = 0;
  longint first_word_cycle = -1;
  longint last_out_cycle = -1;
  longint words_taken = 0;
  longint header_gaps = 0;

  // The lane reads in_len only with in_last and no byte past it, so both carry junk where the
  // feeder would leave stale values
  task automatic offer_word(input int w, input int index, input int b);
    logic [31:0] data;
    logic [10:0] len;
    data = word_data[w];
    len = word_len[w];
    if (junk) begin
      if (!word_last[w]) begin
        len = 11'(rand_next());
      end else if (!word_hdr[w]) begin
        for (int i = 0; i < 4; i++)
          if (4 * (index - 2) + i >= int'(len))
            data[8 * i +: 8] = 8'(rand_next());
      end
    end
    in_data = data;
    in_hdr = word_hdr[w];
    in_last = word_last[w];
    in_len = len;
    in_valid = 1'b1;
  endtask

  task automatic gap_cycle();
    drive_point();
    in_valid = 1'b0;
    if (junk) begin
      in_data = rand_next();
      in_hdr = rand_next() % 2;
      in_last = rand_next() % 2;
      in_len = 11'(rand_next());
    end
    @(posedge clk_core);
  endtask

  // offers a block's words with random gaps before any of them, header words included, and
  // returns early with aborted set when the core reset cuts it off
  task automatic send_block(input int b, output bit aborted);
    aborted = 1'b0;
    drv_block = b;
    for (int i = 0; i < blk_words[b]; i++) begin
      int w;
      w = blk_first_word[b] + i;
      if (i == 1 && rand_pct() < header_gap_pct) begin
        header_gaps++;
        gap_cycle();
      end
      while (gap_pct > 0 && rand_pct() < gap_pct) begin
        gap_cycle();
        if (drv_abort) begin
          aborted = 1'b1;
          return;
        end
      end
      drive_point();
      offer_word(w, i, b);
      drv_word = i;
      do begin
        @(posedge clk_core);
        if (drv_abort) begin
          drive_point();
          in_valid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end while (in_ready !== 1'b1);
      words_taken++;
      if (i == 0) begin
        blk_first_cycle[b] = cycle;
        blk_done[b] = 1'b0;
        expect_queue.push_back(b);
        if (first_word_cycle < 0)
          first_word_cycle = cycle;
      end
      if (word_last[w]) begin
        blk_last_cycle[b] = cycle;
        stream_bytes += blk_bytes[b];
      end
    end
    drive_point();
    in_valid = 1'b0;
    drv_block = -1;
  endtask

  // a word held until taken
  logic [44:0] in_previous = '0;
  bit in_previous_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (in_previous_waiting && rst_core_n === 1'b1 && !drv_abort)
      assert (in_valid === 1'b1 && {in_hdr, in_last, in_len, in_data} === in_previous)
      else fail("bench changed a word before it was taken");
    in_previous_waiting = in_valid === 1'b1 && in_ready !== 1'b1 && rst_core_n === 1'b1;
    in_previous = {in_hdr, in_last, in_len, in_data};
  end

  // output ready
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCHES = 3;
  int ready_mode = READY_HIGH;
  int ready_pct = 70;
  int stretch_left = 0;
  int stretch_kind = 0;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_LOW: out_ready <= 1'b0;
      READY_HIGH: out_ready <= 1'b1;
      READY_RANDOM: out_ready <= rand_pct() < ready_pct;
      default: begin
        if (stretch_left == 0) begin
          stretch_kind = rand_range(0, 3);
          stretch_left = rand_range(100, 600);
        end
        stretch_left--;
        case (stretch_kind)
          0: out_ready <= 1'b0;
          1: out_ready <= ~out_ready;
          2: out_ready <= 1'b1;
          default: out_ready <= rand_pct() < 50;
        endcase
      end
    endcase
  end

  // random lane enable, which only moves ctl_free
  bit enable_random = 1'b0;

  always @(negedge clk_core)
    if (enable_random && rand_pct() < 3)
      ctl_enable <= ~ctl_enable;

  // output monitor
  int mon_block = -1;
  int mon_beat = 0;
  int mon_block_errors = 0;
  longint blocks_checked = 0;
  longint beats_checked = 0;
  longint data_mismatches = 0;
  longint unexpected_beats = 0;

  function automatic string coef_text(input logic [79:0] data);
    string text;
    text = "";
    for (int k = 0; k < 4; k++) begin
      logic signed [19:0] value;
      value = data[20 * k +: 20];
      text = {text, $sformatf(" %0d", value)};
    end
    return text;
  endfunction

  task automatic take_beat();
    logic [99:0] expected;
    int b;
    if (mon_block < 0) begin
      if (expect_queue.size() == 0) begin
        unexpected_beats++;
        fail($sformatf("unexpected beat, tag %04h last %0b", out_tag, out_last));
        return;
      end
      mon_block = expect_queue.pop_front();
      mon_beat = 0;
      mon_block_errors = 0;
      blk_first_out_cycle[mon_block] = cycle;
    end
    b = mon_block;
    expected = out_mem[blk_out_first[b] + mon_beat];
    if (out_tag !== expected[95:80])
      fail($sformatf("block %04h beat %0d: tag %04h", blk_tag[b], mon_beat, out_tag));
    if (out_data !== expected[79:0]) begin
      data_mismatches++;
      mon_block_errors++;
      if (mon_block_errors <= 3)
        fail($sformatf("block %04h (%0d) beat %0d (stripe %0d column %0d): expected%s seen%s",
                       blk_tag[b], b, mon_beat, mon_beat / blk_width[b], mon_beat % blk_width[b],
                       coef_text(expected[79:0]), coef_text(out_data)));
    end
    if (out_last !== expected[96])
      fail($sformatf("block %04h beat %0d of %0d: out_last %b", blk_tag[b], mon_beat, blk_out_beats[b], out_last));
    mon_beat++;
    beats_checked++;
    if (mon_beat == blk_out_beats[b] || out_last === 1'b1) begin
      if (mon_beat != blk_out_beats[b])
        fail($sformatf("block %04h ended after %0d of %0d beats", blk_tag[b], mon_beat, blk_out_beats[b]));
      if (mon_block_errors > 3)
        fail($sformatf("block %04h: %0d beats differ in all", blk_tag[b], mon_block_errors));
      blk_done[b] = 1'b1;
      blocks_checked++;
      last_out_cycle = cycle;
      mon_block = -1;
    end
  endtask

  logic [96:0] out_previous = '0;
  bit out_previous_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      out_previous_waiting = 1'b0;
    end else begin
      if (out_previous_waiting)
        assert (out_valid === 1'b1 && {out_last, out_tag, out_data} === out_previous)
        else fail($sformatf("beat changed or withdrawn before it was taken (tag %04h)", out_previous[95:80]));
      if (out_valid === 1'b1 && out_ready === 1'b1)
        take_beat();
      out_previous_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
      out_previous = {out_last, out_tag, out_data};
    end
  end

  // status outputs: the oldest block in the lane, from its first word on
  function automatic longint oldest_held();
    if (mon_block >= 0)
      return blk_first_cycle[mon_block];
    if (expect_queue.size() != 0)
      return blk_first_cycle[expect_queue[0]];
    return -1;
  endfunction

  bit idle_before = 1'b0;
  bit busy_before = 1'b1;
  bit enable_before = 1'b1;
  int core_edges_in_reset = 0;
  bit core_reset_seen = 1'b0;
  int core_edges_after_reset = 0;

  always @(posedge clk_core) begin
    longint held;
    if (rst_core_n !== 1'b1) begin
      core_edges_in_reset++;
      core_edges_after_reset = 0;
      core_reset_seen = 1'b1;
      // from a random start the synchronized reset can already be low, and the flops then take it on the first edge
      if (core_edges_in_reset >= 2)
        assert ({in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail} === 9'd0)
        else fail($sformatf("core reset: in_ready %b out_valid %b ctl_free %b ctl_busy %b ctl_idle %b bist_fail %h",
                            in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail));
      idle_before = 1'b0;
      busy_before = 1'b1;
    end else if (core_reset_seen) begin
      core_edges_in_reset = 0;
      core_edges_after_reset++;
      // only the four-state runs of lane-xcheck can fail these, because sign-off simulates in two states
      assert (!$isunknown({in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail}))
      else fail($sformatf("unknown output: in_ready %b out_valid %b ctl_free %b ctl_busy %b ctl_idle %b bist_fail %b",
                          in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail));
      if (out_valid === 1'b1)
        assert (!$isunknown({out_data, out_tag, out_last}))
        else fail("unknown beat while out_valid is high");
      if (core_edges_after_reset <= RELEASE_TO_READY)
        assert ({in_ready, out_valid, ctl_free, ctl_busy, ctl_idle} === 5'd0)
        else fail($sformatf("core reset release edge %0d: in_ready %b out_valid %b ctl_free %b ctl_busy %b ctl_idle %b",
                            core_edges_after_reset, in_ready, out_valid, ctl_free, ctl_busy, ctl_idle));

      // ctl_free follows ctl_enable an edge later, and is 1 with a free buffer and an empty lane
      if (core_edges_after_reset > RELEASE_TO_READY + 1) begin
        held = oldest_held();
        if (ctl_free === 1'b1 && !enable_before)
          fail("ctl_free 1 an edge after ctl_enable was 0");
        if (idle_before && ctl_idle === 1'b1) begin
          if (held >= 0 && held <= cycle - 3)
            fail($sformatf("ctl_idle 1 on two edges while block %04h is in the lane", blk_tag[mon_block >= 0 ? mon_block : expect_queue[0]]));
          if (out_valid === 1'b1)
            fail("ctl_idle 1 on two edges with out_valid 1");
          if (ctl_free !== enable_before)
            fail($sformatf("idle lane: ctl_free %b an edge after ctl_enable %b", ctl_free, enable_before));
          if (ctl_busy !== 1'b0)
            fail("ctl_busy and ctl_idle both 1");
        end
        if (!busy_before && ctl_busy === 1'b0 && held >= 0 && held <= cycle - 3)
          fail($sformatf("ctl_busy 0 on two edges while a block is in the lane (first word at cycle %0d)", held));
      end
      idle_before = ctl_idle === 1'b1;
      busy_before = ctl_busy === 1'b1;
    end
    enable_before = ctl_enable;
  end

  // watchdog
  always @(posedge clk_core)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles (block %0d word %0d offered, %0d blocks outstanding)",
                     watchdog_cycles, drv_block, drv_word, expect_queue.size() + (mon_block >= 0 ? 1 : 0)));
      finish_run();
    end

  // waits
  task automatic wait_all_done(input int max_cycles, input string what);
    longint start;
    start = cycle;
    while (expect_queue.size() != 0 || mon_block >= 0) begin
      @(posedge clk_core);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: %0d blocks still outstanding after %0d cycles", what,
                       expect_queue.size() + (mon_block >= 0 ? 1 : 0), max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_block_done(input int b, input int max_cycles);
    longint start;
    start = cycle;
    while (!blk_done[b]) begin
      @(posedge clk_core);
      if (cycle - start > max_cycles) begin
        fail($sformatf("block %04h (%0d) not out after %0d cycles", blk_tag[b], b, max_cycles));
        return;
      end
    end
  endtask

  task automatic forget_outstanding();
    expect_queue.delete();
    mon_block = -1;
  endtask

  task automatic send_range(input int first, input int last);
    bit aborted;
    for (int b = first; b <= last; b++) begin
      send_block(b, aborted);
      if (aborted)
        return;
    end
  endtask

  task automatic send_one_at_a_time(input int first, input int last);
    bit aborted;
    for (int b = first; b <= last; b++) begin
      send_block(b, aborted);
      wait_block_done(b, 200000);
      core_cycles(4);
    end
  endtask

  task automatic finish_range(input int first, input int last, input string what);
    wait_all_done(400000, what);
    core_cycles(50);
    for (int b = first; b <= last; b++)
      if (!blk_done[b])
        fail($sformatf("%s: block %04h (%0d) never checked", what, blk_tag[b], b));
  endtask

  task automatic finish_checks(input string what);
    finish_range(0, block_count - 1, what);
  endtask

  // decode time against D/1.5 + 64 a pass, from the last word to the first beat
  real budget_worst = 0.0;
  int budget_blocks = 0;
  string budget_worst_block = "";

  task automatic report_budget();
    for (int b = 0; b < block_count; b++) begin
      longint cycles;
      real budget;
      real pct;
      if (blk_passes[b] < 1 || !blk_done[b])
        continue;
      cycles = blk_first_out_cycle[b] - blk_last_cycle[b];
      budget = blk_passes[b] * 64.0 + blk_decisions[b] / 1.5;
      pct = 100.0 * cycles / budget;
      budget_blocks++;
      if (pct > budget_worst) begin
        budget_worst = pct;
        budget_worst_block = $sformatf("block %04h of case %s, %0d cycles against %0.1f", blk_tag[b], case_name, cycles, budget);
      end
      $display("BUDGET %s block %04h passes %0d decisions %0d bytes %0d cycles %0d budget %0.1f pct %0.1f",
               case_name, blk_tag[b], blk_passes[b], blk_decisions[b], blk_bytes[b], cycles, budget, pct);
      if (pct > 100.0)
        fail($sformatf("%s: block %04h decoded in %0d cycles, over its budget of %0.1f", case_name, blk_tag[b], cycles, budget));
    end
  endtask

  bit finished = 1'b0;

  // nothing of the run may follow the verdict line
  task automatic finish_run();
    if (finished)
      forever @(posedge clk_core);
    finished = 1'b1;
    $display("SUMMARY test %s case %s seed %0d period_ns %0.3f", test_name, case_name, seed, period_ns);
    $display("SUMMARY words taken %0d (%0d gaps between header words), blocks checked %0d, beats checked %0d",
             words_taken, header_gaps, blocks_checked, beats_checked);
    $display("SUMMARY data mismatches %0d, unexpected beats %0d, outstanding blocks %0d, errors %0d",
             data_mismatches, unexpected_beats, expect_queue.size() + (mon_block >= 0 ? 1 : 0), error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever @(posedge clk_core);
  endtask

  task automatic reset_core(input int cycles);
    #0.5;
    rst_core_n = 1'b0;
    core_cycles(cycles);
    #1.1;
    rst_core_n = 1'b1;
    core_cycles(RELEASE_TO_READY + 2);
  endtask

  // tests

  // The whole workload case through one lane, words back to back and the port always ready.
  // Once the stream runs, a block's decode starts when the one before it ends, a few cycles
  // ahead of that block's first beat, so the interval between first beats is the lane's
  // sustained time a block.
  task automatic test_workload();
    real mbit_s;
    real worst;
    longint cycles;
    watchdog_cycles = 1200000;
    load_case("workload");
    ready_mode = READY_HIGH;
    send_range(0, block_count - 1);
    finish_checks("workload");
    cycles = last_out_cycle - first_word_cycle;
    mbit_s = 8.0 * stream_bytes * (1000.0 / period_ns) / cycles;
    worst = 0.0;
    for (int b = 1; b < block_count; b++) begin
      longint from;
      real pct;
      from = blk_first_out_cycle[b - 1] > blk_last_cycle[b] ? blk_first_out_cycle[b - 1] : blk_last_cycle[b];
      pct = 100.0 * (blk_first_out_cycle[b] - from) / (blk_passes[b] * 64.0 + blk_decisions[b] / 1.5);
      if (pct > worst)
        worst = pct;
    end
    note($sformatf("%0d segment bytes in %0d cycles, %0.3f bits a cycle", stream_bytes, cycles, 8.0 * stream_bytes / cycles));
    if (mbit_s < LANE_SHARE_MBIT_S)
      fail($sformatf("workload: %0.1f Mbit/s, below the lane's share of %0.1f", mbit_s, LANE_SHARE_MBIT_S));
    $display("FIGURE stream_mbit_s %0.1f", mbit_s);
    $display("FIGURE lane_share_pct %0.1f", 100.0 * mbit_s / LANE_SHARE_MBIT_S);
    $display("FIGURE stream_budget_pct %0.2f", worst);
    $display("FIGURE stream_start_ns %0.1f", first_word_cycle * period_ns);
    $display("FIGURE stream_end_ns %0.1f", last_out_cycle * period_ns);
  endtask

  task automatic budget_case(input string name);
    load_case(name);
    ready_mode = READY_HIGH;
    send_one_at_a_time(0, block_count - 1);
    finish_checks(name);
    report_budget();
  endtask

  task automatic test_budget();
    watchdog_cycles = 3000000;
    budget_case("budget");
    budget_case("propagation");
    budget_case("paths");
    budget_case("sparse");
    budget_case("isolated");
    budget_case("stripes");
    budget_case("searched");
    budget_case("boundary");
    if (budget_blocks == 0)
      fail("no block with a coding pass for the budget figure");
    note($sformatf("worst of %0d blocks: %s, %0.2f%%", budget_blocks, budget_worst_block, budget_worst));
    $display("FIGURE block_budget_pct %0.2f", budget_worst);
  endtask

  task automatic stream_case(input string name, input int gaps, input int header_gaps_pct, input int mode, input int pct);
    load_case(name);
    gap_pct = gaps;
    header_gap_pct = header_gaps_pct;
    ready_mode = mode;
    ready_pct = pct;
    send_range(0, block_count - 1);
    finish_checks(name);
    gap_pct = 0;
    header_gap_pct = 0;
  endtask

  task automatic test_random();
    watchdog_cycles = 600000;
    junk = 1'b1;
    enable_random = 1'b1;
    stream_case("random", 30, 50, READY_RANDOM, 70);
    stream_case("random", 60, 100, READY_RANDOM, 30);
    stream_case("random", 5, 20, READY_RANDOM, 95);
    stream_case("errors", 30, 50, READY_STRETCHES, 0);
    enable_random = 1'b0;
    ctl_enable = 1'b1;
  endtask

  task automatic test_limits();
    watchdog_cycles = 1200000;
    junk = 1'b1;
    stream_case("limits", 10, 50, READY_RANDOM, 85);
  endtask

  task automatic test_errors();
    watchdog_cycles = 600000;
    junk = 1'b1;
    stream_case("errors", 20, 50, READY_RANDOM, 70);
  endtask

  // the directed cases as the array sends them to one lane, then with gaps
  task automatic test_directed();
    bit aborted;
    watchdog_cycles = 1500000;
    load_case("directed");
    ready_mode = READY_LOW;
    send_block(0, aborted);
    core_cycles(200);
    ready_mode = READY_HIGH;
    send_range(1, block_count - 1);
    finish_checks("directed");
    junk = 1'b1;
    stream_case("paths", 20, 50, READY_RANDOM, 80);
  endtask

  task automatic test_gaps();
    watchdog_cycles = 1500000;
    junk = 1'b1;
    stream_case("directed", 60, 100, READY_RANDOM, 50);
    stream_case("sparse", 60, 100, READY_RANDOM, 50);
  endtask

  // A pass waits for the readout of the lane's previous block only before a column that the
  // readout has not read. A one-stripe block sent once the previous block's first 40 beats have
  // left therefore decodes as it does alone, and ends after the previous block has left.
  task automatic decode_beside_readout();
    bit aborted;
    int alone;
    int earlier;
    int beside;
    longint alone_cycles;
    longint beside_cycles;
    ready_mode = READY_HIGH;
    add_blank_block(32, 4, 34, alone);
    add_blank_block(32, 32, 1, earlier);
    add_blank_block(32, 4, 34, beside);
    core_cycles(20);
    send_block(alone, aborted);
    wait_block_done(alone, 20000);
    core_cycles(20);
    send_block(earlier, aborted);
    while (blk_first_out_cycle[earlier] < 0)
      @(posedge clk_core);
    core_cycles(40);
    send_block(beside, aborted);
    wait_block_done(earlier, 20000);
    wait_block_done(beside, 20000);
    alone_cycles = blk_first_out_cycle[alone] - blk_last_cycle[alone];
    beside_cycles = blk_first_out_cycle[beside] - blk_last_cycle[beside];
    if (beside_cycles != alone_cycles)
      fail($sformatf("a block beside the readout of a 32x32 block gave its first beat %0d cycles after its last word, %0d alone",
                     beside_cycles, alone_cycles));
    else
      note($sformatf("first beat %0d cycles after the last word beside a readout, and alone", beside_cycles));
  endtask

  task automatic test_backpressure();
    bit aborted;
    watchdog_cycles = 1500000;
    junk = 1'b1;
    load_case("random");
    ready_mode = READY_STRETCHES;
    gap_pct = 25;
    header_gap_pct = 50;
    for (int b = 0; b < block_count; b++) begin
      send_block(b, aborted);
      if (b % 4 == 3) begin
        // let the lane run dry and stop its clock
        wait_all_done(200000, "backpressure group");
        core_cycles(rand_range(50, 300));
      end else begin
        core_cycles(rand_range(0, 60));
      end
    end
    finish_checks("backpressure");
    gap_pct = 0;
    header_gap_pct = 0;

    // with the port nearly stopped the decode of a block catches up with the readout of the
    // block before it and must wait behind it
    load_case("budget");
    ready_mode = READY_RANDOM;
    ready_pct = 4;
    send_range(0, block_count - 1);
    finish_checks("slow port");
    decode_beside_readout();
  endtask

  // decode times of empty-segment blocks
  int blank_shapes [11][2] = '{'{1, 4}, '{1, 8}, '{1, 12}, '{1, 16}, '{1, 20}, '{1, 24}, '{1, 28}, '{1, 32},
                               '{32, 4}, '{17, 3}, '{5, 1}};

  task automatic blank_latency();
    bit aborted;
    int timed;
    ready_mode = READY_HIGH;
    timed = 0;
    foreach (blank_shapes[s]) begin
      int width;
      int height;
      int stripes;
      longint previous;
      width = blank_shapes[s][0];
      height = blank_shapes[s][1];
      stripes = (height + 3) / 4;
      previous = 0;
      for (int n = 0; n <= 4; n++) begin
        int b;
        longint cycles;
        int expected;
        add_blank_block(width, height, n, b);
        core_cycles(20);
        send_block(b, aborted);
        wait_block_done(b, 20000);
        cycles = blk_first_out_cycle[b] - blk_last_cycle[b];

        // the pass added last is a cleanup pass when n is 1 or 4
        expected = -1;
        if (n == 0)
          expected = BLANK_START;
        else if ((n - 1) % 3 == 0 && width == 1 && height == 4 * stripes)
          expected = int'(previous) + BLANK_PASS + stripes;
        else if ((n - 1) % 3 != 0 && stripes == 1)
          expected = int'(previous) + BLANK_PASS;
        if (expected >= 0) begin
          timed++;
          if (cycles != expected)
            fail($sformatf("empty segment, %0d by %0d, N = %0d: first beat %0d cycles after the last word, expected %0d",
                           width, height, n, cycles, expected));
        end
        previous = cycles;
      end
    end
    note($sformatf("%0d empty-segment blocks sent, %0d timed against a stated count", $size(blank_shapes) * 5, timed));
  endtask

  // edges from the edge after start to the one at which a word is taken
  task automatic time_first_word(input int b, output int edges);
    bit aborted;
    longint start;
    start = cycle;
    send_block(b, aborted);
    edges = int'(blk_first_cycle[b] - start);
  endtask

  task automatic test_ports();
    bit aborted;
    int edges;
    longint release_cycle;
    watchdog_cycles = 600000;
    load_case("budget");
    ready_mode = READY_HIGH;

    // a stopped lane takes the first word on the second edge that sees in_valid, a running
    // lane with a free buffer on the first
    core_cycles(20);
    if (ctl_idle !== 1'b1 || in_ready !== 1'b0)
      fail($sformatf("idle lane: ctl_idle %b in_ready %b", ctl_idle, in_ready));
    @(posedge clk_core);
    time_first_word(0, edges);
    if (edges != WAKE_TO_TAKE)
      fail($sformatf("stopped lane: first word taken on edge %0d after in_valid rose, expected %0d", edges, WAKE_TO_TAKE));
    else
      note($sformatf("stopped lane: first word taken on edge %0d", edges));
    core_cycles(30);
    @(posedge clk_core);
    time_first_word(1, edges);
    if (edges != 1)
      fail($sformatf("running lane: first word taken on edge %0d after in_valid rose, expected 1", edges));

    // Two blocks fill both buffers, so in_ready and ctl_free stay 0 until the first block's
    // decode ends, a fixed count before its first beat
    fork
      send_block(2, aborted);
      begin
        release_cycle = -1;
        while (blk_first_cycle[2] < 0) begin
          @(posedge clk_core);
          if (release_cycle < 0 && in_ready === 1'b1)
            release_cycle = cycle;
          if (release_cycle < 0 && cycle > blk_last_cycle[1] + 2 && ctl_free !== 1'b0)
            fail("ctl_free 1 with both buffers held");
        end
      end
    join
    wait_block_done(0, 50000);
    if (blk_first_out_cycle[0] - release_cycle != RELEASE_BEFORE_BEAT)
      fail($sformatf("both buffers held: in_ready rose %0d edges before the first beat, expected %0d",
                     blk_first_out_cycle[0] - release_cycle, RELEASE_BEFORE_BEAT));
    else
      note($sformatf("both buffers held: in_ready rose %0d edges before the first beat", RELEASE_BEFORE_BEAT));
    wait_all_done(50000, "both buffers");

    // a last word and the next header in consecutive cycles
    fork
      send_range(3, 4);
      begin
        while (blk_first_cycle[4] < 0)
          @(posedge clk_core);
        if (blk_first_cycle[4] != blk_last_cycle[3] + 1)
          fail($sformatf("next header taken %0d edges after a last word", blk_first_cycle[4] - blk_last_cycle[3]));
      end
    join
    wait_all_done(50000, "back to back");

    // ctl_enable moves ctl_free alone: a block is taken, decoded and sent with it low, and
    // ctl_free follows it on the next edge in each direction
    fork
      send_range(5, 6);
      begin
        while (blk_first_cycle[5] < 0)
          @(posedge clk_core);
        core_cycles(1);
        for (int k = 0; k < 6; k++) begin
          drive_point();
          ctl_enable = k % 2;
          @(posedge clk_core);
          #0.5;
          if (ctl_free !== 1'b0 && k % 2 == 0)
            fail("ctl_free 1 after the edge that saw ctl_enable fall, with a block arriving");
          @(posedge clk_core);
          #0.5;
          if (ctl_free !== 1'(k % 2))
            fail($sformatf("ctl_free %b two edges after ctl_enable %0d, with a block arriving", ctl_free, k % 2));
        end
        drive_point();
        ctl_enable = 1'b0;
      end
    join
    wait_all_done(50000, "ctl_enable low");
    core_cycles(5);
    if (ctl_free !== 1'b0 || ctl_idle !== 1'b1)
      fail($sformatf("idle with ctl_enable low: ctl_free %b ctl_idle %b", ctl_free, ctl_idle));
    drive_point();
    ctl_enable = 1'b1;
    @(posedge clk_core);
    #0.5;
    if (ctl_free !== 1'b1)
      fail("ctl_free 0 on the edge that saw ctl_enable rise on an idle lane");
    for (int b = 7; b < block_count; b++)
      send_block(b, aborted);
    finish_checks("ports");

    // exact decode times
    blank_latency();
    decode_beside_readout();
  endtask

  // core reset alone, in mid-traffic
  task automatic assert_reset_in_traffic(input string what);
    #2.1;
    rst_core_n = 1'b0;
    drv_abort = 1'b1;
    #0.5;
    if ({in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail} !== 9'd0)
      fail($sformatf("%s: in_ready %b out_valid %b ctl_free %b ctl_busy %b ctl_idle %b bist_fail %h before the next edge",
                     what, in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail));
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(posedge clk_core);
      #1.0;
      if ({in_ready, out_valid, ctl_free, ctl_busy, ctl_idle, bist_fail} !== 9'd0)
        fail($sformatf("%s, edge %0d: in_ready %b out_valid %b ctl_free %b ctl_busy %b ctl_idle %b",
                       what, edge_index, in_ready, out_valid, ctl_free, ctl_busy, ctl_idle));
    end
  endtask

  // The first word of block b is offered in reset or in the first cycle after it, and both
  // wait out the synchronizer: in_ready rises on the third edge after the release and the
  // word is taken on the fourth
  task automatic release_with_word(input int b, input bit offered_in_reset, input string what);
    int release_edges;
    bit aborted;
    blk_first_cycle[b] = -1;
    fork
      begin
        if (!offered_in_reset)
          wait (rst_core_n === 1'b1);
        send_block(b, aborted);
      end
      begin
        core_cycles(2);
        #3.3;
        rst_core_n = 1'b1;
        release_edges = 0;
        while (blk_first_cycle[b] < 0 && release_edges < 20) begin
          @(posedge clk_core);
          #0.5;
          release_edges++;
          if (out_valid !== 1'b0)
            fail($sformatf("%s: out_valid %b after release edge %0d", what, out_valid, release_edges));
          if (release_edges < RELEASE_TO_TAKE && in_ready !== (release_edges == RELEASE_TO_READY))
            fail($sformatf("%s: in_ready %b after release edge %0d, expected %b", what, in_ready, release_edges,
                           release_edges == RELEASE_TO_READY));
          if (release_edges == RELEASE_TO_READY && (ctl_free !== ctl_enable || ctl_idle !== 1'b1))
            fail($sformatf("%s: ctl_free %b ctl_idle %b after release edge %0d", what, ctl_free, ctl_idle, release_edges));
        end
        if (release_edges != RELEASE_TO_TAKE)
          fail($sformatf("%s: first word taken on edge %0d after the release, expected %0d", what, release_edges, RELEASE_TO_TAKE));
        else
          note($sformatf("%s: first word taken on edge %0d after the release", what, release_edges));
      end
    join
  endtask

  // the case's blocks with gaps and a random port, a reset once a block is half received and
  // another half sent, then every block not seen whole again
  task automatic reset_in_traffic(input bit offered_in_reset, input string what);
    bit resend [PACKET_DEPTH];
    int first_resend;
    int lost;
    longint start;
    bit aborted;
    clear_progress();
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    gap_pct = 10;
    header_gap_pct = 50;
    fork
      send_range(0, block_count - 1);
      begin
        start = cycle;
        do
          @(posedge clk_core);
        while (!(blocks_checked >= 3 && drv_block >= 0 && drv_word >= 3 && mon_block >= 0 && mon_beat >= 2) &&
               cycle - start < 200000);
        if (cycle - start >= 200000)
          fail($sformatf("%s: never saw a block received and a block sent at once", what));
        note($sformatf("%s with block %0d at word %0d and block %04h at beat %0d", what, drv_block, drv_word,
                       blk_tag[mon_block], mon_beat));
        assert_reset_in_traffic(what);
      end
    join

    lost = 0;
    first_resend = -1;
    for (int b = 0; b < block_count; b++) begin
      resend[b] = !blk_done[b];
      if (resend[b] && blk_first_cycle[b] >= 0)
        lost++;
      if (resend[b] && first_resend < 0)
        first_resend = b;
    end
    note($sformatf("%s: %0d blocks lost, %0d checked before it", what, lost, blocks_checked));
    forget_outstanding();
    drv_abort = 1'b0;
    gap_pct = 0;
    header_gap_pct = 0;
    release_with_word(first_resend, offered_in_reset, what);
    gap_pct = 10;
    header_gap_pct = 50;
    for (int b = first_resend + 1; b < block_count; b++)
      if (resend[b])
        send_block(b, aborted);
    finish_checks(what);
    gap_pct = 0;
    header_gap_pct = 0;
  endtask

  task automatic test_reset();
    watchdog_cycles = 800000;
    junk = 1'b1;
    load_case("random");
    reset_in_traffic(1'b1, "reset with a word offered in it");
    reset_in_traffic(1'b0, "reset with a word offered after it");
  endtask

  // Planted memory faults through the lane's own BIST port, one memory at a time, with
  // stuck-at-0 and stuck-at-1 bits and u_state's fault in the cell, in port A's read or in
  // port B's read
  localparam int FAULT_RUNS = 6;
  localparam int FAULT_MEMORY [FAULT_RUNS] = '{0, 1, 2, 3, 2, 2};
  localparam logic [7:0] FAULT_ADDRESS [FAULT_RUNS] = '{8'h00, 8'hFF, 8'h5A, 8'hA5, 8'hA5, 8'h00};
  localparam int FAULT_BIT [FAULT_RUNS] = '{0, 31, 15, 47, 0, 7};
  localparam bit FAULT_VALUE [FAULT_RUNS] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
  localparam logic [1:0] FAULT_PORTS [FAULT_RUNS] = '{2'b01, 2'b01, 2'b11, 2'b01, 2'b01, 2'b10};

  logic [3:0] fail_expected = '0;
  logic [3:0] fail_set_at [longint];
  longint clear_at = -1;
  bit bist_watch = 1'b0;
  bit bist_mismatch_seen = 1'b0;

  // bist_fail against the bench's own account, on every edge
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      fail_expected = '0;
      fail_set_at.delete();
      clear_at = -1;
    end else begin
      // a clear on the same edge as a compare wins
      if (fail_set_at.exists(cycle)) begin
        fail_expected |= fail_set_at[cycle];
        fail_set_at.delete(cycle);
      end
      if (clear_at == cycle)
        fail_expected = '0;
      if (bist_watch && bist_fail !== fail_expected && !bist_mismatch_seen) begin
        bist_mismatch_seen = 1'b1;
        fail($sformatf("bist_fail %b, expected %b", bist_fail, fail_expected));
      end
    end
  end

  int fault_memory = -1;
  logic [7:0] fault_address = '0;
  bit fault_value = 1'b0;

  // one operation, offered before the edge, with the clock running
  task automatic bist_op(input bit men, input bit wen, input bit ren, input logic [7:0] address, input bit wbit, input bit ebit,
                         input bit clear, output bit failing);
    drive_point();
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = address;
    bist_wbit = wbit;
    bist_ebit = ebit;
    bist_clear = clear;
    @(posedge clk_core);
    if (clear)
      clear_at = cycle + CLEAR_TO_ZERO + 1;
    failing = men && ren && !wen && fault_memory >= 0 && address == fault_address && ebit != fault_value;
    if (failing) begin
      longint due;
      due = cycle + BIST_READ_TO_FAIL + 1;
      if (!fail_set_at.exists(due))
        fail_set_at[due] = '0;
      fail_set_at[due][fault_memory] = 1'b1;
    end
  endtask

  // on a stopped lane bist_clear starts the clock and acts on the edge after
  task automatic bist_clear_stopped();
    drive_point();
    bist_clear = 1'b1;
    @(posedge clk_core);
    clear_at = cycle + 1 + CLEAR_TO_ZERO + 1;
    @(posedge clk_core);
    drive_point();
    bist_clear = 1'b0;
  endtask

  task automatic wait_stopped();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      @(posedge clk_core);
      quiet = ctl_idle === 1'b1 && in_valid === 1'b0 && bist_en === 1'b0 ? quiet + 1 : 0;
    end
  endtask

  // March C- as the array's sequencer runs it: bist_en and bist_clear for two cycles with no
  // operation, the march, sixteen cycles to flush, and bist_en low again
  // Operations, and the march given up when a reset comes. With clash set, a clear of one
  // cycle reaches bist_fail on the edge of the first failing compare from element 3 on, which
  // the clear must win.
  bit bist_abort = 1'b0;

  task automatic run_march(input string what, input bit clash);
    int clear_in;
    bit failing;
    wait_stopped();
    drive_point();
    bist_en = 1'b1;
    bist_clear_stopped();
    clear_in = -1;
    for (int element = 0; element < 6 && !bist_abort; element++)
      for (int step = 0; step < 256 && !bist_abort; step++) begin
        logic [7:0] address;
        bit down;
        down = element == 3 || element == 4;
        address = down ? 8'(255 - step) : 8'(step);
        for (int half = 0; half < 2; half++) begin
          bit read;
          read = half == 0;
          if ((read && element == 0) || (!read && element == 5))
            continue;
          bist_op(1'b1, !read, read, address, element == 1 || element == 3, element == 2 || element == 4, clear_in == 0, failing);
          if (clear_in >= 0)
            clear_in--;
          if (clash && failing && element >= 3) begin
            clear_in = 1;
            clash = 1'b0;
          end
        end
      end
    bist_op(1'b0, 1'b0, 1'b0, 8'h00, 1'b0, 1'b0, 1'b0, failing);
    if (!bist_abort)
      core_cycles(15);
    drive_point();
    bist_en = 1'b0;
    core_cycles(8);
  endtask

  task automatic bist_with_fault(input int run, input string what);
    int m;
    int expected_hits;
    for (int k = 0; k < 4; k++) begin
      sram_faults::armed[k] = 1'b0;
      sram_faults::hits[k] = 0;
    end
    fault_memory = -1;
    if (run >= 0) begin
      m = FAULT_MEMORY[run];
      sram_faults::armed[m] = 1'b1;
      sram_faults::address[m] = FAULT_ADDRESS[run];
      sram_faults::data_bit[m] = FAULT_BIT[run];
      sram_faults::stuck_value[m] = FAULT_VALUE[run];
      sram_faults::read_ports[m] = FAULT_PORTS[run];
      fault_memory = m;
      fault_address = FAULT_ADDRESS[run];
      fault_value = FAULT_VALUE[run];
    end
    bist_watch = 1'b1;
    bist_mismatch_seen = 1'b0;
    run_march(what, run == 0);
    if (run >= 0) begin
      if (bist_fail !== 4'(1 << m))
        fail($sformatf("%s: bist_fail %b after the march, expected %b", what, bist_fail, 4'(1 << m)));
      else
        note($sformatf("%s: bist_fail %b", what, bist_fail));
      expected_hits = MARCH_READS * (int'(FAULT_PORTS[run][0]) + int'(FAULT_PORTS[run][1]));
      if (sram_faults::hits[m] != expected_hits)
        fail($sformatf("%s: memory %0d read its planted address %0d times, expected %0d", what, m, sram_faults::hits[m], expected_hits));
      sram_faults::armed[m] = 1'b0;
    end else if (bist_fail !== 4'b0) begin
      fail($sformatf("%s: bist_fail %b", what, bist_fail));
    end
  endtask

  task automatic test_bist();
    bit aborted;
    string missing;
    longint start;
    watchdog_cycles = 600000;
    load_case("random");
    ready_mode = READY_HIGH;

    missing = "";
    for (int k = 0; k < 4; k++)
      if (!sram_faults::present[k])
        missing = {missing, $sformatf(" %0d", k)};
    if (missing != "") begin
      fail({"no memory model that can fail at bist_fail bits", missing});
      return;
    end

    // a clean march after traffic, then each memory failing in turn, each run cleared by the next
    send_range(0, 5);
    wait_all_done(200000, "before BIST");
    core_cycles(4);
    bist_with_fault(-1, "no fault");
    for (int run = 0; run < FAULT_RUNS; run++) begin
      bist_with_fault(run, $sformatf("fault %0d in memory %0d", run, FAULT_MEMORY[run]));

      // the flag holds with the lane stopped, and a clear of two cycles takes it
      core_cycles(20);
      if (bist_fail !== 4'(1 << FAULT_MEMORY[run]))
        fail($sformatf("bist_fail %b after 20 idle cycles, not held", bist_fail));
      if (run == 0) begin
        bist_clear_stopped();
        core_cycles(3);
        if (bist_fail !== 4'b0)
          fail($sformatf("bist_fail %b after a clear of two cycles on a stopped lane", bist_fail));
      end
    end
    bist_with_fault(-1, "no fault after faults");
    bist_watch = 1'b0;

    // blocks decode as before once the memories are back
    clear_progress();
    send_range(0, 9);
    finish_range(0, 9, "after BIST");

    // a core reset in a march with a fault seen clears bist_fail, and traffic resumes
    sram_faults::armed[FAULT_MEMORY[0]] = 1'b1;
    sram_faults::address[FAULT_MEMORY[0]] = FAULT_ADDRESS[0];
    sram_faults::data_bit[FAULT_MEMORY[0]] = FAULT_BIT[0];
    sram_faults::stuck_value[FAULT_MEMORY[0]] = FAULT_VALUE[0];
    sram_faults::read_ports[FAULT_MEMORY[0]] = FAULT_PORTS[0];
    fork
      run_march("march cut by a reset", 1'b0);
      begin
        start = cycle;
        while (bist_fail === 4'b0 && cycle - start < 4000)
          @(posedge clk_core);
        if (bist_fail === 4'b0)
          fail("march cut by a reset: no fault seen");
        core_cycles(100);
        #2.3;
        rst_core_n = 1'b0;
        bist_abort = 1'b1;
        #0.5;
        if (bist_fail !== 4'b0)
          fail($sformatf("bist_fail %b in reset", bist_fail));
        core_cycles(3);
        #1.9;
        rst_core_n = 1'b1;
      end
    join
    sram_faults::armed[FAULT_MEMORY[0]] = 1'b0;
    bist_abort = 1'b0;
    for (int k = 0; k < 20; k++) begin
      @(posedge clk_core);
      if (bist_fail !== 4'b0)
        fail($sformatf("bist_fail %b after a reset in BIST", bist_fail));
    end
    clear_progress();
    send_range(10, block_count - 1);
    finish_range(10, block_count - 1, "after a reset in BIST");
  endtask

  // main
  initial begin
    #0;
    $display("[%s] seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);
    reset_core(10);

    case (test_name)
      "workload": test_workload();
      "budget": test_budget();
      "random": test_random();
      "limits": test_limits();
      "errors": test_errors();
      "directed": test_directed();
      "gaps": test_gaps();
      "backpressure": test_backpressure();
      "ports": test_ports();
      "reset": test_reset();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
