`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_PERIOD = 7.407;
  localparam real AHB_PERIOD = 10.0;
  localparam int IN_DEPTH = 4096;
  localparam int PACKET_DEPTH = 256;
  localparam int RESET_CYCLES = 6;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h014;

  logic        clk_core = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ahb_n = 1'b0;

  logic [63:0] cs_tdata = '0;
  logic [7:0]  cs_tkeep = '0;
  logic        cs_tlast = 1'b0;
  logic        cs_tvalid = 1'b0;
  logic        cs_tready;
  logic [79:0] coef_data;
  logic [15:0] coef_tag;
  logic        coef_last;
  logic        coef_valid;
  logic        coef_ready = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [20:0] scan_out;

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
    .ahb_hsize(3'b010),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'h0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;

  // a hung port ends the run as a failure
  initial begin
    #(2 * WATCHDOG_CYCLES * CORE_PERIOD);
    $display("FAIL at %0.3f ns: watchdog", $realtime);
    $display("XCHECK FAIL: watchdog");
    $error("four-state check hung");
    $finish;
  end

  int errors = 0;
  int reported = 0;
  task automatic fail(input string message);
    errors++;
    if (reported < 20) begin
      reported++;
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // each domain's outputs are judged at its falling edges, from its second
  // rising edge under reset on, and while reset is asserted must hold the
  // values that the interface gives them
  int core_edges = 0;
  int ahb_edges = 0;
  always @(posedge clk_core) core_edges++;
  always @(posedge clk_ahb) ahb_edges++;

  always @(negedge clk_core)
    if (core_edges >= 2) begin
      if ($isunknown(cs_tready))
        fail("cs_tready is unknown");
      if ($isunknown(coef_valid))
        fail("coef_valid is unknown");
      if ($isunknown(coef_last))
        fail("coef_last is unknown");
      if (!rst_core_n && (cs_tready !== 1'b0 || coef_valid !== 1'b0))
        fail($sformatf("in core reset cs_tready %b and coef_valid %b", cs_tready, coef_valid));
    end

  always @(negedge clk_ahb)
    if (ahb_edges >= 2) begin
      if ($isunknown(ahb_hreadyout))
        fail("ahb_hreadyout is unknown");
      if ($isunknown(ahb_hresp))
        fail("ahb_hresp is unknown");
      if ($isunknown(ahb_irq))
        fail("ahb_irq is unknown");
      if (!rst_ahb_n && ahb_hreadyout !== 1'b0)
        fail($sformatf("in AHB reset ahb_hreadyout %b", ahb_hreadyout));
    end

  // ready pattern for the coefficient port
  logic [15:0] ready_state = 16'hACE1;
  always @(negedge clk_core) begin
    ready_state <= {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
    coef_ready <= rst_core_n && ready_state[3:0] != 4'h0;
  end

  int last_beats = 0;
  always @(posedge clk_core)
    if (coef_valid === 1'b1 && coef_ready === 1'b1 && coef_last === 1'b1)
      last_beats++;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do
      @(posedge clk_ahb);
    while (ahb_hreadyout !== 1'b1);
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    rdata = ahb_hrdata;
    @(posedge clk_ahb);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
    if ($isunknown(data))
      fail($sformatf("read of %03h gave %h", address, data));
  endtask

  task automatic send_beat(input logic [63:0] data, input logic [7:0] keep, input logic last);
    @(negedge clk_core);
    cs_tdata = data;
    cs_tkeep = keep;
    cs_tlast = last;
    cs_tvalid = 1'b1;
    do
      @(posedge clk_core);
    while (cs_tready !== 1'b1);
    @(negedge clk_core);
    cs_tvalid = 1'b0;
  endtask

  logic [79:0] in_mem [0:IN_DEPTH];
  logic [63:0] block_mem [0:PACKET_DEPTH];
  int          expected_blocks = 0;
  int          packets = 0;
  bit          stream_done = 1'b0;

  initial begin
    string case_prefix;
    int    beats;

    if (!$value$plusargs("case=%s", case_prefix))
      $fatal(1, "no +case= prefix");
    for (int i = 0; i <= IN_DEPTH; i++)
      in_mem[i] = 'x;
    for (int i = 0; i <= PACKET_DEPTH; i++)
      block_mem[i] = 'x;
    $readmemh({case_prefix, "_in.hex"}, in_mem);
    $readmemh({case_prefix, "_blocks.hex"}, block_mem);
    if ($isunknown(in_mem[0]) || $isunknown(block_mem[0]))
      $fatal(1, "case %s: a file is missing or has no count line", case_prefix);
    beats = int'(in_mem[0]);
    packets = int'(block_mem[0]);
    if (beats > IN_DEPTH || packets >= PACKET_DEPTH || packets == 0)
      $fatal(1, "case %s: %0d beats and %0d packets do not fit", case_prefix, beats, packets);
    for (int p = 1; p <= packets; p++)
      if (!(block_mem[p][22] | block_mem[p][23]))
        expected_blocks++;

    // resets from time 0, released apart and off the clock edges
    #(RESET_CYCLES * AHB_PERIOD + 1.3);
    rst_ahb_n = 1'b1;
    #(2.1 * CORE_PERIOD);
    rst_core_n = 1'b1;

    fork
      begin
        // a malformed header of its own raises HDR_ERR, then the case's packets
        repeat (20) @(posedge clk_core);
        send_beat(64'h8000_0000_0000_0000, 8'hFF, 1'b1);
        for (int beat = 1; beat <= beats; beat++) begin
          if (beat % 7 == 0)
            repeat (3) @(posedge clk_core);
          send_beat(in_mem[beat][63:0], in_mem[beat][71:64], in_mem[beat][72]);
        end
        stream_done = 1'b1;
      end
      begin
        logic [31:0] data;
        ahb_read(REG_ID, data);
        ahb_write(REG_IRQ_EN, 32'hF);
        while (!(stream_done && last_beats >= expected_blocks) && core_edges < WATCHDOG_CYCLES) begin
          repeat (40) @(posedge clk_ahb);
          ahb_read(REG_STATUS, data);
          ahb_read(REG_BLOCK_COUNT, data);
          ahb_read(REG_ERR, data);
          if (data != 0)
            ahb_write(REG_ERR, data);
        end
      end
    join

    if (last_beats != expected_blocks)
      fail($sformatf("%0d of %0d blocks left the coefficient port", last_beats, expected_blocks));
    $display("%0d packets sent, %0d blocks out, %0d core cycles", packets + 1, last_beats, core_edges);
    if (errors == 0)
      $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
