`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_BEATS = 40000;
  localparam int MAX_WORDS = 80000;
  localparam int MAX_PACKETS = 512;
  localparam int MAX_OUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7035 clk = ~clk;

  // case files
  logic [79:0] beats [MAX_BEATS + 1];
  logic [99:0] expected [MAX_OUT + 1];
  logic [63:0] packets [MAX_PACKETS + 1];

  // lane words
  logic [31:0] word_data [MAX_WORDS];
  logic        word_hdr [MAX_WORDS];
  logic        word_last [MAX_WORDS];
  logic [10:0] word_len [MAX_WORDS];
  int          word_block [MAX_WORDS];
  int          word_count;

  // decoded blocks in input order
  int          block_tag [MAX_PACKETS];
  int          block_passes [MAX_PACKETS];
  int          block_decisions [MAX_PACKETS];
  int          block_beats [MAX_PACKETS];
  longint      block_last_in [MAX_PACKETS];
  longint      block_first_out [MAX_PACKETS];
  int          block_count;
  int          beat_total;

  // lane ports
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_hdr;
  logic        in_last;
  logic [10:0] in_len;
  logic        out_valid;
  logic        out_ready;
  logic [79:0] out_data;
  logic [15:0] out_tag;
  logic        out_last;
  logic [3:0]  bist_fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic        bist_ebit;
  logic        bist_clear;
  logic        ctl_free;
  logic        ctl_busy;
  logic        ctl_idle;
  logic [3:0]  scan_out;

  t1d_lane dut (
    .clk_core(clk),
    .rst_core_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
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
    .ctl_enable(1'b1),
    .ctl_free(ctl_free),
    .ctl_busy(ctl_busy),
    .ctl_idle(ctl_idle)
  );

  string  case_name;
  string  case_dir;
  int     serial;
  int     stall;
  int     seed;
  longint cycle;
  int     errors;

  // packets to lane words: dropped packets are skipped, the segment is cut to min(R, L)
  task automatic build_words();
    int     beat_count;
    int     packet_count;
    int     b;
    int     p;
    logic [7:0] bytes [1100];
    b = 1;
    p = 0;
    beat_count = int'(beats[0]);
    packet_count = int'(packets[0]);
    word_count = 0;
    block_count = 0;
    beat_total = 0;
    while (b <= beat_count) begin
      logic [63:0] header;
      logic [63:0] info;
      int          length;
      int          received;
      int          kept;
      int          segment_beats;
      header = beats[b][63:0];
      info = packets[p + 1];
      length = int'(header[54:44]);
      received = 0;
      segment_beats = 0;
      if (!beats[b][72]) begin
        int k;
        k = b + 1;
        forever begin
          int n;
          n = 8;
          if (beats[k][72]) begin
            n = $countones(beats[k][71:64]);
          end
          for (int i = 0; i < n; i++) begin
            if (received < 1100) begin
              bytes[received] = beats[k][8*i +: 8];
            end
            received++;
          end
          segment_beats++;
          if (beats[k][72]) break;
          k++;
        end
      end
      if (!info[22] && !info[23]) begin
        kept = (received < length) ? received : length;
        word_data[word_count] = header[31:0];
        word_hdr[word_count] = 1'b1;
        word_last[word_count] = 1'b0;
        word_len[word_count] = 11'(kept);
        word_block[word_count] = block_count;
        word_count++;
        word_data[word_count] = header[63:32];
        word_hdr[word_count] = 1'b1;
        word_last[word_count] = kept == 0;
        word_len[word_count] = 11'(kept);
        word_block[word_count] = block_count;
        word_count++;
        for (int w = 0; w < (kept + 3) / 4; w++) begin
          logic [31:0] value;
          value = 32'd0;
          for (int i = 0; i < 4; i++) begin
            if (4 * w + i < kept) begin
              value[8*i +: 8] = bytes[4 * w + i];
            end
          end
          word_data[word_count] = value;
          word_hdr[word_count] = 1'b0;
          word_last[word_count] = w == (kept + 3) / 4 - 1;
          word_len[word_count] = 11'(kept);
          word_block[word_count] = block_count;
          word_count++;
        end
        block_tag[block_count] = int'(info[15:0]);
        block_passes[block_count] = int'(info[21:16]);
        block_decisions[block_count] = int'(info[47:32]);
        block_beats[block_count] = int'(info[63:48]);
        block_last_in[block_count] = -1;
        block_first_out[block_count] = -1;
        beat_total += block_beats[block_count];
        block_count++;
      end
      b = b + 1 + segment_beats;
      p++;
    end
    if (p != packet_count) begin
      $display("packet count %0d differs from the block list %0d", p, packet_count);
      errors++;
    end
  endtask

  // driver
  int  word_index;
  int  out_count;
  int  out_block;
  int  out_in_block;
  int  blocks_out;
  logic started;

  always_ff @(posedge clk) begin
    int next;
    cycle <= cycle + 1;
    if (started) begin
      next = word_index;
      if (in_valid && in_ready) begin
        if (in_last) begin
          block_last_in[word_block[word_index]] = cycle;
        end
        next = word_index + 1;
      end
      word_index <= next;
      if (next < word_count && (!serial || word_block[next] <= blocks_out)) begin
        in_valid <= 1'b1;
        in_data <= word_data[next];
        in_hdr <= word_hdr[next];
        in_last <= word_last[next];
        in_len <= word_len[next];
      end else begin
        in_valid <= 1'b0;
      end
      out_ready <= (stall == 0) || (($urandom % 100) >= stall);
    end
  end

  // monitor
  always_ff @(posedge clk) begin
    if (started && out_valid && out_ready) begin
      logic [99:0] want;
      want = expected[out_count + 1];
      if (out_in_block == 0) begin
        block_first_out[out_block] = cycle;
      end
      if (out_count >= beat_total) begin
        errors++;
        $display("extra beat tag %04h", out_tag);
      end else if (out_data !== want[79:0] || out_tag !== want[95:80] || out_last !== want[96]) begin
        errors++;
        if (errors <= 20) begin
          $display("beat %0d block %0d (tag %04h) column beat %0d: got %020h %04h %0d want %020h %04h %0d",
                   out_count, out_block, block_tag[out_block], out_in_block, out_data, out_tag, out_last,
                   want[79:0], want[95:80], want[96]);
        end
      end
      out_count <= out_count + 1;
      if (out_last) begin
        out_in_block <= 0;
        out_block <= out_block + 1;
        blocks_out <= blocks_out + 1;
      end else begin
        out_in_block <= out_in_block + 1;
      end
    end
  end

  // one BIST operation a cycle, driven after the clock edge
  task automatic bist_op(input logic write, input logic read, input int addr, input logic value);
    @(posedge clk);
    #0.5;
    bist_men = write | read;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 8'(addr);
    bist_wbit = value;
    bist_ebit = value;
  endtask

  // march on every memory, then a wrong expectation that every flag must catch
  task automatic run_bist();
    @(posedge clk);
    #0.5;
    bist_en = 1'b1;
    bist_op(1'b0, 1'b0, 0, 1'b0);
    for (int v = 0; v < 2; v++) begin
      for (int a = 0; a < 256; a++) bist_op(1'b1, 1'b0, a, v[0]);
      for (int a = 255; a >= 0; a--) bist_op(1'b0, 1'b1, a, v[0]);
    end
    bist_op(1'b0, 1'b0, 0, 1'b0);
    repeat (4) bist_op(1'b0, 1'b0, 0, 1'b0);
    if (bist_fail !== 4'd0) begin
      $display("BIST flags %b after a clean march", bist_fail);
      errors++;
    end
    bist_op(1'b0, 1'b1, 17, 1'b1);
    bist_ebit = 1'b0;
    repeat (5) bist_op(1'b0, 1'b0, 0, 1'b0);
    if (bist_fail !== 4'hF) begin
      $display("BIST flags %b after a wrong expectation, want 1111", bist_fail);
      errors++;
    end
    @(posedge clk);
    #0.5;
    bist_clear = 1'b1;
    @(posedge clk);
    #0.5;
    bist_clear = 1'b0;
    repeat (4) @(posedge clk);
    if (bist_fail !== 4'd0) begin
      $display("BIST flags %b after clear", bist_fail);
      errors++;
    end
    #0.5;
    bist_en = 1'b0;
    repeat (4) @(posedge clk);
    $display("BIST march done, flags checked");
  endtask

  longint last_progress;
  int     last_out_count;

  initial begin
    real worst;
    int  worst_block;
    if (!$value$plusargs("case=%s", case_name)) case_name = "directed";
    if (!$value$plusargs("casedir=%s", case_dir)) case_dir = "tests/cases";
    serial = $test$plusargs("serial") ? 1 : 0;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    started = 1'b0;
    in_valid = 1'b0;
    in_data = 32'd0;
    in_hdr = 1'b0;
    in_last = 1'b0;
    in_len = 11'd0;
    out_ready = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 8'd0;
    bist_wbit = 1'b0;
    bist_ebit = 1'b0;
    bist_clear = 1'b0;
    word_index = 0;
    out_count = 0;
    out_block = 0;
    out_in_block = 0;
    blocks_out = 0;
    beats[0] = '0;
    expected[0] = '0;
    packets[0] = '0;
    $readmemh({case_dir, "/", case_name, "_in.hex"}, beats);
    $readmemh({case_dir, "/", case_name, "_out.hex"}, expected);
    $readmemh({case_dir, "/", case_name, "_blocks.hex"}, packets);
    if (beats[0] == '0 || packets[0] == '0) begin
      $display("case %s: no input read", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    build_words();
    if (int'(expected[0]) != beat_total) begin
      $display("expected beats %0d, block list gives %0d", int'(expected[0]), beat_total);
      errors++;
    end
    $display("case %s: %0d blocks, %0d lane words, %0d beats%s", case_name, block_count, word_count,
             beat_total, serial ? ", one block at a time" : "");

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if ($test$plusargs("bist")) begin
      run_bist();
    end
    started = 1'b1;

    last_progress = cycle;
    last_out_count = 0;
    while (out_count < beat_total) begin
      @(posedge clk);
      if (out_count != last_out_count || (in_valid && in_ready)) begin
        last_out_count = out_count;
        last_progress = cycle;
      end
      if (cycle - last_progress > 100000) begin
        $display("watchdog: no progress for 100000 cycles, %0d of %0d beats, %0d of %0d words",
                 out_count, beat_total, word_index, word_count);
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (out_valid) begin
      $display("beats after the last expected one");
      errors++;
    end
    if (!ctl_idle) begin
      $display("lane not idle at the end");
      errors++;
    end

    worst = 0.0;
    worst_block = -1;
    for (int j = 0; j < block_count; j++) begin
      real budget;
      longint taken;
      budget = real'(block_decisions[j]) / 1.5 + 64.0 * real'(block_passes[j]);
      taken = block_first_out[j] - block_last_in[j];
      if (block_passes[j] > 0 && block_first_out[j] >= 0) begin
        $display("block %0d tag %04h passes %0d decisions %0d: %0d cycles, budget %0.1f, ratio %0.3f",
                 j, block_tag[j], block_passes[j], block_decisions[j], taken, budget,
                 real'(taken) / budget);
        if (real'(taken) / budget > worst) begin
          worst = real'(taken) / budget;
          worst_block = j;
        end
      end
    end
    $display("worst ratio %0.3f (block %0d)", worst, worst_block);
    $display("%0d beats checked, %0d errors", out_count, errors);
    if (errors == 0 && out_count == beat_total) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
