`timescale 1ns/1ps

module t1d_array_tb;

  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 65536;
  localparam int PACKET_DEPTH = 1024;
  localparam int MESSAGE_LIMIT = 40;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5431_4440;
  localparam logic [31:0] ERR_HDR = 32'h1;
  localparam logic [31:0] ERR_SEG = 32'h2;
  localparam logic [31:0] ERR_PKT = 32'h4;
  localparam logic [31:0] ERR_BIST_DONE = 32'h8;
  localparam logic [31:0] ERR_BLOCK_DONE = 32'h10;
  localparam logic [31:0] STATUS_FEEDER_BUSY = 32'h10;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h20;

  // The interface's count for an access offered through the AHB reset: ahb_hreadyout rises on
  // the edge before this one after rst_ahb_n rises, and the address phase is taken on it.
  localparam int AHB_RELEASE_TO_ACCESS = 7;

  // March C- on 256 words, one operation a cycle
  localparam int MARCH_CYCLES = 2560;

  // clocks and resets
  real period_ns = 7.407;
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  // codestream
  logic [63:0] cs_tdata = '0;
  logic [7:0] cs_tkeep = '0;
  logic cs_tlast = 1'b0;
  logic cs_tvalid = 1'b0;
  wire cs_tready;

  // coefficients
  wire [79:0] coef_data;
  wire [15:0] coef_tag;
  wire coef_last;
  wire coef_valid;
  logic coef_ready = 1'b0;

  // ahb
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire ahb_irq;
  logic other_slave_phase = 1'b0;
  logic other_slave_ready = 1'b1;

  // test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  // the bus's ready comes from the slave whose data phase is in progress, this one or another
  assign ahb_hready = other_slave_phase ? other_slave_ready : ahb_hreadyout;

  t1d_array dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ahb(clk_ahb),
    .rst_ahb_n(rst_ahb_n),
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .coef_data(coef_data),
    .coef_tag(coef_tag),
    .coef_last(coef_last),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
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

  // Clocks. One process toggles both, so that edges that coincide fall in one time step and
  // every flop sees the other domain's old values there. A test may ask for a rising edge of
  // clk_ahb at an exact time, and the low phase before it is then stretched, never shortened.
  // The same process can drop rst_core_n for a test at an exact time.
  localparam longint AHB_HALF_PS = 5000;
  longint core_period_ps = 7407;
  longint core_rise_ps = -1;
  longint ahb_rise_ps = 1300;
  longint ahb_next_rise_ps = 1300;
  longint ahb_rises = 0;
  longint ahb_target_ps = -1;
  longint core_reset_fall_ps = -1;
  longint core_reset_rise_ps = -1;

  // rising edges of clk_ahb before a core edge or reset fall, so that one in the same step counts as after it
  longint ahb_rises_before_core = 0;
  longint ahb_rises_before_reset = 0;

  initial begin
    longint high_ps;
    longint now_ps;
    longint core_next_ps;
    longint ahb_next_ps;
    longint next_ps;
    longint rises_before;
    #0;
    core_period_ps = longint'($floor(period_ns * 1000.0 + 0.5));
    high_ps = longint'($floor(period_ns * 500.0 + 0.5));
    now_ps = 0;
    core_next_ps = high_ps;
    ahb_next_ps = ahb_rise_ps;
    forever begin
      next_ps = core_next_ps < ahb_next_ps ? core_next_ps : ahb_next_ps;
      if (core_reset_fall_ps > now_ps && core_reset_fall_ps < next_ps)
        next_ps = core_reset_fall_ps;
      if (core_reset_rise_ps > now_ps && core_reset_rise_ps < next_ps)
        next_ps = core_reset_rise_ps;
      #((next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      rises_before = ahb_rises;

      if (now_ps == core_reset_fall_ps) begin
        rst_core_n = 1'b0;
        ahb_rises_before_reset = rises_before;
        core_reset_fall_ps = -1;
      end
      if (now_ps == core_reset_rise_ps) begin
        rst_core_n = 1'b1;
        core_reset_rise_ps = -1;
      end

      if (now_ps == ahb_next_ps) begin
        clk_ahb = ~clk_ahb;
        ahb_next_ps = now_ps + AHB_HALF_PS;
        if (clk_ahb) begin
          ahb_rises++;
          ahb_rise_ps = now_ps;
        end else if (ahb_target_ps >= ahb_next_ps) begin
          ahb_next_ps = ahb_target_ps - 2 * AHB_HALF_PS * ((ahb_target_ps - ahb_next_ps) / (2 * AHB_HALF_PS));
          ahb_target_ps = -1;
        end
        if (!clk_ahb)
          ahb_next_rise_ps = ahb_next_ps;
      end

      if (now_ps == core_next_ps) begin
        clk_core = ~clk_core;
        if (clk_core) begin
          core_rise_ps = now_ps;
          ahb_rises_before_core = rises_before;
          core_next_ps = now_ps + core_period_ps - high_ps;
        end else begin
          core_next_ps = now_ps + high_ps;
        end
      end
    end
  end

  longint cycle = 0;
  longint ahb_cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_ahb)
    ahb_cycle <= ahb_cycle + 1;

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

  int pkt_first [PACKET_DEPTH];
  int pkt_beats [PACKET_DEPTH];
  int pkt_bytes [PACKET_DEPTH];
  int pkt_tag [PACKET_DEPTH];
  int pkt_passes [PACKET_DEPTH];
  int pkt_decisions [PACKET_DEPTH];
  int pkt_width [PACKET_DEPTH];
  logic [31:0] pkt_err [PACKET_DEPTH];
  bit pkt_dropped [PACKET_DEPTH];
  bit pkt_counted [PACKET_DEPTH];
  int pkt_out_first [PACKET_DEPTH];
  int pkt_out_beats [PACKET_DEPTH];

  // per-packet progress
  bit pkt_done [PACKET_DEPTH];
  longint pkt_header_cycle [PACKET_DEPTH];
  longint pkt_tlast_cycle [PACKET_DEPTH];
  longint pkt_second_cycle [PACKET_DEPTH];
  longint pkt_first_out_cycle [PACKET_DEPTH];

  task automatic load_case(input string name);
    string path;
    int out_next;
    int beat;
    logic [63:0] header;
    int errors_before;

    errors_before = error_count;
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

    // split the input into packets and place each block's expected beats
    beat = 1;
    out_next = 1;
    for (int p = 0; p < packet_count; p++) begin
      logic [63:0] info;
      info = block_mem[p + 1];
      pkt_first[p] = beat;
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
      pkt_beats[p] = beat - pkt_first[p];
      if (pkt_beats[p] == 1)
        pkt_bytes[p] = 0;
      else
        pkt_bytes[p] = 8 * (pkt_beats[p] - 2) + $countones(in_mem[beat - 1][71:64]);
      pkt_tag[p] = int'(info[15:0]);
      pkt_passes[p] = int'(info[21:16]);
      pkt_err[p] = {29'b0, info[24], info[23], info[22]};
      pkt_dropped[p] = info[22] | info[23];
      pkt_counted[p] = info[26];
      if (pkt_counted[p] == pkt_dropped[p])
        fail($sformatf("case %s: packet %0d is %s but its BLOCK_DONE bit is %0b", name, p,
                       pkt_dropped[p] ? "dropped" : "decoded", info[26]));
      pkt_decisions[p] = int'(info[47:32]);
      pkt_out_beats[p] = pkt_dropped[p] ? 0 : int'(info[63:48]);
      pkt_width[p] = int'(header[23:18]);
      pkt_out_first[p] = out_next;
      if (header[15:0] != info[15:0])
        fail($sformatf("case %s: packet %0d header tag %04h, blocks file %04h", name, p, header[15:0], info[15:0]));
      if (!pkt_dropped[p]) begin
        int height;
        int expected_beats;
        height = int'(header[29:24]);
        expected_beats = pkt_width[p] * ((height + 3) / 4);
        if (expected_beats != pkt_out_beats[p])
          fail($sformatf("case %s: packet %0d has %0d beats in the blocks file, its header gives %0d", name, p, pkt_out_beats[p], expected_beats));
        for (int i = 0; i < pkt_out_beats[p]; i++) begin
          logic [99:0] entry;
          entry = out_mem[out_next + i];
          if (entry[95:80] != info[15:0] || entry[96] != (i == pkt_out_beats[p] - 1))
            fail($sformatf("case %s: output beat %0d of packet %0d disagrees with the blocks file", name, i, p));
        end
      end
      out_next += pkt_out_beats[p];
      pkt_done[p] = 1'b0;
    end
    if (beat != in_count + 1)
      fail($sformatf("case %s: %0d input beats left after the last packet", name, in_count + 1 - beat));
    if (out_next != out_count + 1)
      fail($sformatf("case %s: blocks file gives %0d output beats, output file has %0d", name, out_next - 1, out_count));
    if (error_count != errors_before)
      finish_run();
    note($sformatf("case %s: %0d packets, %0d input beats, %0d output beats", name, packet_count, in_count, out_count));
  endtask

  // BLOCK_COUNT against BLOCK_DONE. Once a read shows the bit, every later BLOCK_COUNT read must
  // return at least the count that set it. A count older than the bound before the last clear
  // cannot have set it, so the least such count is one above those. A core reset returns the
  // count to 0 and a bit set before it proves nothing, so the check waits for the next clear.
  real count_order_ns [$];
  bit count_order_armed = 1'b0;
  real count_order_seen_ns = -1.0;
  int count_order_least = 0;
  longint count_order_reads = 0;

  // ERR.BLOCK_DONE scoreboard, from the blocks counted and the clears of the bit. A count
  // must show within the bound, and may show up to the bound after a clear that follows it.
  // A count near a reset of either domain may be lost, so it is only allowed to show.
  localparam real RESET_LOSS_NS = 100.0;
  real bd_count_ns [$];
  bit bd_count_sure [$];
  real bd_clear_ns = -1.0e9;
  real reset_edge_ns = -1.0e9;
  real last_count_ns = -1.0;
  real previous_count_ns = -1.0;

  function automatic real block_done_bound_ns();
    return 4 * 10.0 + 2 * period_ns;
  endfunction

  longint last_count_ps = -1;
  longint last_count_rises = 0;

  task automatic block_counted();
    last_count_ps = core_rise_ps;
    last_count_rises = ahb_rises_before_core;
    count_order_ns.push_back($realtime);
    previous_count_ns = last_count_ns;
    last_count_ns = $realtime;
    bd_count_ns.push_back($realtime);
    bd_count_sure.push_back(rst_core_n === 1'b1 && rst_ahb_n === 1'b1 && $realtime - reset_edge_ns > RESET_LOSS_NS);
  endtask

  task automatic block_done_cleared(input real at_ns);
    bd_clear_ns = at_ns;
    count_order_cleared();
    while (bd_count_ns.size() != 0 && bd_count_ns[0] < at_ns - block_done_bound_ns()) begin
      void'(bd_count_ns.pop_front());
      void'(bd_count_sure.pop_front());
    end
  endtask

  task automatic reset_edge();
    reset_edge_ns = $realtime;
    foreach (bd_count_ns[i])
      if (bd_count_ns[i] > reset_edge_ns - RESET_LOSS_NS)
        bd_count_sure[i] = 1'b0;
  endtask

  always @(negedge rst_core_n or posedge rst_core_n)
    reset_edge();

  always @(negedge rst_ahb_n) begin
    reset_edge();
    block_done_cleared($realtime);
  end

  always @(posedge rst_ahb_n) begin
    reset_edge();
    block_done_cleared($realtime);
  end

  // clk_ahb rises every 10 ns from its last rising edge, 1.3 ns in until a test moves it
  function automatic real ahb_origin_ns();
    return (ahb_rise_ps % (2 * AHB_HALF_PS)) / 1000.0;
  endfunction

  // the fifth rising edge of clk_ahb after at_ns
  function automatic real fifth_ahb_edge_ns(input real at_ns);
    return ahb_origin_ns() + 10.0 * ($floor((at_ns - ahb_origin_ns()) / 10.0) + 5.0);
  endfunction

  function automatic real ahb_phase_ns(input real at_ns);
    return at_ns - ahb_origin_ns() - 10.0 * $floor((at_ns - ahb_origin_ns()) / 10.0);
  endfunction

  // what a read whose address phase is taken at address_ns must show: 1, 0, or -1 for either
  function automatic int block_done_verdict(input real address_ns);
    bit may;
    may = 1'b0;
    foreach (bd_count_ns[i]) begin
      if (bd_count_ns[i] >= address_ns)
        continue;
      if (bd_count_sure[i] && bd_count_ns[i] > bd_clear_ns && address_ns >= fifth_ahb_edge_ns(bd_count_ns[i]) - 0.001)
        return 1;
      if (bd_count_ns[i] > bd_clear_ns - block_done_bound_ns())
        may = 1'b1;
    end
    return may ? -1 : 0;
  endfunction

  function automatic bit is_err_address(input logic [11:0] address);
    return address[11:5] == 7'd0 && address[4:2] == REG_ERR[4:2];
  endfunction

  always @(negedge rst_core_n) begin
    count_deposited = 1'b0;
    count_order_ns.delete();
    count_order_armed = 1'b0;
    count_order_seen_ns = -1.0;
  end

  // a deposit in the count, for the wrap, ends the check until the next core reset
  bit count_deposited = 1'b0;

  task automatic count_order_cleared();
    count_order_armed = rst_core_n === 1'b1 && !count_deposited;
    count_order_seen_ns = -1.0;
  endtask

  task automatic count_order_observe(input logic [11:0] address, input real address_ns, input logic [31:0] data);
    if (!count_order_armed || address[11:5] != 7'd0)
      return;
    if (address[4:2] == REG_ERR[4:2] && data[4] === 1'b1 && count_order_seen_ns < 0.0) begin
      count_order_seen_ns = address_ns;
      count_order_least = 1;
      foreach (count_order_ns[i])
        if (count_order_ns[i] <= bd_clear_ns - block_done_bound_ns())
          count_order_least++;
    end else if (address[4:2] == REG_BLOCK_COUNT[4:2] && count_order_seen_ns >= 0.0 && address_ns > count_order_seen_ns) begin
      count_order_reads++;
      if (data < count_order_least)
        fail($sformatf("BLOCK_COUNT read %0d after BLOCK_DONE read 1 at %0.1f ns, which a count of at least %0d set",
                       data, count_order_seen_ns, count_order_least));
    end
  endtask

  // expected blocks, by tag
  int expect_tag [int];
  int sent_order [$];
  bit order_check = 1'b0;
  longint blocks_checked = 0;
  longint blocks_since_reset = 0;
  longint beats_checked = 0;
  longint packets_sent = 0;
  longint packets_dropped = 0;
  longint data_mismatches = 0;
  longint first_header_cycle = -1;
  longint last_out_cycle = -1;
  longint stream_bytes = 0;

  // codestream driver
  bit drv_abort = 1'b0;
  bit drv_in_packet = 1'b0;
  int drv_packet = -1;
  int drv_beat = 0;
  int drv_hold_packet = -1;
  int drv_hold_beat = -1;
  bit drv_holding = 1'b0;
  bit drv_release = 1'b0;
  longint header_taken_count = 0;

  longint last_header_ps = -1;
  longint last_header_rises = 0;

  task automatic header_taken(input int p, input bit corrupt);
    last_header_ps = core_rise_ps;
    last_header_rises = ahb_rises_before_core;
    packets_sent++;
    header_taken_count++;
    pkt_header_cycle[p] = cycle;
    pkt_done[p] = 1'b0;
    if (first_header_cycle < 0)
      first_header_cycle = cycle;
    if (pkt_dropped[p] || corrupt) begin
      packets_dropped++;
    end else begin
      if (expect_tag.exists(pkt_tag[p]))
        fail($sformatf("bench: tag %04h sent again while outstanding", pkt_tag[p]));
      expect_tag[pkt_tag[p]] = p;
      sent_order.push_back(p);
    end
  endtask

  // inputs change on the falling edge and outputs are sampled on the rising edge, so no
  // drive can race the design's flops whatever order the simulator runs processes in
  real core_drive_time = -1.0;
  real ahb_drive_time = -1.0;

  task automatic core_drive_point();
    if ($realtime != core_drive_time)
      @(negedge clk_core);
    core_drive_time = $realtime;
  endtask

  task automatic ahb_drive_point();
    if ($realtime != ahb_drive_time)
      @(negedge clk_ahb);
    ahb_drive_time = $realtime;
  endtask

  // offers one packet, and returns early with aborted set when the core reset cuts it off
  task automatic send_packet(input int p, input int gap_pct, input bit corrupt, output bit aborted);
    aborted = 1'b0;
    drv_packet = p;
    drv_beat = 0;
    for (int b = 0; b < pkt_beats[p]; b++) begin
      logic [79:0] entry;
      entry = in_mem[pkt_first[p] + b];
      while (gap_pct > 0 && rand_pct() < gap_pct) begin
        core_drive_point();
        cs_tvalid = 1'b0;
        @(posedge clk_core);
        if (drv_abort) begin
          aborted = 1'b1;
          drv_in_packet = 1'b0;
          return;
        end
      end
      core_drive_point();
      cs_tdata = entry[63:0];
      if (b == 0 && corrupt)
        cs_tdata[63] = 1'b1;
      cs_tkeep = entry[71:64];
      cs_tlast = entry[72];
      cs_tvalid = 1'b1;
      do begin
        @(posedge clk_core);
        if (drv_abort) begin
          core_drive_point();
          cs_tvalid = 1'b0;
          aborted = 1'b1;
          drv_in_packet = 1'b0;
          return;
        end
      end while (cs_tready !== 1'b1);

      // beat taken
      drv_beat = b + 1;
      if (b == 0) begin
        header_taken(p, corrupt);
        drv_in_packet = 1'b1;
      end
      if (b == 1)
        pkt_second_cycle[p] = cycle;
      if (entry[72] === 1'b1) begin
        pkt_tlast_cycle[p] = cycle;
        drv_in_packet = 1'b0;
        if (!corrupt)
          stream_bytes += pkt_bytes[p];
      end
      if (p == drv_hold_packet && b == drv_hold_beat) begin
        core_drive_point();
        cs_tvalid = 1'b0;
        drv_holding = 1'b1;
        wait (drv_release);
        drv_holding = 1'b0;
        drv_release = 1'b0;
        drv_hold_packet = -1;
      end
    end

    // the next packet, if sent at once, drives over this in the same time step
    core_drive_point();
    cs_tvalid = 1'b0;
    drv_packet = -1;
  endtask

  // codestream rule: the bench holds a beat until it is taken
  logic [72:0] cs_previous = '0;
  bit cs_previous_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (cs_previous_waiting && rst_core_n === 1'b1 && !drv_abort)
      assert (cs_tvalid === 1'b1 && {cs_tlast, cs_tkeep, cs_tdata} === cs_previous)
      else fail("bench changed a codestream beat before it was taken");
    cs_previous_waiting = cs_tvalid === 1'b1 && cs_tready !== 1'b1 && rst_core_n === 1'b1;
    cs_previous = {cs_tlast, cs_tkeep, cs_tdata};
  end

  // coefficient ready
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
      READY_LOW: coef_ready <= 1'b0;
      READY_HIGH: coef_ready <= 1'b1;
      READY_RANDOM: coef_ready <= rand_pct() < ready_pct;
      default: begin
        if (stretch_left == 0) begin
          stretch_kind = rand_range(0, 3);
          stretch_left = rand_range(100, 600);
        end
        stretch_left--;
        case (stretch_kind)
          0: coef_ready <= 1'b0;
          1: coef_ready <= ~coef_ready;
          2: coef_ready <= 1'b1;
          default: coef_ready <= rand_pct() < 50;
        endcase
      end
    endcase
  end

  // coefficient monitor
  int mon_packet = -1;
  int mon_beat = 0;
  int mon_block_errors = 0;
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

  task automatic take_coef_beat();
    logic [99:0] expected;
    int p;
    if (mon_packet < 0) begin
      if (!expect_tag.exists(int'(coef_tag))) begin
        unexpected_beats++;
        fail($sformatf("unexpected coefficient beat, tag %04h last %0b", coef_tag, coef_last));
        return;
      end
      p = expect_tag[int'(coef_tag)];
      expect_tag.delete(int'(coef_tag));
      if (order_check && sent_order.size() != 0 && sent_order[0] != p)
        fail($sformatf("block %04h left before block %04h, which one lane took first", coef_tag, pkt_tag[sent_order[0]]));
      for (int i = 0; i < sent_order.size(); i++)
        if (sent_order[i] == p) begin
          sent_order.delete(i);
          break;
        end
      mon_packet = p;
      mon_beat = 0;
      mon_block_errors = 0;
      pkt_first_out_cycle[p] = cycle;
    end
    p = mon_packet;
    expected = out_mem[pkt_out_first[p] + mon_beat];
    if (coef_tag !== expected[95:80])
      fail($sformatf("block %04h beat %0d: tag %04h inside the block", pkt_tag[p], mon_beat, coef_tag));
    if (coef_data !== expected[79:0]) begin
      data_mismatches++;
      mon_block_errors++;
      if (mon_block_errors <= 3)
        fail($sformatf("block %04h (packet %0d) beat %0d (stripe %0d column %0d): expected%s seen%s",
                       pkt_tag[p], p, mon_beat, mon_beat / pkt_width[p], mon_beat % pkt_width[p],
                       coef_text(expected[79:0]), coef_text(coef_data)));
    end
    if (coef_last !== expected[96])
      fail($sformatf("block %04h beat %0d of %0d: coef_last %b", pkt_tag[p], mon_beat, pkt_out_beats[p], coef_last));
    mon_beat++;
    beats_checked++;
    if (mon_beat == pkt_out_beats[p] || coef_last === 1'b1) begin
      if (mon_beat != pkt_out_beats[p])
        fail($sformatf("block %04h ended after %0d of %0d beats", pkt_tag[p], mon_beat, pkt_out_beats[p]));
      if (mon_block_errors > 3)
        fail($sformatf("block %04h: %0d beats differ in all", pkt_tag[p], mon_block_errors));
      pkt_done[p] = 1'b1;
      blocks_checked++;
      blocks_since_reset++;
      if (pkt_counted[p])
        block_counted();
      last_out_cycle = cycle;
      mon_packet = -1;
    end
  endtask

  logic [96:0] coef_previous = '0;
  bit coef_previous_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      mon_packet = -1;
      coef_previous_waiting = 1'b0;
    end else begin
      // a beat once offered stays until taken
      if (coef_previous_waiting)
        assert (coef_valid === 1'b1 && {coef_last, coef_tag, coef_data} === coef_previous)
        else fail($sformatf("coefficient beat changed or withdrawn before it was taken (tag %04h)", coef_previous[95:80]));
      if (coef_valid === 1'b1 && coef_ready === 1'b1)
        take_coef_beat();
      coef_previous_waiting = coef_valid === 1'b1 && coef_ready !== 1'b1;
      coef_previous = {coef_last, coef_tag, coef_data};
    end
  end

  // outputs in and after reset
  int core_edges_in_reset = 0;
  int core_edges_after_reset = 0;
  int ahb_edges_in_reset = 0;
  int ahb_edges_after_reset = 0;
  bit core_reset_seen = 1'b0;
  bit ahb_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_edges_in_reset++;
      core_edges_after_reset = 0;
      core_reset_seen = 1'b1;
      // from a random start the synchronized reset can already be low, and the flops then take it on the first edge
      if (core_edges_in_reset >= 2)
        assert (cs_tready === 1'b0 && coef_valid === 1'b0)
        else fail($sformatf("core reset: cs_tready %b coef_valid %b", cs_tready, coef_valid));
    end else if (core_reset_seen) begin
      core_edges_in_reset = 0;
      core_edges_after_reset++;
      if (core_edges_after_reset <= 2)
        assert (cs_tready === 1'b0 && coef_valid === 1'b0)
        else fail($sformatf("core reset release edge %0d: cs_tready %b coef_valid %b", core_edges_after_reset, cs_tready, coef_valid));
      assert (!$isunknown({cs_tready, coef_valid}))
      else fail($sformatf("unknown control output: cs_tready %b coef_valid %b", cs_tready, coef_valid));
      if (coef_valid === 1'b1)
        assert (!$isunknown({coef_data, coef_tag, coef_last}))
        else fail("unknown coefficient output while coef_valid is high");
    end
  end

  always @(posedge clk_ahb) begin
    if (rst_ahb_n !== 1'b1) begin
      ahb_edges_in_reset++;
      ahb_edges_after_reset = 0;
      ahb_reset_seen = 1'b1;
      if (ahb_edges_in_reset >= 2)
        assert (ahb_hreadyout === 1'b0 && ahb_irq === 1'b0)
        else fail($sformatf("ahb reset: hreadyout %b irq %b", ahb_hreadyout, ahb_irq));
    end else if (ahb_reset_seen) begin
      ahb_edges_in_reset = 0;
      ahb_edges_after_reset++;
      if (ahb_edges_after_reset <= AHB_RELEASE_TO_ACCESS - 2)
        assert (ahb_hreadyout === 1'b0)
        else fail($sformatf("ahb reset release edge %0d: hreadyout %b", ahb_edges_after_reset, ahb_hreadyout));
      if (ahb_edges_after_reset >= AHB_RELEASE_TO_ACCESS)
        assert (ahb_hreadyout === 1'b1)
        else fail($sformatf("hreadyout %b out of reset", ahb_hreadyout));
      assert (!$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
      else fail($sformatf("unknown control output: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
      assert (ahb_hresp !== 1'b1)
      else fail("hresp is not OKAY");
    end
  end

  // watchdog
  always @(posedge clk_core)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles of clk_core (packet %0d beat %0d offered, %0d blocks outstanding)",
                     watchdog_cycles, drv_packet, drv_beat, expect_tag.num()));
      finish_run();
    end

  // ahb master
  longint ahb_reset_count = 0;
  logic [2:0] ahb_size = 3'b010;
  bit irq_watch = 1'b0;
  bit irq_seen = 1'b0;

  always @(posedge clk_ahb)
    if (irq_watch && ahb_irq === 1'b1)
      irq_seen = 1'b1;

  bit ahb_aborted = 1'b0;
  int ahb_wait_edges = 0;
  real ahb_address_ns = -1.0;

  always @(negedge rst_ahb_n)
    ahb_reset_count++;

  // single transfer: address phase, then data phase, each waiting while hready is low
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    longint resets;
    resets = ahb_reset_count;
    ahb_aborted = 1'b0;
    ahb_wait_edges = 0;
    rdata = 'x;
    ahb_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = ahb_size;
    do begin
      @(posedge clk_ahb);
      ahb_wait_edges++;
      if (ahb_reset_count != resets) begin
        ahb_drive_point();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_aborted = 1'b1;
        return;
      end
    end while (ahb_hready !== 1'b1);
    ahb_address_ns = $realtime;
    ahb_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    @(posedge clk_ahb);
    if (ahb_reset_count != resets) begin
      ahb_aborted = 1'b1;
      return;
    end
    if (write && is_err_address(address) && wdata[4])
      block_done_cleared($realtime);
    while (ahb_hready !== 1'b1) begin
      @(posedge clk_ahb);
      if (ahb_reset_count != resets) begin
        ahb_aborted = 1'b1;
        return;
      end
    end
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
    if ($isunknown(data))
      fail($sformatf("read of %03h returned %h", address, data));
    else if (!ahb_aborted)
      count_order_observe(address, ahb_address_ns, data);
  endtask

  // ERR.BLOCK_DONE is judged by the scoreboard. A caller that states it (block_done 0 or 1)
  // must agree with the scoreboard, so that a read too early to tell is a bench error.
  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what,
                            input int block_done = -1);
    logic [31:0] data;
    int verdict;
    ahb_read(address, data);
    if (is_err_address(address) && mask[4]) begin
      verdict = block_done_verdict(ahb_address_ns);
      if (block_done >= 0 && verdict != block_done)
        fail($sformatf("bench: %s: BLOCK_DONE stated %0d, the scoreboard gives %0d", what, block_done, verdict));
      if (verdict < 0)
        mask[4] = 1'b0;
      else
        expected[4] = verdict[0];
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %03h gave %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // back-to-back transfers, each address phase overlapping the previous data phase
  logic seq_write [16];
  logic [11:0] seq_address [16];
  logic [1:0] seq_trans [16];
  logic [31:0] seq_wdata [16];
  logic [31:0] seq_rdata [16];

  task automatic ahb_sequence(input int count);
    real address_ns [16];
    for (int k = 0; k <= count; k++) begin
      ahb_drive_point();
      if (k < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = seq_trans[k];
        ahb_haddr = seq_address[k];
        ahb_hwrite = seq_write[k];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (k > 0)
        ahb_hwdata = seq_write[k - 1] ? seq_wdata[k - 1] : 32'h0;
      do
        @(posedge clk_ahb);
      while (ahb_hready !== 1'b1);
      if (k > 0 && seq_write[k - 1] && seq_trans[k - 1][1] && is_err_address(seq_address[k - 1]) && seq_wdata[k - 1][4])
        block_done_cleared($realtime);
      if (k > 0) begin
        seq_rdata[k - 1] = ahb_hrdata;
        if (!seq_write[k - 1] && seq_trans[k - 1][1])
          count_order_observe(seq_address[k - 1], address_ns[k - 1], ahb_hrdata);
      end
      if (k < count)
        address_ns[k] = $realtime;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ahb_cycles(input int count);
    repeat (count) @(posedge clk_ahb);
  endtask

  // ahb_irq is at most one register behind ERR and IRQ_EN, so it is looked at just after
  // the edge that follows the write's data phase
  task automatic check_irq(input logic expected, input string what);
    ahb_cycles(1);
    #1;
    if (ahb_irq !== expected)
      fail($sformatf("%s: ahb_irq %b, expected %b", what, ahb_irq, expected));
  endtask

  // waits
  task automatic wait_all_done(input int max_cycles, input string what);
    longint start;
    start = cycle;
    while (expect_tag.num() != 0 || mon_packet >= 0) begin
      @(posedge clk_core);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: %0d blocks still outstanding after %0d cycles", what, expect_tag.num() + (mon_packet >= 0 ? 1 : 0), max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_packet_done(input int p, input int max_cycles);
    longint start;
    start = cycle;
    while (!pkt_done[p]) begin
      @(posedge clk_core);
      if (cycle - start > max_cycles) begin
        fail($sformatf("block %04h (packet %0d) not out after %0d cycles", pkt_tag[p], p, max_cycles));
        return;
      end
    end
  endtask

  task automatic forget_outstanding();
    expect_tag.delete();
    sent_order.delete();
    mon_packet = -1;
  endtask

  // resets
  task automatic reset_both(input int cycles);
    #0.5;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    core_cycles(cycles);
    #1.1;
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    core_cycles(4);
    ahb_cycles(4);
  endtask

  // packet streams
  task automatic send_all(input int first, input int last, input int gap_pct);
    bit aborted;
    for (int p = first; p <= last; p++) begin
      send_packet(p, gap_pct, 1'b0, aborted);
      if (aborted)
        return;
    end
  endtask

  task automatic send_one_at_a_time(input int first, input int last);
    bit aborted;
    for (int p = first; p <= last; p++) begin
      send_packet(p, 0, 1'b0, aborted);
      if (!pkt_dropped[p])
        wait_packet_done(p, 200000);
      core_cycles(4);
    end
  endtask

  // decode time against D/1.5 + 64 a pass, from the port-side bound
  real budget_worst = 0.0;
  int budget_blocks = 0;
  string budget_worst_block = "";

  task automatic report_budget(input string where);
    for (int p = 0; p < packet_count; p++) begin
      longint cycles;
      real budget;
      real pct;
      if (pkt_dropped[p] || pkt_passes[p] < 1 || !pkt_done[p])
        continue;
      cycles = pkt_first_out_cycle[p] - pkt_tlast_cycle[p];
      budget = pkt_passes[p] * 64.0 + pkt_decisions[p] / 1.5;
      pct = 100.0 * cycles / budget;
      budget_blocks++;
      if (pct > budget_worst) begin
        budget_worst = pct;
        budget_worst_block = $sformatf("block %04h of case %s in %s, %0d cycles against %0.1f", pkt_tag[p], case_name, where,
                                       cycles, budget);
      end
      $display("BUDGET %s block %04h passes %0d decisions %0d bytes %0d cycles %0d budget %0.1f pct %0.1f",
               where, pkt_tag[p], pkt_passes[p], pkt_decisions[p], pkt_bytes[p], cycles, budget, pct);
      if (pct > 100.0)
        fail($sformatf("%s: block %04h decoded in %0d cycles, over its budget of %0.1f", where, pkt_tag[p], cycles, budget));
    end
  endtask

  bit finished = 1'b0;

  // nothing of the run may follow the verdict line
  task automatic finish_run();
    if (finished)
      forever @(posedge clk_core);
    finished = 1'b1;
    $display("SUMMARY test %s case %s seed %0d period_ns %0.3f", test_name, case_name, seed, period_ns);
    $display("SUMMARY packets sent %0d (dropped %0d), blocks checked %0d, beats checked %0d",
             packets_sent, packets_dropped, blocks_checked, beats_checked);
    $display("SUMMARY data mismatches %0d, unexpected beats %0d, outstanding blocks %0d, errors %0d, cycles %0d",
             data_mismatches, unexpected_beats, expect_tag.num(), error_count, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever @(posedge clk_core);
  endtask

  task automatic finish_checks(input string what);
    wait_all_done(400000, what);
    core_cycles(50);
    if (expect_tag.num() != 0 || mon_packet >= 0)
      fail($sformatf("%s: %0d blocks never arrived", what, expect_tag.num()));
    for (int p = 0; p < packet_count; p++)
      if (!pkt_dropped[p] && !pkt_done[p])
        fail($sformatf("%s: block %04h (packet %0d) never checked", what, pkt_tag[p], p));
  endtask

  // tests

  task automatic test_workload();
    real mbit_s;
    longint cycles;
    watchdog_cycles = 300000;
    load_case("workload");
    ready_mode = READY_HIGH;
    send_all(0, packet_count - 1, 0);
    finish_checks("workload");
    cycles = last_out_cycle - first_header_cycle;
    mbit_s = 8.0 * stream_bytes * (1000.0 / period_ns) / cycles;
    note($sformatf("%0d segment bytes in %0d cycles, %0.3f bits a cycle", stream_bytes, cycles, 8.0 * stream_bytes / cycles));
    $display("FIGURE stream_mbit_s %0.1f", mbit_s);
    $display("FIGURE stream_start_ns %0.1f", first_header_cycle * period_ns);
    $display("FIGURE stream_end_ns %0.1f", last_out_cycle * period_ns);
  endtask

  // Every block through each lane alone, so that a slow lane cannot hide behind the others.
  // The lanes are identical, so a block must take exactly as long in every lane as in lane 0.
  task automatic budget_case(input string name);
    longint lane0_cycles [PACKET_DEPTH];
    load_case(name);
    ready_mode = READY_HIGH;
    for (int lane = 0; lane < 4; lane++) begin
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      for (int p = 0; p < packet_count; p++)
        pkt_done[p] = 1'b0;
      send_one_at_a_time(0, packet_count - 1);
      finish_checks($sformatf("%s in lane %0d", name, lane));
      report_budget($sformatf("lane %0d", lane));
      for (int p = 0; p < packet_count; p++) begin
        longint cycles;
        if (pkt_dropped[p] || !pkt_done[p])
          continue;
        cycles = pkt_first_out_cycle[p] - pkt_tlast_cycle[p];
        if (lane == 0)
          lane0_cycles[p] = cycles;
        else if (cycles != lane0_cycles[p])
          fail($sformatf("%s: block %04h took %0d cycles in lane %0d and %0d in lane 0", name, pkt_tag[p], cycles, lane, lane0_cycles[p]));
      end
    end
  endtask

  // An empty segment reads as 0xFF bytes, whose code bits decode to 0 in every pass, so a
  // header alone makes a block of zeros of any size and any number of passes
  task automatic add_blank_packet(input int width, input int height, input int passes, output int p);
    logic [63:0] header;
    int tag;
    bit taken;
    p = packet_count;
    tag = 16'hB000 + p;
    do begin
      taken = 1'b0;
      for (int q = 0; q < packet_count; q++)
        if (pkt_tag[q] == tag)
          taken = 1'b1;
      if (taken)
        tag = (tag + 1) % 65536;
    end while (taken);
    header = '0;
    header[15:0] = 16'(tag);
    header[23:18] = 6'(width);
    header[29:24] = 6'(height);
    header[37:34] = 4'd12;
    header[43:38] = 6'(passes);
    in_count++;
    in_mem[in_count] = {7'b0, 1'b1, 8'h00, header};
    packet_count++;
    pkt_first[p] = in_count;
    pkt_beats[p] = 1;
    pkt_bytes[p] = 0;
    pkt_tag[p] = tag;
    pkt_passes[p] = passes;
    pkt_decisions[p] = 0;
    pkt_width[p] = width;
    pkt_err[p] = 0;
    pkt_dropped[p] = 1'b0;
    pkt_counted[p] = 1'b1;
    pkt_out_first[p] = out_count + 1;
    pkt_out_beats[p] = width * ((height + 3) / 4);
    for (int i = 0; i < pkt_out_beats[p]; i++)
      out_mem[out_count + 1 + i] = {3'b0, 1'(i == pkt_out_beats[p] - 1), 16'(tag), 80'h0};
    out_count += pkt_out_beats[p];
    pkt_done[p] = 1'b0;
    pkt_header_cycle[p] = -1;
    pkt_tlast_cycle[p] = -1;
    pkt_first_out_cycle[p] = -1;
  endtask

  // decode times of empty-segment blocks, from the throughput section of the specification
  localparam int BLANK_START = 21;
  localparam int BLANK_PASS = 7;

  int blank_shapes [11][2] = '{'{1, 4}, '{1, 8}, '{1, 12}, '{1, 16}, '{1, 20}, '{1, 24}, '{1, 28}, '{1, 32},
                               '{32, 4}, '{17, 3}, '{5, 1}};

  task automatic blank_latency();
    bit aborted;
    ready_mode = READY_HIGH;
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
        int p;
        longint cycles;
        int expected;
        add_blank_packet(width, height, n, p);
        core_cycles(20);
        send_packet(p, 0, 1'b0, aborted);
        wait_packet_done(p, 20000);
        cycles = pkt_first_out_cycle[p] - pkt_tlast_cycle[p];

        // the pass added last is a cleanup pass when n is 1 or 4
        expected = -1;
        if (n == 0)
          expected = BLANK_START;
        else if ((n - 1) % 3 == 0 && width == 1 && height == 4 * stripes)
          expected = int'(previous) + BLANK_PASS + stripes;
        else if ((n - 1) % 3 != 0 && stripes == 1)
          expected = int'(previous) + BLANK_PASS;
        if (expected >= 0 && cycles != expected)
          fail($sformatf("empty segment, %0d by %0d, N = %0d: first beat %0d cycles after the header, expected %0d",
                         width, height, n, cycles, expected));
        previous = cycles;
      end
    end
    note($sformatf("%0d blocks with an empty segment timed", $size(blank_shapes) * 5));
  endtask

  task automatic test_budget(input string name);
    watchdog_cycles = 5000000;
    budget_case(name);

    // significance passes dense in new significances cost the most beside their decisions,
    // sparse blocks cost a cycle for each stripe column with work in a pass, blocks with
    // samples in some stripes only leave stripes with few decisions or none, and one sample
    // in nearly every stripe column makes cleanup passes read columns only as neighbours
    if (name == "budget") begin
      budget_case("propagation");
      budget_case("paths");
      budget_case("isolated");
      budget_case("stripes");
      budget_case("searched");
      budget_case("boundary");
      ahb_write(REG_CTRL, 32'hF);
      ahb_cycles(4);
      blank_latency();
    end
    if (budget_blocks == 0)
      fail("no block with a coding pass for the budget figure");
    note($sformatf("worst of %0d blocks: %s, %0.2f%%", budget_blocks, budget_worst_block, budget_worst));
    $display("FIGURE block_budget_pct %0.2f", budget_worst);
  endtask

  task automatic test_random();
    watchdog_cycles = 400000;
    load_case("random");
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    send_all(0, packet_count - 1, 30);
    finish_checks("random");
  endtask

  task automatic test_limits();
    watchdog_cycles = 600000;
    load_case("limits");
    ready_mode = READY_HIGH;
    send_all(0, packet_count - 1, 0);
    finish_checks("limits");
  endtask

  // HDR_ERR and SEG_ERR rise in the core within 8 cycles of the header beat, and PKT_ERR once
  // the last word is in a lane, taken here as 16 cycles after the tlast beat with every lane
  // free. Each must then read 1 in ERR from the fifth clk_ahb edge after the core edge that
  // raises it.
  task automatic check_err_latency(input int p, input logic [31:0] flags);
    logic [31:0] data;
    real event_ns;
    real bound_ns;
    real seen_ns;
    int core_limit;
    string beat;
    if ((flags & (ERR_HDR | ERR_SEG)) != 0) begin
      while (pkt_header_cycle[p] < 0)
        @(posedge clk_core);
      core_limit = 8;
      beat = "header";
    end else begin
      while (pkt_tlast_cycle[p] < 0)
        @(posedge clk_core);
      core_limit = 16;
      beat = "tlast";
    end
    event_ns = $realtime;
    bound_ns = event_ns + core_limit * period_ns + 5 * 10.0;
    do begin
      ahb_read(REG_ERR, data);
      seen_ns = $realtime - 10.0;
    end while ((data & flags) != flags && seen_ns < bound_ns + 200.0);
    if ((data & flags) != flags || seen_ns > bound_ns)
      fail($sformatf("packet %0d (tag %04h): ERR %08h read %0.1f ns after the %s beat, %0.1f ns allowed",
                     p, pkt_tag[p], data, seen_ns - event_ns, beat, bound_ns - event_ns));
    else
      note($sformatf("ERR %0h seen %0.1f ns after the %s beat", flags, seen_ns - event_ns, beat));
  endtask

  task automatic test_errors();
    logic [31:0] all_flags;
    int bad_seen;
    bit aborted;
    watchdog_cycles = 400000;
    load_case("errors");
    ready_mode = READY_HIGH;
    ahb_write(REG_IRQ_EN, 32'h0);

    // good blocks decode in the background while the flags are read after each bad packet
    bad_seen = 0;
    all_flags = 0;
    for (int p = 0; p < packet_count; p++) begin
      logic [31:0] flags;
      bit with_irq;
      flags = pkt_err[p];
      all_flags |= flags;
      if (flags == 0) begin
        send_packet(p, 0, 1'b0, aborted);
        continue;
      end
      // the flag may wait until a lane takes the block, so the array is let run dry first
      wait_all_done(200000, "errors before a bad packet");
      with_irq = bad_seen % 2 == 1;
      if (with_irq)
        ahb_write(REG_IRQ_EN, flags);
      pkt_header_cycle[p] = -1;
      pkt_tlast_cycle[p] = -1;
      fork
        send_packet(p, 0, 1'b0, aborted);
        check_err_latency(p, flags);
      join
      if (!pkt_dropped[p])
        wait_packet_done(p, 200000);
      core_cycles(40);
      ahb_cycles(6);
      ahb_expect(REG_ERR, flags, 32'hF, $sformatf("ERR after packet %0d (tag %04h)", p, pkt_tag[p]));
      check_irq(with_irq, $sformatf("irq after packet %0d", p));
      bad_seen++;
      if (with_irq) begin
        ahb_write(REG_IRQ_EN, 32'h0);
        check_irq(1'b0, "irq with IRQ_EN cleared");
        ahb_write(REG_IRQ_EN, flags);
        check_irq(1'b1, "irq with IRQ_EN set again");
      end

      // ones clear, zeros keep
      ahb_write(REG_ERR, ~flags & 32'hF);
      ahb_expect(REG_ERR, flags, 32'hF, "ERR after writing its zero bits");
      ahb_write(REG_ERR, flags);
      ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR after clearing");
      check_irq(1'b0, "irq after clearing ERR");
      ahb_write(REG_IRQ_EN, 32'h0);
    end
    finish_checks("errors one at a time");
    ahb_cycles(6);
    ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR after the good blocks");

    // the whole case back to back, with ready gaps
    for (int p = 0; p < packet_count; p++)
      pkt_done[p] = 1'b0;
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    send_all(0, packet_count - 1, 10);
    finish_checks("errors back to back");
    ahb_cycles(6);
    ahb_expect(REG_ERR, all_flags, 32'hF, "ERR after the whole case");
    ahb_write(REG_IRQ_EN, 32'hF);
    check_irq(all_flags != 0, "irq after the whole case");
    ahb_write(REG_ERR, 32'hF);
    ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR after clearing all");
    check_irq(1'b0, "irq after clearing all");
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT after errors");
  endtask

  // the one enabled lane must take the block, and its busy bit shows it while the readout is held
  task automatic send_held_in_lane(input int lane, input int p);
    bit aborted;
    ready_mode = READY_LOW;
    send_packet(p, 0, 1'b0, aborted);
    core_cycles(200);
    ahb_cycles(4);
    ahb_expect(REG_STATUS, 32'h1 << lane, 32'hF, $sformatf("LANE_BUSY with LANE_EN %h and a block held", 4'h1 << lane));
    ready_mode = READY_HIGH;
  endtask

  task automatic run_lane_rounds(input int rounds, input logic [31:0] errors);
    logic [3:0] lanes;
    for (int round = 0; round < rounds; round++) begin
      lanes = round < 4 ? 4'h1 << round : 4'hF;
      ahb_write(REG_CTRL, {28'h0, lanes});
      ahb_expect(REG_CTRL, {28'h0, lanes}, 32'hFFFF_FFFF, "CTRL");
      ahb_cycles(4);
      for (int p = 0; p < packet_count; p++)
        pkt_done[p] = 1'b0;
      order_check = lanes != 4'hF;
      note($sformatf("case %s, LANE_EN %h", case_name, lanes));
      if (round < 4) begin
        send_held_in_lane(round, 0);
        send_all(1, packet_count - 1, 0);
      end else begin
        send_all(0, packet_count - 1, 0);
      end
      finish_checks($sformatf("%s with LANE_EN %h", case_name, lanes));
      ahb_cycles(6);
      ahb_expect(REG_ERR, errors, 32'hF, $sformatf("ERR after %s with LANE_EN %h", case_name, lanes));
      ahb_write(REG_ERR, 32'hF);
    end
    order_check = 1'b0;
    ahb_write(REG_CTRL, 32'hF);
  endtask

  task automatic test_directed();
    logic [31:0] errors;
    watchdog_cycles = 1600000;

    // each lane alone, so that every lane meets every case back to back, then all lanes
    load_case("directed");
    ready_mode = READY_HIGH;
    run_lane_rounds(5, 32'h0);

    // every context state the blocks reach, carry pairs in every byte lane, segment ends
    load_case("paths");
    errors = 0;
    for (int p = 0; p < packet_count; p++)
      errors |= pkt_err[p];
    run_lane_rounds(4, errors);
  endtask

  task automatic test_backpressure();
    bit aborted;
    watchdog_cycles = 800000;
    load_case("random");
    ready_mode = READY_STRETCHES;
    for (int p = 0; p < packet_count; p++) begin
      send_packet(p, 25, 1'b0, aborted);
      if (p % 4 == 3) begin
        // let every lane run dry and gate its clock
        wait_all_done(200000, "backpressure group");
        core_cycles(rand_range(300, 700));
      end else begin
        core_cycles(rand_range(0, 60));
      end
    end
    finish_checks("backpressure");

    // each lane alone with the port nearly stopped, so that the decode of a block catches up
    // with the readout of the one before it in the same lane and must wait behind it.
    load_case("budget");
    ready_mode = READY_RANDOM;
    ready_pct = 4;
    for (int lane = 0; lane < 4; lane++) begin
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      order_check = 1'b1;
      send_all(4 * lane, 4 * lane + 3, 0);
      wait_all_done(200000, $sformatf("slow port, lane %0d", lane));
    end
    order_check = 1'b0;
    ahb_write(REG_CTRL, 32'hF);
    finish_checks("slow port");
    decode_beside_readout();
  endtask

  // A pass waits for the readout of the lane's previous block only before a column that the
  // readout has not read. A one-stripe block sent once the previous block's first 40 beats have
  // left therefore decodes as on an idle array, a cycle sooner for the lane's clock already
  // running, and ends after the previous block has left.
  task automatic decode_beside_readout();
    bit aborted;
    for (int lane = 0; lane < 4; lane++) begin
      int alone;
      int earlier;
      int beside;
      longint alone_cycles;
      longint beside_cycles;
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      ready_mode = READY_HIGH;
      add_blank_packet(32, 4, 34, alone);
      add_blank_packet(32, 32, 1, earlier);
      add_blank_packet(32, 4, 34, beside);
      core_cycles(20);
      send_packet(alone, 0, 1'b0, aborted);
      wait_packet_done(alone, 20000);
      core_cycles(20);
      send_packet(earlier, 0, 1'b0, aborted);
      while (pkt_first_out_cycle[earlier] < 0)
        @(posedge clk_core);
      core_cycles(40);
      send_packet(beside, 0, 1'b0, aborted);
      wait_packet_done(earlier, 20000);
      wait_packet_done(beside, 20000);
      alone_cycles = pkt_first_out_cycle[alone] - pkt_tlast_cycle[alone];
      beside_cycles = pkt_first_out_cycle[beside] - pkt_tlast_cycle[beside];
      if (beside_cycles != alone_cycles - 1)
        fail($sformatf("lane %0d: a block beside the readout of a 32x32 block gave its first beat %0d cycles after its header, %0d alone",
                       lane, beside_cycles, alone_cycles));
      else
        note($sformatf("lane %0d: first beat %0d cycles after the header beside a readout, %0d alone", lane, beside_cycles, alone_cycles));
    end
    ahb_write(REG_CTRL, 32'hF);
  endtask

  // core reset in mid-traffic, with the AHB port in use throughout
  bit ahb_loop_stop = 1'b0;
  int ahb_loop_rounds = 0;
  real core_reset_ns = -1.0;
  real quiet_end_ns = -1.0;
  int quiet_reads = 0;

  // rising edges of clk_ahb after from_ns, up to and including the one at edge_ns
  function automatic int ahb_edges_since(input real from_ns, input real edge_ns);
    return int'($floor((edge_ns - ahb_origin_ns()) / 10.0 + 0.5)) - int'($floor((from_ns - ahb_origin_ns()) / 10.0 + 0.000001));
  endfunction

  // Back-to-back reads of STATUS and BLOCK_COUNT, one address phase on every edge. From the
  // fourth edge after the core reset until the next header, nothing is busy and no block has
  // been counted, and every read must show it.
  task automatic status_burst(input int count);
    real edge_ns [$];
    logic [11:0] address [$];
    for (int k = 0; k <= count; k++) begin
      ahb_drive_point();
      if (k < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = k == 0 ? 2'b10 : 2'b11;
        ahb_haddr = k % 2 == 0 ? REG_STATUS : REG_BLOCK_COUNT;
        ahb_hwrite = 1'b0;
        address.push_back(ahb_haddr);
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(posedge clk_ahb);
      if (ahb_hready !== 1'b1)
        fail($sformatf("hready %b during the core reset", ahb_hready));
      if (k > 0 && core_reset_ns >= 0.0 && ahb_edges_since(core_reset_ns, edge_ns[k - 1]) >= 4 &&
          (quiet_end_ns < 0.0 || edge_ns[k - 1] < quiet_end_ns)) begin
        logic [31:0] mask;
        string name;
        mask = address[k - 1] == REG_STATUS ? 32'h3F : 32'hFFFF_FFFF;
        name = address[k - 1] == REG_STATUS ? "STATUS" : "BLOCK_COUNT";
        quiet_reads++;
        if ((ahb_hrdata & mask) !== 32'h0)
          fail($sformatf("%s read %08h on clk_ahb edge %0d after the core reset", name, ahb_hrdata,
                         ahb_edges_since(core_reset_ns, edge_ns[k - 1])));
      end
      edge_ns.push_back($realtime);
    end
  endtask

  task automatic ahb_loop(input logic [31:0] irq_enable);
    int step;
    step = 0;
    while (!ahb_loop_stop) begin
      if (core_reset_ns >= 0.0) begin
        status_burst(8);
        continue;
      end
      case (step % 5)
        0: ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset traffic");
        1: ahb_expect(REG_IRQ_EN, irq_enable, 32'hFFFF_FFFF, "IRQ_EN during core reset traffic");
        2: ahb_write(REG_CTRL, 32'hF);
        3: ahb_expect(REG_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL during core reset traffic");
        default: begin
          ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR during core reset traffic");
          ahb_loop_rounds++;
        end
      endcase
      step++;
    end
  endtask

  // the specification's count for a beat offered through the core reset
  localparam int RELEASE_TO_HEADER = 5;

  task automatic test_reset_core();
    bit resend [PACKET_DEPTH];
    int first_resend;
    int release_edges;
    longint start;
    longint headers_before;
    int lost;
    watchdog_cycles = 500000;
    load_case("random");
    ahb_write(REG_IRQ_EN, 32'h5);
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    ahb_loop_stop = 1'b0;
    core_reset_ns = -1.0;
    quiet_end_ns = -1.0;

    fork
      send_all(0, packet_count - 1, 10);

      begin
        ahb_loop(32'h5);

        // no block can finish while coef_ready is held low after the reset
        ahb_cycles(4);
        ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after core reset");
        ahb_expect(REG_IRQ_EN, 32'h5, 32'hFFFF_FFFF, "IRQ_EN kept over core reset");
        ahb_expect(REG_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL kept over core reset");
        ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR kept over core reset");
        if (header_taken_count == headers_before)
          fail("no header taken after the core reset");
        if (quiet_reads < 10)
          fail($sformatf("core reset: %0d STATUS and BLOCK_COUNT reads between the third clk_ahb edge and the next header", quiet_reads));
        else
          note($sformatf("%0d STATUS and BLOCK_COUNT reads between the third clk_ahb edge after the core reset and the next header", quiet_reads));
        ready_mode = READY_RANDOM;
      end

      begin
        // wait for a packet and a block both half through
        start = cycle;
        do
          @(posedge clk_core);
        while (!(blocks_checked >= 3 && drv_in_packet && drv_beat >= 2 && mon_packet >= 0 && mon_beat >= 2 &&
                 expect_tag.num() >= 2) && cycle - start < 200000);
        if (cycle - start >= 200000)
          fail("core reset: never saw a packet and a block both in progress");
        note($sformatf("core reset with packet %0d at beat %0d and block %04h at beat %0d, %0d blocks outstanding",
                       drv_packet, drv_beat, pkt_tag[mon_packet], mon_beat, expect_tag.num()));
        #2.1;
        rst_core_n = 1'b0;
        core_reset_ns = $realtime;
        drv_abort = 1'b1;

        // the reset acts at once, and holds both handshakes low on every edge
        #0.5;
        if (cs_tready !== 1'b0 || coef_valid !== 1'b0)
          fail($sformatf("core reset asserted: cs_tready %b coef_valid %b before the next edge", cs_tready, coef_valid));
        for (int edge_index = 1; edge_index <= 12; edge_index++) begin
          @(posedge clk_core);
          #1.0;
          if (cs_tready !== 1'b0 || coef_valid !== 1'b0)
            fail($sformatf("core reset, edge %0d: cs_tready %b coef_valid %b", edge_index, cs_tready, coef_valid));
        end

        // blocks in flight are lost, so send again every block not seen whole
        lost = 0;
        for (int p = 0; p < packet_count; p++) begin
          resend[p] = !pkt_done[p];
          if (resend[p] && pkt_header_cycle[p] > 0 && !pkt_dropped[p])
            lost++;
        end
        note($sformatf("%0d blocks lost to the reset, %0d checked before it", lost, blocks_checked));
        forget_outstanding();
        drv_abort = 1'b0;
        blocks_since_reset = 0;
        headers_before = header_taken_count;
        ready_mode = READY_LOW;

        // The first header is offered in reset and waits out the synchronizer. Its wake and
        // ready flops follow, so cs_tready rises on the fourth edge after the release and the
        // header is taken on the fifth.
        first_resend = -1;
        for (int p = 0; p < packet_count && first_resend < 0; p++)
          if (resend[p])
            first_resend = p;
        pkt_header_cycle[first_resend] = -1;
        fork
          for (int p = 0; p < packet_count; p++)
            if (resend[p]) begin
              bit aborted;
              send_packet(p, p == first_resend ? 0 : 10, 1'b0, aborted);
            end
          begin
            core_cycles(2);
            #3.3;
            rst_core_n = 1'b1;
            release_edges = 0;
            while (pkt_header_cycle[first_resend] < 0 && release_edges < 20) begin
              @(posedge clk_core);
              #0.5;
              release_edges++;
              if (coef_valid !== 1'b0)
                fail($sformatf("coef_valid %b after release edge %0d", coef_valid, release_edges));
              if (release_edges < RELEASE_TO_HEADER && cs_tready !== (release_edges == RELEASE_TO_HEADER - 1))
                fail($sformatf("cs_tready %b after release edge %0d, expected %b", cs_tready, release_edges,
                               release_edges == RELEASE_TO_HEADER - 1));
            end
            quiet_end_ns = $realtime - 0.5;
            ahb_loop_stop = 1'b1;
            if (release_edges != RELEASE_TO_HEADER)
              fail($sformatf("header offered through the core reset taken on edge %0d after the release, expected edge %0d",
                             release_edges, RELEASE_TO_HEADER));
            else
              note($sformatf("header offered through the core reset taken on edge %0d after the release", RELEASE_TO_HEADER));
          end
        join
      end
    join

    finish_checks("after core reset");
    ahb_cycles(6);
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT at the end");
    note($sformatf("%0d AHB rounds during traffic", ahb_loop_rounds));
  endtask

  // holds rst_ahb_n low for five clk_ahb edges, with hreadyout and the interrupt low on each
  task automatic ahb_reset_pulse();
    #2.7;
    rst_ahb_n = 1'b0;
    #0.5;
    if (ahb_hreadyout !== 1'b0 || ahb_irq !== 1'b0)
      fail($sformatf("AHB reset asserted: hreadyout %b irq %b before the next edge", ahb_hreadyout, ahb_irq));
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      @(posedge clk_ahb);
      #0.5;
      if (ahb_hreadyout !== 1'b0 || ahb_irq !== 1'b0)
        fail($sformatf("AHB reset, edge %0d: hreadyout %b irq %b", edge_index, ahb_hreadyout, ahb_irq));
    end
    #2.6;
    rst_ahb_n = 1'b1;
  endtask

  // An access offered at once after the AHB reset waits out the synchronizer and hreadyout's
  // own flop, and its address phase is taken on the edge of the interface's count.
  task automatic access_after_ahb_reset(input logic [11:0] address, output logic [31:0] data);
    fork
      ahb_read(address, data);
      for (int edge_index = 1; edge_index < AHB_RELEASE_TO_ACCESS; edge_index++) begin
        @(posedge clk_ahb);
        #0.5;
        if (ahb_hreadyout !== (edge_index >= AHB_RELEASE_TO_ACCESS - 1))
          fail($sformatf("hreadyout %b after AHB release edge %0d", ahb_hreadyout, edge_index));
      end
    join
    if (ahb_wait_edges != AHB_RELEASE_TO_ACCESS)
      fail($sformatf("first access after AHB reset taken on edge %0d, expected edge %0d", ahb_wait_edges, AHB_RELEASE_TO_ACCESS));
  endtask

  task automatic test_reset_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] count;
    bit aborted;
    int held [$];
    int hold_packet;
    watchdog_cycles = 500000;
    load_case("random");
    ready_mode = READY_RANDOM;
    ready_pct = 70;

    // a malformed copy of the first packet raises HDR_ERR, with its interrupt enabled
    ahb_write(REG_IRQ_EN, 32'h1);
    ahb_write(REG_CTRL, 32'h3);
    send_packet(0, 0, 1'b1, aborted);
    core_cycles(40);
    check_irq(1'b1, "irq from HDR_ERR before the AHB reset");

    fork
      send_all(0, packet_count - 1, 10);
      begin
        wait (blocks_checked >= 4);
        @(posedge clk_ahb);

        // reset in the data phase of a write
        fork
          ahb_write(REG_IRQ_EN, 32'hF);
          begin
            do
              @(posedge clk_ahb);
            while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1));
            ahb_reset_pulse();
          end
        join
        if (!ahb_aborted)
          fail("bench: the write was not cut by the AHB reset");
        note($sformatf("AHB reset with %0d blocks checked, %0d outstanding", blocks_checked, expect_tag.num()));

        access_after_ahb_reset(REG_ID, data);
        if (data !== ID_VALUE)
          fail($sformatf("first read after AHB reset gave %08h", data));
        ahb_expect(REG_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL after AHB reset");
        ahb_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after AHB reset");
        ahb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after AHB reset");
        ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after AHB reset");
        if (ahb_irq !== 1'b0)
          fail("ahb_irq high after AHB reset");
        ahb_write(REG_IRQ_EN, 32'h6);
        ahb_expect(REG_IRQ_EN, 32'h6, 32'hFFFF_FFFF, "IRQ_EN written after AHB reset");
        check_irq(1'b0, "irq with ERR clear after AHB reset");
      end
    join
    finish_checks("AHB reset");

    // BLOCK_COUNT lives in the core domain and keeps counting over the AHB reset
    ahb_cycles(6);
    ahb_expect(REG_BLOCK_COUNT, blocks_checked, 32'hFFFF_FFFF, "BLOCK_COUNT after the AHB reset");

    // Two more AHB resets with the core holding still: finished blocks wait behind a stopped
    // port and a packet waits after its header. STATUS and BLOCK_COUNT keep their values, and
    // the read in the first cycle of hreadyout already returns them.
    ahb_write(REG_CTRL, 32'hF);
    ready_mode = READY_LOW;
    hold_packet = -1;
    for (int p = 0; p < packet_count && hold_packet < 0; p++)
      if (!pkt_dropped[p] && pkt_err[p] == 0) begin
        if (held.size() < 3)
          held.push_back(p);
        else if (pkt_beats[p] >= 3)
          hold_packet = p;
      end
    if (hold_packet < 0) begin
      fail("reset_ahb: the random case lacks packets to hold");
      return;
    end
    foreach (held[k])
      pkt_done[held[k]] = 1'b0;
    pkt_done[hold_packet] = 1'b0;
    drv_hold_packet = hold_packet;
    drv_hold_beat = 0;
    fork
      begin
        foreach (held[k])
          send_packet(held[k], 0, 1'b0, aborted);
        send_packet(hold_packet, 0, 1'b0, aborted);
      end
      begin
        int settle;
        wait (drv_holding);
        settle = 0;
        foreach (held[k])
          settle += decode_bound(held[k]);
        core_cycles(settle);
        ahb_read(REG_STATUS, status);
        ahb_read(REG_BLOCK_COUNT, count);
        ahb_expect(REG_STATUS, status, 32'hFFFF_FFFF, "STATUS before the AHB reset, read twice");
        if ((status & STATUS_FEEDER_BUSY) == 0 || (status & 32'hF) == 0)
          fail($sformatf("STATUS %08h with blocks waiting and a packet held, expected FEEDER_BUSY and a LANE_BUSY bit", status));
        if (count !== blocks_checked)
          fail($sformatf("BLOCK_COUNT %0d before the AHB reset, %0d blocks checked", count, blocks_checked));
        for (int first = 0; first < 2; first++) begin
          logic [11:0] first_address;
          logic [11:0] second_address;
          logic [31:0] first_value;
          logic [31:0] second_value;
          first_address = first == 0 ? REG_STATUS : REG_BLOCK_COUNT;
          second_address = first == 0 ? REG_BLOCK_COUNT : REG_STATUS;
          first_value = first == 0 ? status : count;
          second_value = first == 0 ? count : status;
          @(posedge clk_ahb);
          ahb_reset_pulse();
          access_after_ahb_reset(first_address, data);
          if (data !== first_value)
            fail($sformatf("read of %03h in the first cycle of hreadyout gave %08h, expected %08h", first_address, data, first_value));
          ahb_expect(second_address, second_value, 32'hFFFF_FFFF, "second read after the AHB reset");
          ahb_expect(first_address, first_value, 32'hFFFF_FFFF, "third read after the AHB reset");
        end
        ready_mode = READY_HIGH;
        drv_release = 1'b1;
      end
    join
    finish_checks("AHB resets with the core still");
  endtask

  // bound of the run, and what the bench allows around it: the request's two synchronizer
  // stages and the quiet time before the march, then the toggle back and the ERR register
  localparam int BIST_LIMIT = 2700;
  localparam int START_TO_MARCH = 24;
  localparam int DONE_TO_IRQ = 8;

  // Planted memory faults, one entry a memory in BIST_RESULT order (lane n, memory k at
  // 4n + k). Each kind of memory gets two stuck-at-0 and two stuck-at-1 bits at four
  // addresses, and u_state's fault is in the cell, in port A's read or in port B's read.
  localparam logic [7:0] FAULT_ADDRESS [16] = '{
    8'h00, 8'hFF, 8'h5A, 8'hA5,
    8'hFF, 8'h00, 8'hA5, 8'h5A,
    8'h5A, 8'hA5, 8'h00, 8'hFF,
    8'hA5, 8'h5A, 8'hFF, 8'h00};
  localparam int FAULT_BIT [16] = '{
    0, 31, 15, 47,
    17, 0, 0, 23,
    31, 8, 7, 0,
    4, 16, 9, 40};
  localparam bit FAULT_VALUE [16] = '{
    1'b1, 1'b0, 1'b1, 1'b0,
    1'b0, 1'b1, 1'b0, 1'b1,
    1'b1, 1'b0, 1'b1, 1'b0,
    1'b0, 1'b1, 1'b0, 1'b1};
  localparam logic [1:0] FAULT_PORTS [16] = '{
    2'b01, 2'b01, 2'b11, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b10, 2'b01,
    2'b01, 2'b01, 2'b11, 2'b01};

  // run r fails memory (n + r) mod 4 of every lane n, so four runs fail each memory once
  localparam logic [15:0] FAULT_RUNS [4] = '{16'h8421, 16'h1842, 16'h2184, 16'h4218};

  // March C- reads every address in five of its elements
  localparam int MARCH_READS = 5;

  // one run on an idle array with the given memories failing
  task automatic bist_with_faults(input logic [15:0] failing, input string what);
    real start_ns;
    int elapsed;
    logic [31:0] data;
    for (int m = 0; m < 16; m++) begin
      sram_faults::armed[m] = failing[m];
      sram_faults::address[m] = FAULT_ADDRESS[m];
      sram_faults::data_bit[m] = FAULT_BIT[m];
      sram_faults::stuck_value[m] = FAULT_VALUE[m];
      sram_faults::read_ports[m] = FAULT_PORTS[m];
      sram_faults::hits[m] = 0;
    end

    ahb_write(REG_BIST_CTRL, 32'h1);
    start_ns = $realtime;
    data = 0;
    for (int i = 0; i < 20 && (data & STATUS_BIST_BUSY) == 0; i++)
      ahb_read(REG_STATUS, data);
    if ((data & STATUS_BIST_BUSY) == 0)
      fail($sformatf("%s: BIST_BUSY never read 1 after START", what));
    ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_RESULT while the run goes on"});

    while (ahb_irq !== 1'b1 && $realtime - start_ns < (MARCH_CYCLES + 2000) * period_ns)
      @(posedge clk_ahb);
    elapsed = int'(($realtime - start_ns) / period_ns);
    if (ahb_irq !== 1'b1)
      fail($sformatf("%s: no BIST_DONE interrupt", what));
    else if (elapsed < MARCH_CYCLES || elapsed > BIST_LIMIT + START_TO_MARCH + DONE_TO_IRQ)
      fail($sformatf("%s: done %0d cycles after START, expected %0d to %0d",
                     what, elapsed, MARCH_CYCLES, BIST_LIMIT + START_TO_MARCH + DONE_TO_IRQ));
    ahb_expect(REG_ERR, ERR_BIST_DONE, 32'hF, {what, ": ERR"});
    ahb_read(REG_BIST_RESULT, data);
    if (data !== {16'h0, failing})
      fail($sformatf("%s: BIST_RESULT %08h, expected %08h", what, data, {16'h0, failing}));
    else
      note($sformatf("%s: BIST_RESULT %08h after %0d cycles", what, data, elapsed));
    ahb_cycles(8);
    ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY, {what, ": STATUS.BIST_BUSY"});
    ahb_write(REG_ERR, ERR_BIST_DONE);
    check_irq(1'b0, {what, ": irq after clearing BIST_DONE"});

    // every planted bit must have been read by the march, through each port it names
    for (int m = 0; m < 16; m++) begin
      int expected;
      expected = failing[m] ? MARCH_READS * (int'(FAULT_PORTS[m][0]) + int'(FAULT_PORTS[m][1])) : 0;
      if (sram_faults::hits[m] != expected)
        fail($sformatf("%s: lane %0d memory %0d read its planted address %0d times, expected %0d",
                       what, m / 4, m % 4, sram_faults::hits[m], expected));
      sram_faults::armed[m] = 1'b0;
    end
  endtask

  task automatic test_bist();
    bit aborted;
    int parked_packet;
    real start_ns;
    int elapsed;
    logic [31:0] data;
    int hold_packet;
    longint request_cycle;
    longint resume_cycle;
    longint irq_cycle;
    longint next_header_cycle;
    string missing;
    watchdog_cycles = 500000;
    load_case("random");
    ready_mode = READY_HIGH;
    ahb_write(REG_IRQ_EN, 32'h8);

    // hold a packet of at least three beats, a few packets in
    hold_packet = -1;
    for (int p = 4; p < packet_count && hold_packet < 0; p++)
      if (pkt_beats[p] >= 3 && !pkt_dropped[p])
        hold_packet = p;
    if (hold_packet < 0 || hold_packet + 1 >= packet_count) begin
      fail("bist: no packet of three beats to hold");
      return;
    end
    drv_hold_packet = hold_packet;
    drv_hold_beat = 1;
    next_header_cycle = -1;

    fork
      send_all(0, packet_count - 1, 0);
      begin
        wait (drv_holding);
        note($sformatf("holding packet %0d after beat 2 of %0d, %0d blocks outstanding", hold_packet, pkt_beats[hold_packet], expect_tag.num()));
        if (expect_tag.num() < 2)
          fail("bist: fewer than two blocks in flight at the request");
        request_cycle = cycle;
        ahb_write(REG_BIST_CTRL, 32'h1);
        data = 0;
        for (int i = 0; i < 20 && (data & STATUS_BIST_BUSY) == 0; i++)
          ahb_read(REG_STATUS, data);
        if ((data & STATUS_BIST_BUSY) == 0)
          fail("BIST_BUSY never read 1 after START");
        core_cycles(20);

        // the packet in progress must still be taken whole
        resume_cycle = cycle;
        drv_release = 1'b1;
        while (pkt_tlast_cycle[hold_packet] < resume_cycle && cycle - resume_cycle < 5000)
          @(posedge clk_core);
        if (pkt_tlast_cycle[hold_packet] < resume_cycle)
          fail("the packet in progress at the BIST request was not taken whole");
        note($sformatf("held packet finished at cycle %0d", pkt_tlast_cycle[hold_packet]));

        // a second START during the run is ignored
        ahb_read(REG_STATUS, data);
        if ((data & STATUS_BIST_BUSY) == 0)
          fail("BIST_BUSY low right after the held packet");
        ahb_write(REG_BIST_CTRL, 32'h1);

        irq_cycle = -1;
        for (int i = 0; i < 40000 && ahb_irq !== 1'b1; i++)
          ahb_cycles(1);
        irq_cycle = cycle;
        if (ahb_irq !== 1'b1)
          fail("no BIST_DONE interrupt");
        note($sformatf("BIST done interrupt at cycle %0d, %0d cycles after the held packet", irq_cycle, irq_cycle - pkt_tlast_cycle[hold_packet]));
        ahb_expect(REG_ERR, ERR_BIST_DONE, 32'hF, "ERR after BIST");
        ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT");
        ahb_cycles(8);
        ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY, "STATUS.BIST_BUSY after BIST");
        ahb_write(REG_ERR, ERR_BIST_DONE);
        check_irq(1'b0, "irq after clearing BIST_DONE");
        ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR after clearing BIST_DONE");

        // the ignored START must not run later
        core_cycles(MARCH_CYCLES + 1500);
        ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY, "STATUS.BIST_BUSY after the ignored START");
        ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR after the ignored START");
      end
    join
    finish_checks("bist");

    // nothing taken from the held packet's end until the run was over
    next_header_cycle = pkt_header_cycle[hold_packet + 1];
    note($sformatf("next header taken %0d cycles after the held packet", next_header_cycle - pkt_tlast_cycle[hold_packet]));
    if (next_header_cycle - pkt_tlast_cycle[hold_packet] < MARCH_CYCLES)
      fail($sformatf("header taken %0d cycles after the held packet, before a March C- run could end",
                     next_header_cycle - pkt_tlast_cycle[hold_packet]));
    if (next_header_cycle + 40 < irq_cycle)
      fail($sformatf("header taken at cycle %0d, BIST done seen at %0d", next_header_cycle, irq_cycle));
    for (int p = 0; p <= hold_packet; p++)
      if (pkt_first_out_cycle[p] > next_header_cycle || !pkt_done[p])
        fail($sformatf("block %04h sent before BIST left after it", pkt_tag[p]));

    // a core reset abandons a run without BIST_DONE, and traffic resumes
    ahb_write(REG_BIST_CTRL, 32'h1);
    data = 0;
    for (int i = 0; i < 20 && (data & STATUS_BIST_BUSY) == 0; i++)
      ahb_read(REG_STATUS, data);
    if ((data & STATUS_BIST_BUSY) == 0)
      fail("BIST_BUSY never read 1 after the second START");
    core_cycles(600);
    #1.7;
    rst_core_n = 1'b0;
    core_cycles(5);
    #2.2;
    rst_core_n = 1'b1;
    core_cycles(MARCH_CYCLES + 1000);
    ahb_expect(REG_ERR, 32'h0, 32'hF, "ERR after a core reset abandoned BIST");
    ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY, "STATUS.BIST_BUSY after a core reset abandoned BIST");
    if (ahb_irq !== 1'b0)
      fail("BIST_DONE interrupt after a core reset abandoned BIST");
    for (int p = 0; p < 8; p++)
      pkt_done[p] = 1'b0;
    send_all(0, 7, 0);
    finish_checks("after BIST abandoned");

    // on an idle array the march starts a few cycles after START, once the request has
    // crossed and the array has looked quiet. It cannot end before 2,560 cycles, and the
    // result is due 2,700 cycles after its start.
    ahb_write(REG_IRQ_EN, 32'h8);
    ahb_cycles(4);
    ahb_write(REG_BIST_CTRL, 32'h1);
    start_ns = $realtime;
    while (ahb_irq !== 1'b1 && $realtime - start_ns < (MARCH_CYCLES + 2000) * period_ns)
      @(posedge clk_ahb);
    elapsed = int'(($realtime - start_ns) / period_ns);
    if (ahb_irq !== 1'b1)
      fail("no BIST_DONE interrupt on an idle array");
    else if (elapsed < MARCH_CYCLES || elapsed > BIST_LIMIT + START_TO_MARCH + DONE_TO_IRQ)
      fail($sformatf("BIST on an idle array done %0d cycles after START, expected %0d to %0d",
                     elapsed, MARCH_CYCLES, BIST_LIMIT + START_TO_MARCH + DONE_TO_IRQ));
    else
      note($sformatf("BIST on an idle array done %0d cycles after START", elapsed));
    ahb_expect(REG_ERR, ERR_BIST_DONE, 32'hF, "ERR after BIST on an idle array");
    ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT on an idle array");
    ahb_write(REG_ERR, ERR_BIST_DONE);
    for (int p = 0; p < 8; p++)
      pkt_done[p] = 1'b0;
    send_all(0, 7, 0);
    finish_checks("after BIST on an idle array");

    // with no lane enabled a good packet stops after its header. A BIST request must still
    // run, with the packet left where it stopped, and the packet goes on once a lane is enabled.
    parked_packet = -1;
    for (int p = 8; p < packet_count && parked_packet < 0; p++)
      if (pkt_beats[p] >= 3 && !pkt_dropped[p])
        parked_packet = p;
    ahb_write(REG_CTRL, 32'h0);
    ahb_cycles(4);
    fork
      send_packet(parked_packet, 0, 1'b0, aborted);
      begin
        core_cycles(100);
        if (drv_packet != parked_packet || drv_beat != 1)
          fail($sformatf("with no lane enabled, %0d beats of a packet were taken", drv_beat));
        ahb_write(REG_BIST_CTRL, 32'h1);
        start_ns = $realtime;
        while (ahb_irq !== 1'b1 && $realtime - start_ns < (MARCH_CYCLES + 2000) * period_ns)
          @(posedge clk_ahb);
        if (ahb_irq !== 1'b1)
          fail("no BIST_DONE with a packet stopped after its header for want of a lane");
        if (drv_packet != parked_packet || drv_beat != 1)
          fail($sformatf("%0d beats of the stopped packet taken during BIST", drv_beat));
        ahb_expect(REG_ERR, ERR_BIST_DONE, 32'hF, "ERR after BIST with a packet stopped");
        ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT with a packet stopped");
        ahb_write(REG_ERR, ERR_BIST_DONE);
        ahb_write(REG_CTRL, 32'hF);
      end
    join
    finish_checks("packet stopped through BIST");

    // runs with planted faults, then a clean run, whose start must clear the last result
    missing = "";
    for (int m = 0; m < 16; m++)
      if (!sram_faults::present[m])
        missing = {missing, $sformatf(" %0d", m)};
    if (missing != "") begin
      fail({"no memory model that can fail at BIST_RESULT bits", missing});
      return;
    end
    ahb_write(REG_IRQ_EN, 32'h8);
    ahb_cycles(4);
    for (int r = 0; r < 4; r++)
      bist_with_faults(FAULT_RUNS[r], $sformatf("faults %0d", r));
    bist_with_faults(16'h0, "no fault after faults");
  endtask

  // feed order of the gather check by lane, and the feed index of each lane in serving order
  int gather_lanes [4] = '{2, 0, 3, 1};
  int gather_served [4] = '{0, 2, 1, 3};

  // cycles within which a lane decodes a block on its own, from the throughput rule
  function automatic int decode_bound(input int p);
    return int'(pkt_decisions[p] / 1.5) + 64 * pkt_passes[p] + 400;
  endfunction

  // the specification's count from a header to the second beat on an idle array
  localparam int IDLE_HEADER_TO_SECOND = 5;

  task automatic test_regs();
    logic [31:0] data;
    logic [11:0] unmapped [7];
    bit aborted;
    int good [$];
    int hdr_packet;
    int seg_packet;
    int pkt_packet;
    watchdog_cycles = 400000;
    load_case("errors");
    ready_mode = READY_HIGH;

    // reset values
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID reset");
    ahb_expect(REG_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL reset");
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    ahb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "ERR reset");
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN reset");
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT reset");
    ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT reset");

    // unmapped and read-only
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h404;
    unmapped[5] = 12'h810;
    unmapped[6] = 12'hFFC;
    for (int i = 0; i < 7; i++) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BLOCK_COUNT, 32'h1234_5678);
    ahb_write(REG_BIST_RESULT, 32'hFFFF);
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after write");
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after write");
    ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after write");
    ahb_expect(REG_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after unmapped writes");
    ahb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after unmapped writes");

    // hsize is ignored, every access is a word
    ahb_size = 3'b000;
    ahb_write(REG_IRQ_EN, 32'h5);
    ahb_size = 3'b001;
    ahb_expect(REG_IRQ_EN, 32'h5, 32'hFFFF_FFFF, "IRQ_EN written and read with byte and halfword hsize");
    ahb_size = 3'b010;
    ahb_write(REG_IRQ_EN, 32'h0);

    // address bits 1:0 do not select
    ahb_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte offset 3");
    ahb_write(12'h012, 32'h9);
    ahb_expect(REG_IRQ_EN, 32'h9, 32'hFFFF_FFFF, "IRQ_EN written at byte offset 2");

    // read-write registers
    for (int value = 0; value < 16; value += 5) begin
      ahb_write(REG_CTRL, value);
      ahb_write(REG_IRQ_EN, 15 - value);
      ahb_expect(REG_CTRL, value, 32'hFFFF_FFFF, "CTRL read back");
      ahb_expect(REG_IRQ_EN, 15 - value, 32'hFFFF_FFFF, "IRQ_EN read back");
    end
    ahb_write(REG_CTRL, 32'hF);
    ahb_write(REG_IRQ_EN, 32'h0);

    // bits above the fields, and every bit of BIST_CTRL, read as 0
    ahb_write(REG_CTRL, 32'hFFFF_FFF5);
    ahb_write(REG_IRQ_EN, 32'hA5A5_A5AA);
    ahb_expect(REG_CTRL, 32'h5, 32'hFFFF_FFFF, "CTRL written with ones above LANE_EN");
    ahb_expect(REG_IRQ_EN, 32'hA, 32'hFFFF_FFFF, "IRQ_EN written with ones above its field");
    ahb_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    ahb_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL after a write without START");
    ahb_write(REG_ERR, 32'hFFFF_FFF0);
    ahb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after writing ones above its field");
    ahb_cycles(6);
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a BIST_CTRL write without START");
    ahb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after a BIST_CTRL write without START");
    ahb_write(REG_CTRL, 32'hF);
    ahb_write(REG_IRQ_EN, 32'h0);

    // back to back, NONSEQ then SEQ, reads and writes mixed
    for (int k = 0; k < 8; k++)
      seq_trans[k] = k == 0 ? 2'b10 : 2'b11;
    seq_write[0] = 1'b1; seq_address[0] = REG_IRQ_EN; seq_wdata[0] = 32'h3;
    seq_write[1] = 1'b0; seq_address[1] = REG_IRQ_EN; seq_wdata[1] = 32'h0;
    seq_write[2] = 1'b1; seq_address[2] = REG_CTRL; seq_wdata[2] = 32'h6;
    seq_write[3] = 1'b0; seq_address[3] = REG_CTRL; seq_wdata[3] = 32'h0;
    seq_write[4] = 1'b0; seq_address[4] = REG_ID; seq_wdata[4] = 32'h0;
    seq_write[5] = 1'b1; seq_address[5] = REG_CTRL; seq_wdata[5] = 32'hF;
    seq_write[6] = 1'b1; seq_address[6] = REG_IRQ_EN; seq_wdata[6] = 32'hC;
    seq_write[7] = 1'b0; seq_address[7] = REG_IRQ_EN; seq_wdata[7] = 32'h0;
    ahb_sequence(8);
    if (seq_rdata[1] !== 32'h3 || seq_rdata[3] !== 32'h6 || seq_rdata[4] !== ID_VALUE || seq_rdata[7] !== 32'hC)
      fail($sformatf("back-to-back transfers read %08h %08h %08h %08h, expected 00000003 00000006 %08h 0000000c",
                     seq_rdata[1], seq_rdata[3], seq_rdata[4], seq_rdata[7], ID_VALUE));
    ahb_expect(REG_CTRL, 32'hF, 32'hFFFF_FFFF, "CTRL after back-to-back writes");

    // IDLE with hsel high, and NONSEQ without hsel, are no transfers
    ahb_write(REG_IRQ_EN, 32'h0);
    seq_trans[0] = 2'b00; seq_write[0] = 1'b1; seq_address[0] = REG_IRQ_EN; seq_wdata[0] = 32'h5;
    seq_trans[1] = 2'b10; seq_write[1] = 1'b0; seq_address[1] = REG_IRQ_EN; seq_wdata[1] = 32'h0;
    ahb_sequence(2);
    if (seq_rdata[1] !== 32'h0)
      fail($sformatf("IDLE transfer wrote IRQ_EN (%08h)", seq_rdata[1]));
    ahb_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_IRQ_EN;
    @(posedge clk_ahb);
    ahb_drive_point();
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h7;
    @(posedge clk_ahb);
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after an unselected write");

    // pick good and bad packets from the errors case
    hdr_packet = -1;
    seg_packet = -1;
    pkt_packet = -1;
    for (int p = 0; p < packet_count; p++) begin
      if (pkt_err[p] == ERR_HDR && hdr_packet < 0)
        hdr_packet = p;
      else if (pkt_err[p] == ERR_SEG && seg_packet < 0)
        seg_packet = p;
      else if (pkt_err[p] == ERR_PKT && pkt_packet < 0)
        pkt_packet = p;
      else if (pkt_err[p] == 0 && pkt_beats[p] >= 3)
        good.push_back(p);
    end
    if (hdr_packet < 0 || seg_packet < 0 || pkt_packet < 0 || good.size() < 12) begin
      fail("regs: the errors case lacks a packet of each kind");
      return;
    end

    // STATUS with a block held in each lane alone, and inside a packet
    for (int lane = 0; lane < 4; lane++) begin
      int p;
      p = good[lane];
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      ready_mode = READY_LOW;
      drv_hold_packet = p;
      drv_hold_beat = 0;
      fork
        send_packet(p, 0, 1'b0, aborted);
        begin
          wait (drv_holding);
          ahb_cycles(5);
          // the receiving lane's busy bit is left unchecked until the packet ends
          ahb_expect(REG_STATUS, STATUS_FEEDER_BUSY, 32'h3F & ~(32'h1 << lane), "STATUS inside a packet");
          drv_release = 1'b1;
        end
      join
      core_cycles(400);
      ahb_cycles(4);
      ahb_expect(REG_STATUS, 32'h1 << lane, 32'hFFFF_FFFF, "STATUS with a block held");
      ready_mode = READY_HIGH;
      wait_packet_done(p, 200000);
      ahb_cycles(5);
      ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after idle");
    end

    // with no lane enabled a malformed packet is still dropped whole, and of a good one
    // only the header is taken until a lane is enabled
    ahb_write(REG_CTRL, 32'h0);
    ahb_cycles(4);
    fork
      send_packet(hdr_packet, 0, 1'b0, aborted);
      begin
        core_cycles(300);
        if (drv_packet == hdr_packet)
          fail($sformatf("with no lane enabled, %0d of %0d beats of a malformed packet were taken", drv_beat, pkt_beats[hdr_packet]));
        drv_abort = 1'b1;
      end
    join
    drv_abort = 1'b0;
    ahb_cycles(6);
    ahb_expect(REG_ERR, ERR_HDR, 32'hFFFF_FFFF, "ERR after a malformed packet with no lane enabled");
    ahb_write(REG_ERR, ERR_HDR);
    fork
      send_packet(good[4], 0, 1'b0, aborted);
      begin
        core_cycles(300);
        if (pkt_header_cycle[good[4]] < 0 || drv_packet != good[4] || drv_beat != 1)
          fail($sformatf("with no lane enabled, %0d beats of a packet were taken", drv_beat));
        ahb_write(REG_CTRL, 32'h4);
      end
    join
    wait_packet_done(good[4], 200000);
    ahb_write(REG_CTRL, 32'hF);

    // BLOCK_COUNT after a few blocks
    send_packet(good[5], 0, 1'b0, aborted);
    wait_packet_done(good[5], 200000);
    ahb_cycles(5);
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT after blocks");
    if (blocks_since_reset != 6)
      fail($sformatf("regs: %0d blocks checked, expected 6", blocks_since_reset));

    // finished blocks wait in lanes 2, 0, 3 and 1, fed in that order. The gather has locked
    // onto lane 2, and then serves the others round robin from the lane after it.
    ready_mode = READY_LOW;
    for (int k = 0; k < 4; k++) begin
      int lane;
      int p;
      lane = gather_lanes[k];
      p = good[6 + k];
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      send_packet(p, 0, 1'b0, aborted);
      core_cycles(decode_bound(p));
    end
    ahb_cycles(4);
    ahb_expect(REG_STATUS, 32'hF, 32'h3F, "STATUS with a finished block in every lane");
    ready_mode = READY_HIGH;
    for (int k = 0; k < 4; k++)
      wait_packet_done(good[6 + k], 200000);
    for (int k = 0; k < 3; k++)
      if (pkt_first_out_cycle[good[6 + gather_served[k]]] > pkt_first_out_cycle[good[6 + gather_served[k + 1]]])
        fail($sformatf("gather served lane %0d before lane %0d, round robin after lane 2 gives 2 3 0 1",
                       gather_lanes[gather_served[k + 1]], gather_lanes[gather_served[k]]));
    ahb_write(REG_CTRL, 32'hF);

    // An idle lane's clock is stopped, and its input ready waits for the clock to run. The
    // header's two words therefore hold the packet's second beat exactly a cycle longer when
    // they go to an idle lane than when they go to a lane that is decoding. The second packet
    // follows once the feeder's skip of a lane that just took a last word has run out.
    for (int lane = 0; lane < 4; lane++) begin
      int idle_wait;
      int awake_wait;
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      core_cycles(20);
      pkt_first_out_cycle[good[10]] = -1;
      send_packet(good[10], 0, 1'b0, aborted);
      core_cycles(20);
      send_packet(good[11], 0, 1'b0, aborted);
      idle_wait = int'(pkt_second_cycle[good[10]] - pkt_header_cycle[good[10]]);
      awake_wait = int'(pkt_second_cycle[good[11]] - pkt_header_cycle[good[11]]);
      if (pkt_first_out_cycle[good[10]] >= 0 && pkt_first_out_cycle[good[10]] < pkt_header_cycle[good[11]])
        fail($sformatf("wake, lane %0d: the first block was out before the second packet came", lane));
      if (idle_wait != IDLE_HEADER_TO_SECOND || awake_wait != IDLE_HEADER_TO_SECOND - 1)
        fail($sformatf("wake, lane %0d: second beat taken %0d cycles after the header with the lane idle, %0d with it decoding, expected %0d and %0d",
                       lane, idle_wait, awake_wait, IDLE_HEADER_TO_SECOND, IDLE_HEADER_TO_SECOND - 1));
      else
        note($sformatf("wake, lane %0d: second beat after %0d cycles idle, %0d decoding", lane, idle_wait, awake_wait));
      wait_packet_done(good[10], 200000);
      wait_packet_done(good[11], 200000);
    end
    ahb_write(REG_CTRL, 32'hF);

    // W1C and the interrupt, one enable at a time
    send_packet(hdr_packet, 0, 1'b0, aborted);
    send_packet(seg_packet, 0, 1'b0, aborted);
    send_packet(pkt_packet, 0, 1'b0, aborted);
    wait_packet_done(pkt_packet, 200000);
    ahb_cycles(6);
    ahb_expect(REG_ERR, 32'h7, 32'hFFFF_FFFF, "ERR after one bad packet of each kind");
    check_irq(1'b0, "irq with IRQ_EN 0");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      ahb_write(REG_IRQ_EN, 32'h1 << bit_index);
      check_irq(bit_index < 3, $sformatf("irq with IRQ_EN bit %0d", bit_index));
    end

    // another slave stretches its data phase while this one is addressed. The junk on hwdata
    // in those cycles would enable the interrupt if the address phase were taken early.
    ahb_write(REG_IRQ_EN, 32'h0);
    check_irq(1'b0, "irq before the stretched write");
    irq_watch = 1'b1;
    irq_seen = 1'b0;
    fork
      ahb_write(REG_IRQ_EN, 32'h0);
      begin
        ahb_drive_point();
        other_slave_phase = 1'b1;
        other_slave_ready = 1'b0;
        ahb_hwdata = 32'hF;
        ahb_cycles(4);
        ahb_drive_point();
        other_slave_phase = 1'b0;
        other_slave_ready = 1'b1;
      end
    join
    ahb_cycles(4);
    irq_watch = 1'b0;
    if (ahb_wait_edges < 4)
      fail($sformatf("address phase taken at edge %0d while hready was low", ahb_wait_edges));
    if (irq_seen)
      fail("ahb_irq rose during a write held by another slave's hready");
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after a write held by hready");
    fork
      ahb_write(REG_IRQ_EN, 32'hB);
      begin
        ahb_drive_point();
        other_slave_phase = 1'b1;
        other_slave_ready = 1'b0;
        ahb_cycles(3);
        ahb_drive_point();
        other_slave_phase = 1'b0;
        other_slave_ready = 1'b1;
      end
    join
    ahb_expect(REG_IRQ_EN, 32'hB, 32'hFFFF_FFFF, "IRQ_EN after a second write held by hready");

    ahb_write(REG_IRQ_EN, 32'hF);
    ahb_write(REG_ERR, 32'h2);
    ahb_expect(REG_ERR, 32'h5, 32'hFFFF_FFFF, "ERR after clearing SEG_ERR");
    check_irq(1'b1, "irq with two bits left");
    ahb_write(REG_ERR, 32'h0);
    ahb_expect(REG_ERR, 32'h5, 32'hFFFF_FFFF, "ERR after writing 0");
    ahb_write(REG_ERR, 32'h1);
    ahb_expect(REG_ERR, 32'h4, 32'hFFFF_FFFF, "ERR after clearing HDR_ERR");
    ahb_write(REG_ERR, 32'hF);
    ahb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "ERR after clearing all");
    check_irq(1'b0, "irq with ERR clear");
    ahb_write(REG_IRQ_EN, 32'h0);
    ahb_cycles(5);
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT at the end");
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS at the end");
  endtask

  // ERR.BLOCK_DONE and IRQ_EN[4]

  // a header-only block of one beat, decoded as zeros a few dozen cycles after its header
  task automatic send_counted_block(output int p);
    bit aborted;
    add_blank_packet(1, 4, 0, p);
    send_packet(p, 0, 1'b0, aborted);
    wait_packet_done(p, 2000);
  endtask

  // lets the last count cross, so that the scoreboard can judge the next read
  task automatic settle_block_done();
    #(block_done_bound_ns() + 20.0);
  endtask

  task automatic expect_err(input logic [31:0] expected, input string what);
    ahb_expect(REG_ERR, expected, 32'hFFFF_FFFF, what, int'(expected[4]));
  endtask

  task automatic count_parity(input bit odd);
    int p;
    if (blocks_since_reset % 2 != odd)
      send_counted_block(p);
    settle_block_done();
  endtask

  // Writes of 1 to BLOCK_DONE in every cycle, address phases back to back. Only a set that
  // wins over the clear of its own cycle makes the bit, and so ahb_irq, 1 for a cycle.
  real stream_first_ns = -1.0;
  real stream_last_ns = -1.0;

  task automatic clear_stream(input int writes, output int irq_edges);
    irq_edges = 0;
    for (int k = 0; k <= writes + 3; k++) begin
      ahb_drive_point();
      if (k > 1 && ahb_irq === 1'b1)
        irq_edges++;
      if (k < writes) begin
        ahb_hsel = 1'b1;
        ahb_htrans = k == 0 ? 2'b10 : 2'b11;
        ahb_haddr = REG_ERR;
        ahb_hwrite = 1'b1;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = k > 0 && k <= writes ? ERR_BLOCK_DONE : 32'h0;
      @(posedge clk_ahb);
      if (ahb_hready !== 1'b1)
        fail("hready low during the clearing writes");
      if (k > 0 && k <= writes) begin
        block_done_cleared($realtime);
        if (k == 1)
          stream_first_ns = $realtime;
        stream_last_ns = $realtime;
      end
    end
  endtask

  // a core reset with the count odd or even sets nothing, with IRQ_EN[4] watched throughout
  task automatic core_reset_quiet(input bit odd, input int low_cycles, input real offset_ns);
    string what;
    count_parity(odd);
    what = $sformatf("core reset of %0d cycles with BLOCK_COUNT %0d", low_cycles, blocks_since_reset);
    ahb_write(REG_ERR, 32'h1F);
    expect_err(32'h0, {what, ": ERR before"});
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    #(offset_ns);
    rst_core_n = 1'b0;
    core_cycles(low_cycles);
    #2.3;
    rst_core_n = 1'b1;
    blocks_since_reset = 0;
    ahb_cycles(30);
    irq_watch = 1'b0;
    if (irq_seen)
      fail({what, ": ahb_irq rose with IRQ_EN[4] alone"});
    expect_err(32'h0, {what, ": ERR after"});
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": BLOCK_COUNT after"});
  endtask

  // an AHB reset with the count odd or even, then nothing may be set as the synchronizers settle
  task automatic ahb_reset_quiet(input bit odd);
    logic [31:0] data;
    string what;
    count_parity(odd);
    what = $sformatf("AHB reset with BLOCK_COUNT %0d", blocks_since_reset);
    @(posedge clk_ahb);
    ahb_reset_pulse();
    access_after_ahb_reset(REG_ERR, data);
    if (data !== 32'h0)
      fail($sformatf("%s: first ERR read %08h", what, data));
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    for (int k = 0; k < 10; k++)
      expect_err(32'h0, {what, ": ERR as the synchronizers settle"});
    irq_watch = 1'b0;
    if (irq_seen)
      fail({what, ": ahb_irq rose with IRQ_EN[4] alone"});
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, {what, ": BLOCK_COUNT kept"});
  endtask

  task automatic test_block_done();
    logic [31:0] data;
    bit aborted;
    int p;
    int hdr_packet;
    int seg_packet;
    int pkt_packet;
    real count_ns;
    watchdog_cycles = cycle + 100000;
    load_case("errors");
    ready_mode = READY_HIGH;
    hdr_packet = -1;
    seg_packet = -1;
    pkt_packet = -1;
    for (int q = 0; q < packet_count; q++) begin
      if (pkt_err[q] == ERR_HDR && hdr_packet < 0)
        hdr_packet = q;
      else if (pkt_err[q] == ERR_SEG && seg_packet < 0)
        seg_packet = q;
      else if (pkt_err[q] == ERR_PKT && pkt_packet < 0)
        pkt_packet = q;
    end
    if (hdr_packet < 0 || seg_packet < 0 || pkt_packet < 0) begin
      fail("block_done: the errors case lacks a packet of each kind");
      return;
    end

    // identification and field widths
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID, revision 0x40");
    expect_err(32'h0, "ERR reset");
    ahb_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ_EN, 32'h1F, 32'hFFFF_FFFF, "IRQ_EN written with ones");
    check_irq(1'b0, "irq with ERR clear");
    ahb_write(REG_IRQ_EN, 32'hFFFF_FFE0);
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN written with ones above bit 4");

    // first count, ERR read back to back through it
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    add_blank_packet(1, 4, 0, p);
    fork
      send_packet(p, 0, 1'b0, aborted);
      begin
        do
          ahb_expect(REG_ERR, 32'h0, 32'hFFFF_FFFF, "ERR read back to back over the first count");
        while (!pkt_done[p] || $realtime < last_count_ns + block_done_bound_ns() + 20.0);
      end
    join
    expect_err(ERR_BLOCK_DONE, "ERR after the first block");
    check_irq(1'b1, "irq with BLOCK_DONE and IRQ_EN[4]");

    // enable
    ahb_write(REG_IRQ_EN, 32'hF);
    check_irq(1'b0, "irq with IRQ_EN[3:0] alone");
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    check_irq(1'b1, "irq with IRQ_EN[4] set again");
    ahb_write(REG_IRQ_EN, 32'h0);
    check_irq(1'b0, "irq with IRQ_EN 0");
    ahb_write(REG_IRQ_EN, 32'hFFFF_FFF0);
    check_irq(1'b1, "irq with IRQ_EN written with ones above bit 3");
    ahb_expect(REG_IRQ_EN, 32'h10, 32'hFFFF_FFFF, "IRQ_EN written with ones above bit 3");

    // write 1 to clear, ones elsewhere keep it
    ahb_write(REG_ERR, 32'hFFFF_FFE0);
    expect_err(ERR_BLOCK_DONE, "ERR after writing ones above BLOCK_DONE");
    ahb_write(REG_ERR, 32'hF);
    expect_err(ERR_BLOCK_DONE, "ERR after writing ones to bits 3:0");
    check_irq(1'b1, "irq after writing ones to ERR bits 3:0");
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    expect_err(32'h0, "ERR after clearing BLOCK_DONE");
    check_irq(1'b0, "irq after clearing BLOCK_DONE");

    // several blocks before the clear set the bit once
    for (int k = 0; k < 3; k++) begin
      send_counted_block(p);
      core_cycles(20);
    end
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after three blocks");
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    ahb_cycles(20);
    expect_err(32'h0, "ERR 20 cycles after one clear of three blocks");
    check_irq(1'b0, "irq after one clear of three blocks");
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT after four blocks");

    // a clearing write in the cycle of the set, at three phases of the count
    for (int trial = 0; trial < 3; trial++) begin
      int irq_edges;
      add_blank_packet(1, 4, 0, p);
      core_cycles(1 + 3 * trial);
      fork
        send_packet(p, 0, 1'b0, aborted);
        begin
          wait (pkt_header_cycle[p] >= 0);
          clear_stream(40, irq_edges);
        end
      join
      if (!pkt_done[p] || last_count_ns < stream_first_ns || last_count_ns + block_done_bound_ns() > stream_last_ns)
        fail($sformatf("bench: trial %0d, the count at %0.1f ns was not inside the clearing writes, %0.1f to %0.1f ns",
                       trial, last_count_ns, stream_first_ns, stream_last_ns));
      else if (irq_edges != 1)
        fail($sformatf("trial %0d: a write of 1 to BLOCK_DONE in every cycle over a count left ahb_irq high on %0d edges, expected 1",
                       trial, irq_edges));
      expect_err(32'h0, $sformatf("ERR after clearing writes, trial %0d", trial));
    end

    // dropped packets set nothing, a packet with PKT_ERR is still counted
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    send_packet(hdr_packet, 0, 1'b0, aborted);
    send_packet(seg_packet, 0, 1'b0, aborted);
    core_cycles(60);
    ahb_cycles(8);
    irq_watch = 1'b0;
    expect_err(ERR_HDR | ERR_SEG, "ERR after two dropped packets");
    if (irq_seen)
      fail("ahb_irq rose with IRQ_EN[4] alone after two dropped packets");
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT after two dropped packets");
    ahb_write(REG_ERR, ERR_HDR | ERR_SEG);
    send_packet(pkt_packet, 0, 1'b0, aborted);
    wait_packet_done(pkt_packet, 20000);
    settle_block_done();
    expect_err(ERR_PKT | ERR_BLOCK_DONE, "ERR after a packet with PKT_ERR");
    ahb_write(REG_ERR, ERR_PKT | ERR_BLOCK_DONE);

    // core resets, odd and even, then a count still sets the bit
    core_reset_quiet(1'b1, 5, 1.9);
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the first block since the core reset");
    core_reset_quiet(1'b0, 5, 6.1);
    core_reset_quiet(1'b1, 1, 4.4);

    // a BIST run after blocks were counted
    count_parity(1'b1);
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    check_irq(1'b0, "irq before the BIST run");
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    data = 0;
    for (int k = 0; k < 100 && data[3] !== 1'b1; k++) begin
      ahb_cycles(40);
      ahb_read(REG_ERR, data);
    end
    irq_watch = 1'b0;
    if (data[3] !== 1'b1)
      fail("block_done: no BIST_DONE");
    expect_err(ERR_BIST_DONE, "ERR after a BIST run");
    if (irq_seen)
      fail("ahb_irq rose with IRQ_EN[4] alone during a BIST run");
    ahb_write(REG_ERR, ERR_BIST_DONE);
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT after a BIST run");

    // AHB resets, odd and even, then a count still sets the bit
    ahb_reset_quiet(1'b1);
    ahb_reset_quiet(1'b0);
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the first block since the AHB reset");
    check_irq(1'b1, "irq after the first block since the AHB reset");
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    check_irq(1'b0, "irq at the end");
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT at the end");
  endtask

  real core_rise_ns = 0.0;

  always @(posedge clk_core)
    core_rise_ns = $realtime;

  // waits on falling edges of clk_core until the rising edge `ahead` edges on falls between
  // phase_ns and phase_ns + window_ns after a rising edge of clk_ahb
  task automatic core_phase_point(input int ahead, input real phase_ns, input real window_ns);
    real phase;
    for (int k = 0; k < 100; k++) begin
      @(negedge clk_core);
      core_drive_time = $realtime;
      phase = ahb_phase_ns(core_rise_ns + ahead * period_ns);
      if (phase >= phase_ns && phase < phase_ns + window_ns)
        return;
    end
    fail($sformatf("bench: no clk_core edge %0.2f ns after a clk_ahb edge", phase_ns));
  endtask

  // Finished one-beat blocks in two lanes leave back to back once coef_ready rises, so the
  // count advances on consecutive clk_core edges. The first count is placed at twelve phases
  // of clk_ahb, and in about a quarter of them no clk_ahb edge falls between the two.
  task automatic test_block_done_pairs();
    bit aborted;
    int misses;
    int shared;
    watchdog_cycles = cycle + 100000;
    load_case("sparse");
    misses = 0;
    shared = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int first;
      int second;
      real gap_ns;
      real phase;
      logic [31:0] data;
      logic [31:0] count;
      string what;
      ready_mode = READY_LOW;
      add_blank_packet(1, 4, 0, first);
      add_blank_packet(1, 4, 0, second);
      ahb_write(REG_CTRL, 32'h1);
      ahb_cycles(4);
      send_packet(first, 0, 1'b0, aborted);
      ahb_write(REG_CTRL, 32'h2);
      ahb_cycles(4);
      send_packet(second, 0, 1'b0, aborted);
      core_cycles(60);
      ahb_write(REG_ERR, ERR_BLOCK_DONE);
      expect_err(32'h0, "ERR with two blocks waiting");
      ahb_read(REG_BLOCK_COUNT, count);

      // coef_ready rises on the next edge and the first beat is taken on the one after
      core_phase_point(2, trial * 10.0 / 12.0, 10.0 / 12.0);
      ready_mode = READY_HIGH;
      wait_packet_done(first, 2000);
      wait_packet_done(second, 2000);
      gap_ns = last_count_ns - previous_count_ns;
      phase = ahb_phase_ns(previous_count_ns);
      what = $sformatf("pair %0d: two blocks counted %0.3f ns apart, the first %0.2f ns after a clk_ahb edge", trial, gap_ns, phase);
      if (gap_ns > period_ns + 0.01)
        fail({"bench: ", what, ", not on consecutive edges"});
      if (phase + gap_ns < 10.0)
        shared++;

      settle_block_done();
      ahb_read(REG_ERR, data);
      if (data[4] !== 1'b1) begin
        misses++;
        fail($sformatf("%s, left BLOCK_DONE %b", what, data[4]));
      end else begin
        note({what, ", set BLOCK_DONE"});
      end
      ahb_expect(REG_BLOCK_COUNT, count + 2, 32'hFFFF_FFFF, {what, ": BLOCK_COUNT"});
    end
    ahb_write(REG_CTRL, 32'hF);
    if (shared < 2)
      fail($sformatf("bench: %0d of 12 pairs had no clk_ahb edge between the counts", shared));
    note($sformatf("%0d of 12 pairs set nothing, %0d pairs with no clk_ahb edge between the counts", misses, shared));
  endtask

  // ERR read on every clk_ahb edge from the first with hready high, until quiet_stop is set
  // and at least `reads` were taken. Every read under the mask, and ahb_irq, must stay 0.
  bit quiet_stop = 1'b0;
  int quiet_taken = 0;

  task automatic err_quiet_stream(input int reads, input logic [31:0] mask, input string what);
    bit pending;
    real pending_ns;
    pending = 1'b0;
    pending_ns = 0.0;
    quiet_taken = 0;
    ahb_drive_point();
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_ERR;
    ahb_hwrite = 1'b0;
    forever begin
      @(posedge clk_ahb);
      if (ahb_hready !== 1'b1)
        continue;
      if (pending) begin
        if ((ahb_hrdata & mask) !== 32'h0)
          fail($sformatf("%s: read %0d of ERR gave %08h", what, quiet_taken, ahb_hrdata));
        count_order_observe(REG_ERR, pending_ns, ahb_hrdata);
      end
      if (ahb_hsel !== 1'b1)
        break;
      pending = 1'b1;
      pending_ns = $realtime;
      quiet_taken++;
      ahb_drive_point();
      if (quiet_stop && quiet_taken >= reads) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end else begin
        ahb_htrans = 2'b11;
      end
    end
    irq_watch = 1'b0;
    if (irq_seen)
      fail({what, ": ahb_irq rose"});
  endtask

  // rst_core_n falls 1.2 ns before a clk_core edge at phase_ns after a clk_ahb edge, and
  // rises 1 ns later, a core cycle later or 50 core cycles later
  task automatic core_reset_trial(input int count, input int kind, input real phase_ns);
    string what;
    real low_ns;
    int p;
    while (blocks_since_reset < count)
      send_counted_block(p);
    settle_block_done();
    ahb_write(REG_ERR, 32'h1F);
    low_ns = kind == 0 ? 1.0 : (kind == 1 ? period_ns : 50 * period_ns);
    what = $sformatf("core reset of %0.1f ns with BLOCK_COUNT %0d, from a clk_core edge %0.1f ns after clk_ahb",
                     low_ns, count, phase_ns);
    quiet_stop = 1'b0;
    fork
      err_quiet_stream(4, 32'h1F, what);
      begin
        ahb_cycles(3);
        core_phase_point(1, phase_ns, 1.0);
        #(core_rise_ns + period_ns - $realtime - 1.2);
        rst_core_n = 1'b0;
        #(low_ns);
        rst_core_n = 1'b1;
        blocks_since_reset = 0;
        ahb_cycles(20);
        quiet_stop = 1'b1;
      end
    join
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": BLOCK_COUNT after"});
  endtask

  // rst_ahb_n low for `low_edges` clk_ahb edges, from offset_ns after an edge
  task automatic ahb_reset_trial(input int low_edges, input real offset_ns);
    string what;
    what = $sformatf("AHB reset of %0d cycles with BLOCK_COUNT %0d, %0.1f ns after clk_ahb", low_edges,
                     blocks_since_reset, offset_ns);
    quiet_stop = 1'b1;
    @(posedge clk_ahb);
    #(offset_ns);
    rst_ahb_n = 1'b0;
    fork
      err_quiet_stream(20, 32'hFFFF_FFFF, what);
      begin
        repeat (low_edges)
          @(posedge clk_ahb);
        #(offset_ns);
        rst_ahb_n = 1'b1;
      end
    join
    if (quiet_taken != 20)
      fail($sformatf("bench: %s: %0d reads", what, quiet_taken));
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, {what, ": BLOCK_COUNT kept"});
  endtask

  // resets of either domain set nothing, with ERR read on every clk_ahb edge through them
  task automatic test_block_done_resets();
    int p;
    real phases [3] = '{0.5, 4.0, 7.5};
    watchdog_cycles = cycle + 200000;
    load_case("sparse");
    ready_mode = READY_HIGH;
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);

    // core resets with the count's two lowest bits at each value
    for (int count = 1; count <= 4; count++)
      for (int kind = 0; kind < 3; kind++)
        foreach (phases[i])
          core_reset_trial(count, kind, phases[i]);
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the first block since the core resets");
    check_irq(1'b1, "irq after the first block since the core resets");

    // AHB resets with the count at 4, 5 and 6
    while (blocks_since_reset < 4)
      send_counted_block(p);
    for (int count = 4; count <= 6; count++) begin
      while (blocks_since_reset < count)
        send_counted_block(p);
      settle_block_done();
      ahb_reset_trial(1, 2.0);
      ahb_reset_trial(1, 7.0);
      ahb_reset_trial(10, 2.0);
      ahb_reset_trial(10, 7.0);
    end
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the first block since the AHB resets");
    check_irq(1'b1, "irq after the first block since the AHB resets");
    ahb_expect(REG_BLOCK_COUNT, blocks_since_reset, 32'hFFFF_FFFF, "BLOCK_COUNT at the end");
  endtask

  // One block counted at phase_ns after a clk_ahb edge, with ERR and BLOCK_COUNT read in turn
  // on every edge over the count. The first ERR read that shows BLOCK_DONE must come no later
  // than the fifth clk_ahb edge after the count, every BLOCK_COUNT read after it must show the
  // block, and ahb_irq after each ERR read must be the OR of that read AND IRQ_EN.
  int fifth_edge_reads = 0;

  task automatic block_done_watch(input logic [31:0] irq_enable, input real phase_ns, input bit count_first);
    bit aborted;
    int p;
    logic [31:0] count_before;
    logic [11:0] address [$];
    real address_ns [$];
    logic [31:0] data [$];
    real first_ns;
    int reads_after;
    string what;
    ahb_write(REG_IRQ_EN, irq_enable);
    ready_mode = READY_LOW;
    add_blank_packet(1, 4, 0, p);
    send_packet(p, 0, 1'b0, aborted);
    core_cycles(60);
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    ahb_read(REG_BLOCK_COUNT, count_before);
    first_ns = -1.0;
    reads_after = 0;
    fork
      begin
        core_phase_point(2, phase_ns, 0.625);
        ready_mode = READY_HIGH;
        wait_packet_done(p, 200);
      end
      for (int k = 0; k <= 60; k++) begin
        ahb_drive_point();
        if (k < 60 && reads_after < 4) begin
          ahb_hsel = 1'b1;
          ahb_htrans = k == 0 ? 2'b10 : 2'b11;
          ahb_haddr = (k % 2 == 0) ^ count_first ? REG_ERR : REG_BLOCK_COUNT;
          ahb_hwrite = 1'b0;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
        @(posedge clk_ahb);
        if (k > 0 && address.size() == k) begin
          data.push_back(ahb_hrdata);
          count_order_observe(address[k - 1], address_ns[k - 1], ahb_hrdata);
          if (address[k - 1] == REG_ERR) begin
            if (ahb_irq !== |(ahb_hrdata[4:0] & irq_enable[4:0]))
              fail($sformatf("ahb_irq %b after an ERR read of %08h with IRQ_EN %08h", ahb_irq, ahb_hrdata, irq_enable));
            if (ahb_hrdata[4] === 1'b1 && first_ns < 0.0)
              first_ns = address_ns[k - 1];
          end
          if (first_ns >= 0.0)
            reads_after++;
        end
        if (ahb_hsel !== 1'b1)
          break;
        address.push_back(ahb_haddr);
        address_ns.push_back($realtime);
      end
    join

    what = $sformatf("block counted %0.2f ns after a clk_ahb edge, IRQ_EN %02h", ahb_phase_ns(last_count_ns), irq_enable);
    if (first_ns < 0.0) begin
      fail({what, ": no ERR read showed BLOCK_DONE"});
    end else begin
      note($sformatf("%s: BLOCK_DONE first read 1 on clk_ahb edge %0d after the count", what,
                     int'((first_ns - fifth_ahb_edge_ns(last_count_ns)) / 10.0 + 5.0)));
      foreach (data[i]) begin
        if (address[i] == REG_ERR && address_ns[i] > fifth_ahb_edge_ns(last_count_ns) - 0.001 &&
            address_ns[i] < fifth_ahb_edge_ns(last_count_ns) + 0.001)
          fifth_edge_reads++;
        if (address[i] == REG_ERR && data[i][4] !== 1'b1 && address_ns[i] > fifth_ahb_edge_ns(last_count_ns) - 0.001)
          fail($sformatf("%s: BLOCK_DONE read 0 at %0.1f ns, on or after the fifth clk_ahb edge since the count at %0.1f ns",
                         what, address_ns[i], last_count_ns));
        if (address[i] == REG_ERR && data[i][4] === 1'b1 && address_ns[i] <= last_count_ns)
          fail($sformatf("%s: BLOCK_DONE read 1 at %0.1f ns, before the count", what, address_ns[i]));
        if (address[i] == REG_BLOCK_COUNT && address_ns[i] > first_ns && data[i] !== count_before + 1)
          fail($sformatf("%s: BLOCK_COUNT read %0d after BLOCK_DONE read 1, expected %0d", what, data[i], count_before + 1));
      end
    end
    ready_mode = READY_HIGH;
  endtask

  // back-to-back transfers from seq_*, with ahb_irq checked after every edge against ERR and
  // IRQ_EN as the writes leave them, and every read against the same registers
  task automatic irq_sequence(input int count, input logic [4:0] err_start, input logic [4:0] irq_enable_start);
    logic [4:0] err_model;
    logic [4:0] irq_enable_model;
    logic [31:0] expected [16];
    err_model = err_start;
    irq_enable_model = irq_enable_start;
    for (int k = 0; k <= count + 2; k++) begin
      ahb_drive_point();
      if (k < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = k == 0 ? 2'b10 : 2'b11;
        ahb_haddr = seq_address[k];
        ahb_hwrite = seq_write[k];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = k > 0 && k <= count && seq_write[k - 1] ? seq_wdata[k - 1] : 32'h0;
      @(posedge clk_ahb);
      if (ahb_irq !== |(err_model & irq_enable_model))
        fail($sformatf("edge %0d of the IRQ_EN and ERR writes: ahb_irq %b with ERR %02h and IRQ_EN %02h", k, ahb_irq,
                       err_model, irq_enable_model));
      if (k > 0 && k <= count) begin
        if (seq_write[k - 1] && seq_address[k - 1] == REG_ERR) begin
          err_model &= ~seq_wdata[k - 1][4:0];
          if (seq_wdata[k - 1][4])
            block_done_cleared($realtime);
        end else if (seq_write[k - 1] && seq_address[k - 1] == REG_IRQ_EN) begin
          irq_enable_model = seq_wdata[k - 1][4:0];
        end else if (!seq_write[k - 1] && ahb_hrdata !== expected[k - 1]) begin
          fail($sformatf("edge %0d of the IRQ_EN and ERR writes: read %03h gave %08h, expected %08h", k, seq_address[k - 1],
                         ahb_hrdata, expected[k - 1]));
        end
      end
      if (k < count)
        expected[k] = {27'h0, seq_address[k] == REG_ERR ? err_model : irq_enable_model};
    end
  endtask

  task automatic seq_set(input int k, input bit write, input logic [11:0] address, input logic [31:0] data);
    seq_write[k] = write;
    seq_address[k] = address;
    seq_wdata[k] = data;
    seq_trans[k] = 2'b11;
  endtask

  task automatic test_block_done_irq();
    logic [31:0] enables [5] = '{32'h10, 32'h1F, 32'h0F, 32'h00, 32'h11};
    bit aborted;
    int hdr_packet;
    int p;
    watchdog_cycles = cycle + 100000;
    load_case("errors");
    ready_mode = READY_HIGH;

    // latency, order and ahb_irq over single counts at sixteen phases
    for (int trial = 0; trial < 16; trial++)
      block_done_watch(enables[trial % 5], trial * 10.0 / 16.0, trial % 2);
    if (fifth_edge_reads < 4)
      fail($sformatf("bench: %0d of 16 blocks had an ERR read on the fifth clk_ahb edge after the count", fifth_edge_reads));
    note($sformatf("%0d of 16 blocks with an ERR read on the fifth clk_ahb edge after the count, %0d BLOCK_COUNT reads judged against BLOCK_DONE",
                   fifth_edge_reads, count_order_reads));

    // ahb_irq against writes of IRQ_EN and ERR, with HDR_ERR and BLOCK_DONE set
    hdr_packet = -1;
    for (int q = 0; q < packet_count; q++)
      if (pkt_err[q] == ERR_HDR && hdr_packet < 0)
        hdr_packet = q;
    if (hdr_packet < 0) begin
      fail("block_done_irq: the errors case lacks a packet with HDR_ERR");
      return;
    end
    ahb_write(REG_IRQ_EN, 32'h0);
    ahb_write(REG_ERR, 32'h1F);
    send_packet(hdr_packet, 0, 1'b0, aborted);
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_HDR | ERR_BLOCK_DONE, "ERR before the IRQ_EN and ERR writes");
    seq_set(0, 1'b1, REG_IRQ_EN, 32'h1);
    seq_set(1, 1'b1, REG_IRQ_EN, 32'h2);
    seq_set(2, 1'b1, REG_IRQ_EN, 32'h10);
    seq_set(3, 1'b1, REG_IRQ_EN, 32'hFFFF_FFFF);
    seq_set(4, 1'b0, REG_IRQ_EN, 32'h0);
    seq_set(5, 1'b1, REG_ERR, 32'h10);
    seq_set(6, 1'b0, REG_ERR, 32'h0);
    seq_set(7, 1'b1, REG_IRQ_EN, 32'hE);
    seq_set(8, 1'b1, REG_IRQ_EN, 32'hFFFF_FFE1);
    seq_set(9, 1'b0, REG_IRQ_EN, 32'h0);
    seq_set(10, 1'b1, REG_ERR, 32'hFFFF_FFFF);
    seq_set(11, 1'b0, REG_ERR, 32'h0);
    seq_set(12, 1'b1, REG_IRQ_EN, 32'hFFFF_FFFF);
    seq_set(13, 1'b0, REG_IRQ_EN, 32'h0);
    seq_set(14, 1'b0, REG_ERR, 32'h0);
    irq_sequence(15, 5'h11, 5'h0);
    ahb_expect(REG_IRQ_EN, 32'h1F, 32'hFFFF_FFFF, "IRQ_EN written with ones");
    ahb_write(REG_IRQ_EN, 32'h0);
    check_irq(1'b0, "irq at the end");
  endtask

  // Synchronizer bounds. A test puts a rising edge of clk_ahb on the clk_core edge that changes
  // a synchronizer's input, where the first stage takes the old value (late), or a picosecond
  // after it, where it takes the new one (early). For the core side the roles are swapped.
  // Edges are counted from the change, and one in the same time step counts as after it,
  // since in silicon the input moves a clock-to-output delay after its edge.

  // a rising edge of clk_ahb exactly at at_ps, made at the next falling edge
  task automatic ahb_edge_at(input longint at_ps);
    longint fall_ps;
    fall_ps = (clk_ahb ? ahb_rise_ps : ahb_next_rise_ps) + AHB_HALF_PS;
    if (at_ps < fall_ps + AHB_HALF_PS) begin
      fail($sformatf("bench: a clk_ahb edge asked for at %0d ps, less than a cycle after the falling edge at %0d ps", at_ps, fall_ps));
      return;
    end
    ahb_target_ps = at_ps;
  endtask

  // Back-to-back reads, one address phase on every edge: first_address on edges up to
  // switch_ps, then address. Each read keeps the count of clk_ahb edges at its address phase.
  longint stream_rises [$];
  longint stream_ps [$];
  logic [11:0] stream_address [$];
  logic [31:0] stream_data [$];

  task automatic read_stream(input logic [11:0] first_address, input longint switch_ps, input logic [11:0] address,
                             input int reads);
    stream_rises.delete();
    stream_ps.delete();
    stream_address.delete();
    stream_data.delete();
    for (int k = 0; k <= reads; k++) begin
      ahb_drive_point();
      if (k < reads) begin
        ahb_hsel = 1'b1;
        ahb_htrans = k == 0 ? 2'b10 : 2'b11;
        ahb_haddr = ahb_next_rise_ps <= switch_ps ? first_address : address;
        ahb_hwrite = 1'b0;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(posedge clk_ahb);
      if (ahb_hready !== 1'b1)
        fail("bench: hready low in a read stream");
      if (k > 0)
        stream_data.push_back(ahb_hrdata);
      if (k < reads) begin
        stream_rises.push_back(ahb_rises);
        stream_ps.push_back(ahb_rise_ps);
        stream_address.push_back(ahb_haddr);
      end
    end
  endtask

  // edges from a change to the first read of address whose masked data is value, or -1
  function automatic int first_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                    input longint rises_before);
    foreach (stream_data[i])
      if (stream_address[i] == address && stream_rises[i] > rises_before && (stream_data[i] & mask) === value)
        return int'(stream_rises[i] - rises_before);
    return -1;
  endfunction

  // both runs within the bound, and the late one exactly one edge behind the early one
  task automatic check_pair(input string what, input int early, input int late, input int bound);
    if (early < 0 || late < 0) begin
      fail($sformatf("%s: not seen in the early (%0d) or late (%0d) run", what, early, late));
      return;
    end
    if (early > bound || late > bound)
      fail($sformatf("%s: read on clk_ahb edge %0d early and %0d late, bound %0d", what, early, late, bound));
    if (late != early + 1)
      fail($sformatf("%s: read on clk_ahb edge %0d early and %0d late, so the late run did not resolve a cycle later",
                     what, early, late));
    note($sformatf("%s: edge %0d early, %0d late, bound %0d", what, early, late, bound));
  endtask

  // one block counted with the Gray count's change on a chosen clk_ahb edge; gives the edges to
  // the first read of ERR.BLOCK_DONE from the edge that takes the last beat, or to the first
  // read of the new BLOCK_COUNT from the edge that changes the count
  task automatic count_trial(input bit late, input logic [11:0] address, output int edges);
    bit aborted;
    int p;
    logic [31:0] count_before;
    longint take_ps;
    longint change_ps;
    longint rises_at_change;
    ready_mode = READY_LOW;
    add_blank_packet(1, 4, 0, p);
    send_packet(p, 0, 1'b0, aborted);
    core_cycles(60);
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    ahb_read(REG_BLOCK_COUNT, count_before);

    // coef_ready rises on the edge that sees READY_HIGH, and the beat is taken on the next
    @(negedge clk_core);
    take_ps = core_rise_ps + 6 * core_period_ps;
    change_ps = take_ps + core_period_ps;
    ahb_edge_at(change_ps + (late ? 0 : 1));
    fork
      read_stream(address, 0, address, 14);
      begin
        while (core_rise_ps != take_ps - 2 * core_period_ps)
          @(negedge clk_core);
        ready_mode = READY_HIGH;
        while (core_rise_ps != change_ps)
          @(posedge clk_core);
        rises_at_change = ahb_rises_before_core;
      end
    join
    wait_packet_done(p, 200);
    if (last_count_ps != take_ps)
      fail($sformatf("bench: block counted at %0d ps, expected %0d ps", last_count_ps, take_ps));
    if (address == REG_ERR)
      edges = first_read(REG_ERR, ERR_BLOCK_DONE, ERR_BLOCK_DONE, last_count_rises);
    else
      edges = first_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, count_before + 1, rises_at_change);
  endtask

  // the error toggle of a malformed header flips on the third clk_core edge after the header beat
  localparam int ERROR_TOGGLE_EDGES = 3;

  task automatic error_trial(input bit late, output int edges);
    bit aborted;
    int p;
    longint toggle_ps;
    longint rises_at_toggle;
    add_blank_packet(1, 4, 0, p);
    ahb_write(REG_ERR, 32'h1F);
    fork
      read_stream(REG_ERR, 0, REG_ERR, 16);
      send_packet(p, 0, 1'b1, aborted);
      begin
        wait (pkt_header_cycle[p] >= 0);
        toggle_ps = core_rise_ps + ERROR_TOGGLE_EDGES * core_period_ps;
        ahb_edge_at(toggle_ps + (late ? 0 : 1));
        while (core_rise_ps != toggle_ps)
          @(posedge clk_core);
        rises_at_toggle = ahb_rises_before_core;
      end
    join
    edges = first_read(REG_ERR, ERR_HDR, ERR_HDR, rises_at_toggle);
  endtask

  // STATUS.FEEDER_BUSY rises with the header beat, which an idle feeder takes on the third
  // clk_core edge after the beat is offered; the packet's second beat is held back meanwhile
  localparam int IDLE_TAKE_EDGES = 3;

  task automatic status_trial(input bit late, output int edges);
    bit aborted;
    int p;
    longint take_ps;
    add_blank_packet(1, 4, 0, p);
    in_mem[pkt_first[p]][72] = 1'b0;
    in_count++;
    in_mem[in_count] = {7'b0, 1'b1, 8'h00, 64'h0};
    pkt_beats[p] = 2;
    drv_hold_packet = p;
    drv_hold_beat = 0;
    core_drive_point();
    take_ps = core_rise_ps + IDLE_TAKE_EDGES * core_period_ps;
    ahb_edge_at(take_ps + (late ? 0 : 1));
    fork
      send_packet(p, 0, 1'b0, aborted);
      begin
        read_stream(REG_STATUS, 0, REG_STATUS, 10);
        drv_release = 1'b1;
      end
    join
    wait_packet_done(p, 2000);
    if (last_header_ps != take_ps)
      fail($sformatf("bench: header taken at %0d ps, expected %0d ps", last_header_ps, take_ps));
    edges = first_read(REG_STATUS, STATUS_FEEDER_BUSY, STATUS_FEEDER_BUSY, last_header_rises);
  endtask

  // rst_core_n falls between clk_core edges, with a clk_ahb edge on it or a picosecond after
  task automatic reset_count_trial(input bit late, output int edges);
    longint fall_ps;
    int p;
    send_counted_block(p);
    settle_block_done();
    @(negedge clk_core);
    fall_ps = core_rise_ps + 5 * core_period_ps + 3000;
    ahb_edge_at(fall_ps + (late ? 0 : 1));
    core_reset_fall_ps = fall_ps;
    core_reset_rise_ps = fall_ps + 30000;
    read_stream(REG_BLOCK_COUNT, 0, REG_BLOCK_COUNT, 12);
    blocks_since_reset = 0;
    edges = first_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'h0, ahb_rises_before_reset);
    core_cycles(10);
  endtask

  // A BIST run from a clk_ahb edge placed 3 ns after a clk_core edge, so that every run
  // from here takes the same edges. The first run finds the edge that sets ERR.BIST_DONE.
  // Later runs move that edge, within the cycle before it, onto a clk_core edge or a
  // picosecond before one (kinds 1 and 2), or to where request_taken falls on a clk_ahb
  // edge or a picosecond before one (kinds 3 and 4), and read STATUS from it.
  longint bist_done_offset_ps = -1;

  task automatic bist_trial(input int kind, output int edges);
    longint start_ps;
    longint done_ps;
    longint moved_ps;
    longint edge_ps;
    int reads;
    int done;
    @(negedge clk_core);
    start_ps = core_rise_ps + 4 * core_period_ps + 3000;
    ahb_edge_at(start_ps);
    while (ahb_rise_ps != start_ps)
      @(posedge clk_ahb);
    ahb_write(REG_BIST_CTRL, 32'h1);
    edges = -1;

    if (kind == 0) begin
      read_stream(REG_ERR, 0, REG_ERR, 2600);
      foreach (stream_data[i])
        if (stream_data[i][3] === 1'b1 && bist_done_offset_ps < 0)
          bist_done_offset_ps = stream_ps[i] - start_ps;
      if (bist_done_offset_ps < 0)
        fail("bench: no BIST_DONE in the first BIST run");
      ahb_write(REG_ERR, ERR_BIST_DONE);
      return;
    end

    done_ps = start_ps + bist_done_offset_ps;
    case (kind)
      1: moved_ps = 0;
      2: moved_ps = 1;
      3: moved_ps = 4 * AHB_HALF_PS - 2 * core_period_ps;
      default: moved_ps = 4 * AHB_HALF_PS - 2 * core_period_ps - 1;
    endcase
    edge_ps = core_rise_ps;
    while (edge_ps - moved_ps < done_ps)
      edge_ps += core_period_ps;
    moved_ps = edge_ps - moved_ps;
    reads = int'((done_ps - longint'($realtime * 1000.0)) / (2 * AHB_HALF_PS)) + 12;
    fork
      read_stream(REG_ERR, moved_ps, REG_STATUS, reads);
      begin
        #((done_ps - 17000) / 1000.0 - $realtime);
        ahb_edge_at(moved_ps);
      end
    join

    // the moved edge must be the one that sets BIST_DONE
    done = -1;
    foreach (stream_ps[i])
      if (stream_ps[i] == moved_ps)
        done = i;
    if (done < 1 || stream_data[done][3] !== 1'b1 || stream_data[done - 1][3] !== 1'b0) begin
      fail($sformatf("bench: BIST run %0d: ERR.BIST_DONE not first read on the edge moved to %0d ps", kind, moved_ps));
      return;
    end
    for (int i = done + 1; i < stream_data.size() && edges < 0; i++)
      if (stream_data[i][5] === 1'b0)
        edges = int'(stream_rises[i] - stream_rises[done]);
    ahb_write(REG_ERR, ERR_BIST_DONE);
  endtask

  task automatic test_sync_bounds();
    int early;
    int late;
    int count_early;
    int count_late;
    int bist [5];
    watchdog_cycles = cycle + 100000;
    load_case("sparse");
    ready_mode = READY_HIGH;

    count_trial(1'b0, REG_ERR, early);
    count_trial(1'b1, REG_ERR, late);
    check_pair("ERR.BLOCK_DONE from the edge that takes the last beat", early, late, 5);
    count_trial(1'b0, REG_BLOCK_COUNT, count_early);
    count_trial(1'b1, REG_BLOCK_COUNT, count_late);
    check_pair("BLOCK_COUNT from the edge that counts the block", count_early, count_late, 4);

    error_trial(1'b0, early);
    error_trial(1'b1, late);
    check_pair("ERR.HDR_ERR from the edge that raises it", early, late, 5);

    status_trial(1'b0, early);
    status_trial(1'b1, late);
    check_pair("STATUS.FEEDER_BUSY from the header beat", early, late, 4);

    reset_count_trial(1'b0, early);
    reset_count_trial(1'b1, late);
    check_pair("BLOCK_COUNT 0 from the fall of rst_core_n", early, late, 4);

    ahb_write(REG_ERR, 32'h1F);
    for (int kind = 0; kind < 5; kind++)
      bist_trial(kind, bist[kind]);
    check_pair("BIST_BUSY 0 after ERR.BIST_DONE, request synchronizer in the core", bist[2], bist[1], 8 + 1);
    check_pair("BIST_BUSY 0 after ERR.BIST_DONE, request_taken synchronizer", bist[4], bist[3], 8 + 1);
  endtask

  // A core reset whose core_alive low pulse the AHB side samples once, with a clk_ahb edge on
  // the fall of rst_core_n. The count reaches the AHB side as core_alive_sync rises, and only
  // core_alive_seen keeps it from setting BLOCK_DONE. Placed a picosecond later, the edge
  // samples the pulse twice and core_alive_sync masks the count as well.
  task automatic alive_trial(input bit late, input int count, output int edges);
    int p;
    longint fall_ps;
    string what;
    while (blocks_since_reset < count)
      send_counted_block(p);
    settle_block_done();
    what = $sformatf("core reset with BLOCK_COUNT %0d, clk_ahb edge", blocks_since_reset);
    if (late)
      what = {what, " on its fall"};
    else
      what = {what, " a picosecond after"};
    ahb_write(REG_ERR, 32'h1F);
    expect_err(32'h0, {what, ": ERR before"});

    // rst_core_n is low for 1 ns, 3 ns before a clk_core edge, and core_alive rises two edges after that one
    @(negedge clk_core);
    fall_ps = core_rise_ps + 5 * core_period_ps - 3000;
    ahb_edge_at(fall_ps + (late ? 0 : 1));
    core_reset_fall_ps = fall_ps;
    core_reset_rise_ps = fall_ps + 1000;
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    read_stream(REG_BLOCK_COUNT, 0, REG_BLOCK_COUNT, 10);
    blocks_since_reset = 0;
    edges = first_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'h0, ahb_rises_before_reset);
    ahb_cycles(4);
    irq_watch = 1'b0;
    if (irq_seen)
      fail({what, ": ahb_irq rose with IRQ_EN[4] alone"});
    expect_err(32'h0, {what, ": ERR after"});
  endtask

  task automatic test_block_done_alive();
    int early;
    int late;
    int p;
    watchdog_cycles = cycle + 100000;
    load_case("sparse");
    ready_mode = READY_HIGH;
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    for (int count = 1; count <= 3; count++) begin
      alive_trial(1'b0, count, early);
      alive_trial(1'b1, count, late);
      check_pair("BLOCK_COUNT 0 after a short core reset", early, late, 4);
    end
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the first block since the core resets");
    check_irq(1'b1, "irq after the first block since the core resets");
  endtask

  // BLOCK_COUNT from 0xFFFFFFFF to 0. A module beside the bench, in the make targets alone,
  // deposits count_preset_value into the count while a block waits at the gather, whose clock
  // then runs.
  bit count_preset_request = 1'b0;
  bit count_preset_done = 1'b0;
  logic [31:0] count_preset_value = 32'hFFFF_FFFE;

  task automatic test_block_count_wrap();
    bit aborted;
    int p;
    watchdog_cycles = cycle + 100000;
    load_case("sparse");
    ready_mode = READY_HIGH;
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    send_counted_block(p);
    settle_block_done();
    ahb_write(REG_ERR, ERR_BLOCK_DONE);

    // deposit, then the waiting block makes the count 0xFFFFFFFF
    ready_mode = READY_LOW;
    add_blank_packet(1, 4, 0, p);
    send_packet(p, 0, 1'b0, aborted);
    core_cycles(60);
    count_deposited = 1'b1;
    count_order_armed = 1'b0;
    count_preset_request = 1'b1;
    for (int k = 0; k < 50 && !count_preset_done; k++)
      @(posedge clk_core);
    if (!count_preset_done) begin
      fail("block_count_wrap: no module beside the bench set the count");
      return;
    end
    ready_mode = READY_HIGH;
    wait_packet_done(p, 200);
    settle_block_done();
    ahb_expect(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "BLOCK_COUNT after the deposit and a block");
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    check_irq(1'b0, "irq after clearing BLOCK_DONE at 0xFFFFFFFF");
    ahb_cycles(10);
    expect_err(32'h0, "ERR at 0xFFFFFFFF");

    // the step to 0
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the step from 0xFFFFFFFF to 0");
    check_irq(1'b1, "irq after the step to 0 with IRQ_EN[4]");
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after the step to 0");
    ahb_write(REG_IRQ_EN, 32'hF);
    check_irq(1'b0, "irq after the step to 0 with IRQ_EN[3:0]");
    ahb_write(REG_IRQ_EN, ERR_BLOCK_DONE);
    check_irq(1'b1, "irq after the step to 0 with IRQ_EN[4] again");
    ahb_write(REG_ERR, ERR_BLOCK_DONE);
    check_irq(1'b0, "irq after clearing BLOCK_DONE at 0");
    send_counted_block(p);
    settle_block_done();
    expect_err(ERR_BLOCK_DONE, "ERR after the block after the wrap");
    ahb_expect(REG_BLOCK_COUNT, 32'h1, 32'hFFFF_FFFF, "BLOCK_COUNT after the block after the wrap");
  endtask

  // Transfers across a reset of the AHB domain. Transfer k is offered in an address phase while
  // transfer k - 1 is in its data phase. A transfer to another slave on the bus has a data
  // phase of one cycle, in which the bus's ready is that slave's.
  localparam int XFER_DEPTH = 4;
  bit xfer_other [XFER_DEPTH];
  bit xfer_write [XFER_DEPTH];
  logic [11:0] xfer_address [XFER_DEPTH];
  logic [31:0] xfer_wdata [XFER_DEPTH];
  logic [31:0] xfer_rdata [XFER_DEPTH];
  longint xfer_taken_ps [XFER_DEPTH];
  longint xfer_end_rises [XFER_DEPTH];

  task automatic ahb_transfers(input int count, input string what);
    for (int k = 0; k <= count; k++) begin
      ahb_drive_point();
      if (k < count) begin
        ahb_hsel = !xfer_other[k];
        ahb_htrans = 2'b10;
        ahb_haddr = xfer_address[k];
        ahb_hwrite = xfer_write[k];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      other_slave_phase = k > 0 && xfer_other[k - 1];
      other_slave_ready = 1'b1;
      ahb_hwdata = k > 0 && xfer_write[k - 1] ? xfer_wdata[k - 1] : 32'h0;
      forever begin
        @(posedge clk_ahb);
        if (k > 0 && !xfer_other[k - 1] && ahb_hresp !== 1'b0)
          fail($sformatf("%s: hresp %b in the data phase of transfer %0d", what, ahb_hresp, k - 1));
        if (ahb_hready === 1'b1)
          break;
      end
      if (k > 0) begin
        xfer_rdata[k - 1] = ahb_hrdata;
        xfer_end_rises[k - 1] = ahb_rises;
      end
      if (k < count)
        xfer_taken_ps[k] = ahb_rise_ps;
    end
    ahb_drive_point();
    other_slave_phase = 1'b0;
  endtask

  // rst_ahb_n low from fall_ps to rise_ps, both away from clk_ahb edges. hreadyout must be 0
  // from the fall on, and rise on the edge before the interface's count from the rise.
  longint ahb_rise_rises = 0;

  task automatic ahb_reset_window(input longint fall_ps, input longint rise_ps, input string what);
    if (fall_ps < longint'($realtime * 1000.0) || rise_ps <= fall_ps) begin
      fail($sformatf("bench: %s: AHB reset from %0d to %0d ps asked for at %0.3f ns", what, fall_ps, rise_ps, $realtime));
      return;
    end
    #(fall_ps / 1000.0 - $realtime);
    rst_ahb_n = 1'b0;
    #0.5;
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("%s: hreadyout %b just after rst_ahb_n fell", what, ahb_hreadyout));
    fork
      begin
        #(rise_ps / 1000.0 - $realtime);
        rst_ahb_n = 1'b1;
        ahb_rise_rises = ahb_rises;
      end
      begin
        int after;
        after = 0;
        while (after < AHB_RELEASE_TO_ACCESS - 1) begin
          @(posedge clk_ahb);
          if (rst_ahb_n === 1'b1)
            after++;
          #0.5;
          if (after == 0 && ahb_hreadyout !== 1'b0)
            fail($sformatf("%s: hreadyout %b after a clk_ahb edge with rst_ahb_n low", what, ahb_hreadyout));
          else if (after > 0 && ahb_hreadyout !== (after == AHB_RELEASE_TO_ACCESS - 1))
            fail($sformatf("%s: hreadyout %b after clk_ahb edge %0d from the rise of rst_ahb_n, expected %b", what,
                           ahb_hreadyout, after, after == AHB_RELEASE_TO_ACCESS - 1));
        end
      end
    join
  endtask

  // IRQ_EN and CTRL before each trial, neither at its reset value
  localparam logic [31:0] IRQ_EN_BEFORE = 32'hA;
  localparam logic [31:0] CTRL_BEFORE = 32'hE;

  task automatic registers_before(input string what);
    ahb_write(REG_IRQ_EN, IRQ_EN_BEFORE);
    ahb_write(REG_CTRL, CTRL_BEFORE);
    ahb_expect(REG_IRQ_EN, IRQ_EN_BEFORE, 32'hFFFF_FFFF, {what, ": IRQ_EN before"});
    ahb_expect(REG_CTRL, CTRL_BEFORE, 32'hFFFF_FFFF, {what, ": CTRL before"});
  endtask

  // A transfer to another slave is taken on an edge, and rst_ahb_n falls fall_ns later in its
  // data phase. That slave ends it on the next edge with its ready high, so the bus takes this
  // slave's transfer there with the domain in reset, and a read waits behind it. rst_ahb_n
  // rises rise_ns after the third edge from there. The transfer must be carried out once the
  // domain leaves reset, so it sees and leaves the registers' reset values.
  task automatic reset_taken_trial(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [11:0] next_address, input logic [31:0] next_expected,
                                   input real fall_ns, input real rise_ns);
    string what;
    longint first_ps;
    what = $sformatf("%s %03h taken by the bus in the AHB reset, rst_ahb_n falling %0.1f ns and rising %0.1f ns after an edge",
                     write ? "write of" : "read of", address, fall_ns, rise_ns);
    registers_before(what);
    xfer_other[0] = 1'b1;
    xfer_write[0] = 1'b0;
    xfer_address[0] = REG_ID;
    xfer_other[1] = 1'b0;
    xfer_write[1] = write;
    xfer_address[1] = address;
    xfer_wdata[1] = data;
    xfer_other[2] = 1'b0;
    xfer_write[2] = 1'b0;
    xfer_address[2] = next_address;
    ahb_drive_point();
    first_ps = ahb_next_rise_ps;
    fork
      ahb_transfers(3, what);
      ahb_reset_window(first_ps + longint'(fall_ns * 1000.0), first_ps + 6 * AHB_HALF_PS + longint'(rise_ns * 1000.0), what);
    join
    if (xfer_taken_ps[0] != first_ps || xfer_taken_ps[1] != first_ps + 2 * AHB_HALF_PS)
      fail($sformatf("bench: %s: address phases at %0d and %0d ps, expected %0d and %0d ps", what, xfer_taken_ps[0],
                     xfer_taken_ps[1], first_ps, first_ps + 2 * AHB_HALF_PS));
    if (xfer_end_rises[1] - ahb_rise_rises != AHB_RELEASE_TO_ACCESS)
      fail($sformatf("%s: its data phase ended on clk_ahb edge %0d from the rise of rst_ahb_n, expected edge %0d", what,
                     xfer_end_rises[1] - ahb_rise_rises, AHB_RELEASE_TO_ACCESS));
    if (!write && xfer_rdata[1] !== data)
      fail($sformatf("%s: read %08h, expected %08h", what, xfer_rdata[1], data));
    if (xfer_rdata[2] !== next_expected)
      fail($sformatf("%s: the read of %03h behind it gave %08h, expected %08h", what, next_address, xfer_rdata[2], next_expected));
    ahb_cycles(2);
  endtask

  // AHB transfers taken by the bus while this slave's domain is in reset
  task automatic test_ahb_reset_bus();
    real phases [2][2] = '{'{2.0, 5.0}, '{7.5, 2.5}};
    watchdog_cycles = cycle + 20000;
    foreach (phases[i]) begin
      reset_taken_trial(1'b1, REG_IRQ_EN, 32'h15, REG_IRQ_EN, 32'h15, phases[i][0], phases[i][1]);
      reset_taken_trial(1'b1, REG_CTRL, 32'h5, REG_CTRL, 32'h5, phases[i][0], phases[i][1]);
      reset_taken_trial(1'b0, REG_ID, ID_VALUE, REG_CTRL, 32'hF, phases[i][0], phases[i][1]);
      reset_taken_trial(1'b0, REG_CTRL, 32'hF, REG_IRQ_EN, 32'h0, phases[i][0], phases[i][1]);
    end
    ahb_write(REG_CTRL, 32'hF);
  endtask

  // This slave takes a transfer on an edge, and rst_ahb_n falls fall_ns later in its data
  // phase, which then waits through the reset. A read behind it waits in its address phase.
  // The transfer must end as if carried out before the reset or after it: a read gives either
  // value of its register, and a write leaves either the reset value or the written one.
  task automatic reset_cut_trial(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] first_allowed [2], input logic [11:0] next_address,
                                 input logic [31:0] next_allowed [2], input real fall_ns, input real rise_ns);
    string what;
    longint first_ps;
    what = $sformatf("%s %03h cut by the AHB reset, rst_ahb_n falling %0.1f ns and rising %0.1f ns after an edge",
                     write ? "write of" : "read of", address, fall_ns, rise_ns);
    registers_before(what);
    xfer_other[0] = 1'b0;
    xfer_write[0] = write;
    xfer_address[0] = address;
    xfer_wdata[0] = data;
    xfer_other[1] = 1'b0;
    xfer_write[1] = 1'b0;
    xfer_address[1] = next_address;
    ahb_drive_point();
    first_ps = ahb_next_rise_ps;
    fork
      ahb_transfers(2, what);
      ahb_reset_window(first_ps + longint'(fall_ns * 1000.0), first_ps + 6 * AHB_HALF_PS + longint'(rise_ns * 1000.0), what);
    join
    if (xfer_taken_ps[0] != first_ps)
      fail($sformatf("bench: %s: address phase at %0d ps, expected %0d ps", what, xfer_taken_ps[0], first_ps));
    if (xfer_end_rises[0] - ahb_rise_rises != AHB_RELEASE_TO_ACCESS)
      fail($sformatf("%s: its data phase ended on clk_ahb edge %0d from the rise of rst_ahb_n, expected edge %0d", what,
                     xfer_end_rises[0] - ahb_rise_rises, AHB_RELEASE_TO_ACCESS));
    if (!write && xfer_rdata[0] !== first_allowed[0] && xfer_rdata[0] !== first_allowed[1])
      fail($sformatf("%s: read %08h, which the register never held (%08h before the reset, %08h after)", what,
                     xfer_rdata[0], first_allowed[0], first_allowed[1]));
    if (xfer_rdata[1] !== next_allowed[0] && xfer_rdata[1] !== next_allowed[1])
      fail($sformatf("%s: the read of %03h behind it gave %08h, expected %08h or %08h", what, next_address, xfer_rdata[1],
                     next_allowed[0], next_allowed[1]));
    ahb_cycles(2);
  endtask

  // AHB transfers whose data phase the assertion of rst_ahb_n cuts
  task automatic test_ahb_reset_cut();
    real phases [2][2] = '{'{2.0, 5.0}, '{7.5, 2.5}};
    watchdog_cycles = cycle + 20000;
    foreach (phases[i]) begin
      reset_cut_trial(1'b0, REG_CTRL, 32'h0, '{CTRL_BEFORE, 32'hF}, REG_ID, '{ID_VALUE, ID_VALUE}, phases[i][0], phases[i][1]);
      reset_cut_trial(1'b0, REG_ID, 32'h0, '{ID_VALUE, ID_VALUE}, REG_CTRL, '{32'hF, 32'hF}, phases[i][0], phases[i][1]);
      reset_cut_trial(1'b1, REG_IRQ_EN, 32'h15, '{32'h0, 32'h0}, REG_IRQ_EN, '{32'h0, 32'h15}, phases[i][0], phases[i][1]);
      reset_cut_trial(1'b1, REG_CTRL, 32'h5, '{32'h0, 32'h0}, REG_CTRL, '{32'hF, 32'h5}, phases[i][0], phases[i][1]);
    end
    ahb_write(REG_CTRL, 32'hF);
  endtask

  // the interface's count for a read to show a change in the core domain
  localparam int CHANGE_TO_READ = 4;

  // Reads of one address offered from the next falling edge of clk_ahb, one taken on every edge
  // with hready high, until `reads` were taken. Each keeps the count of clk_ahb edges at its
  // address phase.
  task automatic offered_reads(input logic [11:0] address, input int reads);
    bit pending;
    int taken;
    stream_rises.delete();
    stream_ps.delete();
    stream_address.delete();
    stream_data.delete();
    pending = 1'b0;
    taken = 0;
    ahb_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    forever begin
      @(posedge clk_ahb);
      if (ahb_hready !== 1'b1)
        continue;
      if (pending)
        stream_data.push_back(ahb_hrdata);
      if (ahb_hsel !== 1'b1)
        break;
      stream_rises.push_back(ahb_rises);
      stream_ps.push_back(ahb_rise_ps);
      stream_address.push_back(address);
      pending = 1'b1;
      taken++;
      ahb_drive_point();
      if (taken >= reads) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end else begin
        ahb_htrans = 2'b11;
      end
    end
  endtask

  // rst_ahb_n low for three clk_ahb cycles from fall_ps, with reads of address offered from
  // the fall on. The first must be taken on the edge of the interface's count.
  task automatic reads_through_reset(input longint fall_ps, input logic [11:0] address, input int reads, input string what);
    fork
      ahb_reset_window(fall_ps, fall_ps + 6 * AHB_HALF_PS, what);
      begin
        wait (rst_ahb_n === 1'b0);
        offered_reads(address, reads);
      end
    join
    if (stream_rises.size() == 0 || stream_rises[0] - ahb_rise_rises != AHB_RELEASE_TO_ACCESS)
      fail($sformatf("%s: the first read was taken on clk_ahb edge %0d from the rise of rst_ahb_n, expected edge %0d", what,
                     stream_rises.size() == 0 ? -1 : stream_rises[0] - ahb_rise_rises, AHB_RELEASE_TO_ACCESS));
  endtask

  // with the core domain holding still, every read through the reset returns the value held
  task automatic steady_reads(input logic [11:0] address, input logic [31:0] expected, input real fall_ns, input string what);
    longint fall_ps;
    ahb_drive_point();
    fall_ps = ahb_next_rise_ps + longint'(fall_ns * 1000.0);
    what = $sformatf("%s, rst_ahb_n falling %0.1f ns after an edge", what, fall_ns);
    reads_through_reset(fall_ps, address, 3, what);
    foreach (stream_data[i])
      if (stream_data[i] !== expected)
        fail($sformatf("%s: read %0d of %03h, on clk_ahb edge %0d from the rise of rst_ahb_n, gave %08h, expected %08h", what,
                       i + 1, address, stream_rises[i] - ahb_rise_rises, stream_data[i], expected));
  endtask

  // Reads of a trial against a change in the core domain: each must give the old or the new
  // value, the new one on and after the interface's edge from the change, and never the old
  // one after the new. Gives the first edge that showed the new value.
  task automatic judge_reads(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask,
                             input longint rises_at_change, input string what, output int first_new);
    first_new = -1;
    foreach (stream_data[i]) begin
      int edges;
      edges = int'(stream_rises[i] - rises_at_change);
      if ((stream_data[i] & mask) === (new_value & mask) && edges > 0) begin
        if (first_new < 0)
          first_new = edges;
      end else if ((stream_data[i] & mask) !== (old_value & mask) || first_new >= 0 || edges >= CHANGE_TO_READ) begin
        fail($sformatf("%s: read on clk_ahb edge %0d from the change gave %08h, expected %08h%s (mask %08h)", what, edges,
                       stream_data[i], new_value, edges >= CHANGE_TO_READ || first_new >= 0 ? "" :
                       $sformatf(" or %08h", old_value), mask));
      end
    end
  endtask

  // rst_ahb_n rises so that the clk_ahb edge on a change in the core domain, or a picosecond
  // after it, is edge edge_index from the rise, or before the rise for 0 and less
  function automatic longint rise_for_edge(input longint edge_ps, input int edge_index);
    return edge_ps - 2 * AHB_HALF_PS * edge_index + AHB_HALF_PS;
  endfunction

  // BLOCK_COUNT advances by one block near the reset, with the count's change on a clk_ahb edge
  task automatic count_reset_trial(input int edge_index, input bit late, output int first_new);
    bit aborted;
    int p;
    logic [31:0] count_before;
    longint take_ps;
    longint change_ps;
    longint rise_ps;
    longint rises_at_change;
    string what;
    ready_mode = READY_LOW;
    add_blank_packet(1, 4, 0, p);
    send_packet(p, 0, 1'b0, aborted);
    core_cycles(60);
    ahb_read(REG_BLOCK_COUNT, count_before);
    what = $sformatf("BLOCK_COUNT from %0d, changing on clk_ahb edge %0d from the rise of rst_ahb_n (%s)", count_before,
                     edge_index, late ? "late" : "early");

    @(negedge clk_core);
    take_ps = core_rise_ps + 20 * core_period_ps;
    change_ps = take_ps + core_period_ps;
    ahb_edge_at(change_ps + (late ? 0 : 1));
    rise_ps = rise_for_edge(change_ps + (late ? 0 : 1), edge_index);
    fork
      reads_through_reset(rise_ps - 6 * AHB_HALF_PS, REG_BLOCK_COUNT, 10, what);
      begin
        while (core_rise_ps != take_ps - 2 * core_period_ps)
          @(negedge clk_core);
        ready_mode = READY_HIGH;
        while (core_rise_ps != change_ps)
          @(posedge clk_core);
        rises_at_change = ahb_rises_before_core;
      end
    join
    wait_packet_done(p, 200);
    if (last_count_ps != take_ps)
      fail($sformatf("bench: %s: block counted at %0d ps, expected %0d ps", what, last_count_ps, take_ps));
    judge_reads(count_before, count_before + 1, 32'hFFFF_FFFF, rises_at_change, what, first_new);
  endtask

  // STATUS.FEEDER_BUSY rises with a header beat near the reset, taken on a clk_ahb edge. The
  // receiving lane's busy bit is left unchecked, and BIST_BUSY must stay 0.
  task automatic feeder_reset_trial(input int edge_index, input bit late, output int first_new);
    bit aborted;
    int p;
    longint take_ps;
    longint rise_ps;
    string what;
    what = $sformatf("STATUS.FEEDER_BUSY, rising on clk_ahb edge %0d from the rise of rst_ahb_n (%s)", edge_index,
                     late ? "late" : "early");
    add_blank_packet(1, 4, 0, p);
    in_mem[pkt_first[p]][72] = 1'b0;
    in_count++;
    in_mem[in_count] = {7'b0, 1'b1, 8'h00, 64'h0};
    pkt_beats[p] = 2;
    drv_hold_packet = p;
    drv_hold_beat = 0;

    @(negedge clk_core);
    take_ps = core_rise_ps + 20 * core_period_ps;
    ahb_edge_at(take_ps + (late ? 0 : 1));
    rise_ps = rise_for_edge(take_ps + (late ? 0 : 1), edge_index);
    fork
      begin
        while (core_rise_ps != take_ps - IDLE_TAKE_EDGES * core_period_ps)
          @(negedge clk_core);
        core_drive_time = $realtime;
        send_packet(p, 0, 1'b0, aborted);
      end
      begin
        reads_through_reset(rise_ps - 6 * AHB_HALF_PS, REG_STATUS, 10, what);
        drv_release = 1'b1;
      end
    join
    wait_packet_done(p, 2000);
    if (last_header_ps != take_ps)
      fail($sformatf("bench: %s: header taken at %0d ps, expected %0d ps", what, last_header_ps, take_ps));
    judge_reads(32'h0, STATUS_FEEDER_BUSY, STATUS_FEEDER_BUSY | STATUS_BIST_BUSY, last_header_rises, what, first_new);
  endtask

  // early and late runs of one change at each edge from before the reset to the first read
  task automatic reset_sweep(input bit status, input string what);
    int early;
    int late;
    int apart;
    apart = 0;
    for (int edge_index = -1; edge_index <= AHB_RELEASE_TO_ACCESS; edge_index++) begin
      if (status) begin
        feeder_reset_trial(edge_index, 1'b0, early);
        feeder_reset_trial(edge_index, 1'b1, late);
      end else begin
        count_reset_trial(edge_index, 1'b0, early);
        count_reset_trial(edge_index, 1'b1, late);
      end
      if (late == early + 1)
        apart++;
      else if (early >= 0 && late >= 0 && late < early)
        fail($sformatf("%s changing on edge %0d from the rise of rst_ahb_n: new value first read on edge %0d early and %0d late",
                       what, edge_index, early, late));
      note($sformatf("%s changing on edge %0d from the rise of rst_ahb_n: new value first read on edge %0d from the change early, %0d late",
                     what, edge_index, early, late));
    end
    if (apart == 0)
      fail($sformatf("bench: %s: no late run resolved a cycle after its early run", what));
  endtask

  // first STATUS and BLOCK_COUNT reads after an AHB reset of three cycles
  task automatic test_ahb_reset_first_read();
    bit aborted;
    int p;
    int long_blocks [3];
    int held;
    logic [31:0] status;
    logic [31:0] again;
    watchdog_cycles = cycle + 100000;
    load_case("isolated");
    ready_mode = READY_HIGH;

    // two blocks counted, a long block decoding in each of lanes 0 to 2, and a packet held
    // after its header for lane 3
    send_counted_block(p);
    send_counted_block(p);
    for (int lane = 0; lane < 3; lane++) begin
      long_blocks[lane] = lane;
      pkt_first_out_cycle[lane] = -1;
      ahb_write(REG_CTRL, 32'h1 << lane);
      ahb_cycles(4);
      send_packet(lane, 0, 1'b0, aborted);
    end
    held = 3;
    ahb_write(REG_CTRL, 32'h8);
    ahb_cycles(4);
    drv_hold_packet = held;
    drv_hold_beat = 0;
    fork
      send_packet(held, 0, 1'b0, aborted);
      begin
        wait (drv_holding);
        core_cycles(40);
        ahb_read(REG_STATUS, status);
        ahb_read(REG_STATUS, again);
        if (status !== again || (status & 32'h37) !== 32'h17)
          fail($sformatf("STATUS %08h then %08h with lanes 0 to 2 decoding and a packet held, expected LANE_BUSY 0 to 2 and FEEDER_BUSY",
                         status, again));
        ahb_expect(REG_BLOCK_COUNT, 32'h2, 32'hFFFF_FFFF, "BLOCK_COUNT with lanes decoding");
        steady_reads(REG_BLOCK_COUNT, 32'h2, 2.7, "BLOCK_COUNT with lanes decoding");
        steady_reads(REG_STATUS, status, 2.7, "STATUS with lanes decoding");
        steady_reads(REG_STATUS, status, 7.2, "STATUS with lanes decoding");
        steady_reads(REG_BLOCK_COUNT, 32'h2, 7.2, "BLOCK_COUNT with lanes decoding");
        foreach (long_blocks[lane])
          if (pkt_first_out_cycle[long_blocks[lane]] >= 0)
            fail($sformatf("bench: block %04h left lane %0d during the AHB resets", pkt_tag[long_blocks[lane]], lane));
        drv_release = 1'b1;
      end
    join
    wait_all_done(40000, "first reads with lanes decoding");
    for (int q = 0; q <= held; q++)
      if (!pkt_done[q])
        fail($sformatf("first reads with lanes decoding: block %04h never checked", pkt_tag[q]));

    // a change in the core domain on each edge near the reset, early and late
    reset_sweep(1'b0, "BLOCK_COUNT");
    reset_sweep(1'b1, "STATUS.FEEDER_BUSY");

    // a BIST run holds the stream, with a packet offered once the request has crossed
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_cycles(30);
    add_blank_packet(1, 4, 0, p);
    fork
      send_packet(p, 0, 1'b0, aborted);
      begin
        core_cycles(20);
        if (cs_tvalid !== 1'b1 || cs_tready !== 1'b0 || pkt_header_cycle[p] >= 0)
          fail("bench: no packet held by the BIST run");
        ahb_read(REG_STATUS, status);
        ahb_read(REG_STATUS, again);
        if (status !== again || status !== STATUS_BIST_BUSY)
          fail($sformatf("STATUS %08h then %08h in a BIST run, expected BIST_BUSY alone", status, again));
        steady_reads(REG_STATUS, STATUS_BIST_BUSY, 2.7, "STATUS in a BIST run");
        steady_reads(REG_BLOCK_COUNT, blocks_since_reset, 7.2, "BLOCK_COUNT in a BIST run");
        steady_reads(REG_STATUS, STATUS_BIST_BUSY, 7.2, "STATUS in a BIST run");
        do begin
          ahb_cycles(100);
          ahb_read(REG_STATUS, status);
        end while (status[5] === 1'b1 && cycle < watchdog_cycles);
      end
    join
    wait_packet_done(p, 40000);
    ahb_write(REG_CTRL, 32'hF);
  endtask

  // main
  initial begin
    for (int p = 0; p < PACKET_DEPTH; p++) begin
      pkt_header_cycle[p] = -1;
      pkt_tlast_cycle[p] = -1;
      pkt_second_cycle[p] = -1;
      pkt_first_out_cycle[p] = -1;
    end
    #0;
    $display("[%s] seed %0d, clk_core %0.3f ns, clk_ahb 10.000 ns", test_name, seed, period_ns);
    reset_both(10);

    // Sign-off allows twelve runs, so a run may hold several tests, named with commas
    // between. Each later test starts from a reset of both domains.
    begin
      string names;
      string name;
      int start;
      names = {test_name, ","};
      start = 0;
      for (int i = 0; i < names.len(); i++) begin
        if (names[i] != ",")
          continue;
        name = names.substr(start, i - 1);
        if (start > 0) begin
          wait_all_done(400000, $sformatf("before test %s", name));
          forget_outstanding();
          blocks_since_reset = 0;
          ready_mode = READY_HIGH;
          reset_both(10);
        end
        start = i + 1;
        note($sformatf("test %s", name));
        case (name)
          "workload": test_workload();
          "budget": test_budget("budget");
          "sparse": test_budget("sparse");
          "random": test_random();
          "limits": test_limits();
          "errors": test_errors();
          "directed": test_directed();
          "reset_core": test_reset_core();
          "reset_ahb": test_reset_ahb();
          "ahb_reset_bus": test_ahb_reset_bus();
          "ahb_reset_cut": test_ahb_reset_cut();
          "ahb_reset_first_read": test_ahb_reset_first_read();
          "bist": test_bist();
          "backpressure": test_backpressure();
          "regs": test_regs();
          "block_done": test_block_done();
          "block_done_pairs": test_block_done_pairs();
          "block_done_resets": test_block_done_resets();
          "block_done_irq": test_block_done_irq();
          "sync_bounds": test_sync_bounds();
          "block_done_alive": test_block_done_alive();
          "block_count_wrap": test_block_count_wrap();
          default: fail($sformatf("unknown test %s", name));
        endcase
      end
    end

    finish_run();
  end

endmodule
