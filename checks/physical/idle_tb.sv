`timescale 1ns / 1ps

module idle_tb;
  localparam real CORE_PERIOD = 7.407;
  localparam real AHB_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 200;
  localparam int IDLE_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic cs_tready;
  logic [79:0] coef_data;
  logic [15:0] coef_tag;
  logic coef_last;
  logic coef_valid;
  logic [20:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;

  // lanes wait with no codestream, and the coefficient port is always ready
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
    .ahb_hsize(ahb_hsize),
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

  // one single transfer, address phase then data phase
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_ahb);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge clk_ahb);
    while (!ahb_hreadyout) @(posedge clk_ahb);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge clk_ahb);
    while (!ahb_hreadyout) @(posedge clk_ahb);
  endtask

  initial begin
    repeat (8) @(posedge clk_ahb);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    $dumpfile("idle.vcd");
    $dumpvars(0, idle_tb.dut);

    // a register access every four AHB cycles: STATUS reads and CTRL and IRQ_EN writes
    for (int index = 0; index < IDLE_CYCLES / 4; index++) begin
      case (index % 4)
        0: transfer(1'b0, 12'h008, 32'h0);
        1: transfer(1'b1, 12'h004, 32'h0000000F);
        2: transfer(1'b0, 12'h00C, 32'h0);
        default: transfer(1'b1, 12'h010, 32'h0);
      endcase
      @(posedge clk_ahb);
    end
    $dumpoff;
    if (coef_valid !== 1'b0) $error("idle: coefficient output left its idle value");
    $finish;
  end
endmodule
