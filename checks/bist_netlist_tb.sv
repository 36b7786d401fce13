`timescale 1ns/1ps
module bist_netlist_tb;

  localparam real CORE_PERIOD = 7.407;
  localparam real AHB_PERIOD = 10.0;
  localparam int MARCH_LIMIT = 2700;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] REG_ERR = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_BIST_CTRL = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT = 12'h01C;
  localparam logic [31:0] BIST_DONE = 32'h8;

  logic        clk_core = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ahb_n = 1'b0;

  logic        cs_tready;
  logic [79:0] coef_data;
  logic [15:0] coef_tag;
  logic        coef_last;
  logic        coef_valid;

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
    .cs_tdata(64'h0),
    .cs_tkeep(8'h0),
    .cs_tlast(1'b0),
    .cs_tvalid(1'b0),
    .cs_tready(cs_tready),
    .coef_data(coef_data),
    .coef_tag(coef_tag),
    .coef_last(coef_last),
    .coef_valid(coef_valid),
    .coef_ready(1'b1),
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

  // core cycles counted from the request, and the first BIST operation at the lanes
  longint core_cycle = 0;
  longint march_start = -1;
  real    march_start_time = -1.0;
  real    irq_time = -1.0;
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (march_start < 0 && dut.u_lane0.bist_men === 1'b1) begin
      march_start <= core_cycle;
      march_start_time = $realtime;
    end
  end
  always @(posedge ahb_irq)
    if (irq_time < 0.0)
      irq_time = $realtime;

  // a hung port ends the run as a failure
  initial begin
    #(2 * WATCHDOG_CYCLES * CORE_PERIOD);
    $display("FAIL at %0.3f ns: watchdog", $realtime);
    $display("BIST NETLIST FAIL: watchdog");
    $error("bist on the netlist hung");
    $finish;
  end

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("FAIL: %s", message);
  endtask

  // one transfer, with no wait state as the slave gives none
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
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] data;
    longint      request;
    longint      done;
    real         bound;

    if (!$value$plusargs("expect_fail=%h", expected))
      expected = 32'h0;

    repeat (4) @(posedge clk_ahb);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    repeat (8) @(posedge clk_ahb);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout is %b after reset", ahb_hreadyout));

    ahb_write(REG_IRQ_EN, BIST_DONE);
    ahb_write(REG_BIST_CTRL, 32'h1);
    request = core_cycle;

    // poll ERR.BIST_DONE
    data = '0;
    while ((data & BIST_DONE) == 0 && core_cycle - request < WATCHDOG_CYCLES)
      ahb_read(REG_ERR, data);
    done = core_cycle;
    if ((data & BIST_DONE) == 0)
      fail($sformatf("no BIST_DONE within %0d core cycles of the request, ERR reads %h", WATCHDOG_CYCLES, data));
    else if ($isunknown(data))
      fail($sformatf("ERR reads %h", data));

    ahb_read(REG_BIST_RESULT, data);
    $display("BIST_RESULT %h, expected %h", data, expected);
    if (data !== expected)
      fail($sformatf("BIST_RESULT reads %h, expected %h", data, expected));

    // ERR.BIST_DONE may be set up to 2,700 core cycles after the march began,
    // and the interrupt follows it by one AHB cycle
    if (march_start < 0)
      fail("no BIST operation reached the lanes");
    else if (irq_time < 0.0)
      fail("no BIST_DONE interrupt");
    else begin
      bound = MARCH_LIMIT * CORE_PERIOD + AHB_PERIOD;
      $display("march began %0d core cycles after the request, interrupt %0.1f core cycles after that, bound %0.1f",
               march_start - request, (irq_time - march_start_time) / CORE_PERIOD, bound / CORE_PERIOD);
      $display("BIST_DONE read %0d core cycles after the request", done - request);
      if (irq_time - march_start_time > bound)
        fail("BIST took longer than its bound");
    end

    if (errors == 0)
      $display("BIST NETLIST PASS");
    else begin
      $display("BIST NETLIST FAIL: %0d errors", errors);
      $error("bist on the netlist failed");
    end
    $finish;
  end

endmodule
