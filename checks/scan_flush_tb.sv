`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 21;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int TAIL = 16;

  logic        clk_core = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ahb_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  logic        cs_tready;
  logic [79:0] coef_data;
  logic [15:0] coef_tag;
  logic        coef_last;
  logic        coef_valid;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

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
    .coef_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift together
  always #(SHIFT_PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_ahb = ~clk_ahb;
  end

  logic [31:0] length [0:CHAINS-1];
  int          turn [0:CHAINS-1];
  int          errors [0:CHAINS-1];
  int          checked [0:CHAINS-1];
  int          first_error [0:CHAINS-1];

  // 0011 repeated, shifted in phase by the chain's number, then its complement
  // from the chain's own turning edge, so that no two chains carry one stream
  function automatic logic stimulus(input int chain, input int edge_number);
    logic bit_value;
    bit_value = ((edge_number + chain) % 4) >= 2;
    return edge_number >= turn[chain] ? ~bit_value : bit_value;
  endfunction

  initial begin
    string chain_file;
    int    edges;
    int    failed;

    for (int c = 0; c < CHAINS; c++)
      length[c] = '0;
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains= file");
    $readmemh(chain_file, length);

    edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(length[c]) || length[c] == 0)
        $fatal(1, "no length for chain %0d in %s", c, chain_file);
      turn[c] = length[c] + 3 * c + 1;
      errors[c] = 0;
      checked[c] = 0;
      first_error[c] = -1;
      if (turn[c] + 2 * length[c] + TAIL > edges)
        edges = turn[c] + 2 * length[c] + TAIL;
    end

    // after rising edge k the chain's output shows the bit of edge k - length + 1
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = stimulus(c, 1);
    for (int k = 1; k <= edges; k++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = k - int'(length[c]) + 1;
        if (source >= 1) begin
          checked[c]++;
          if (scan_out[c] !== stimulus(c, source)) begin
            errors[c]++;
            if (first_error[c] < 0)
              first_error[c] = k;
          end
        end
        scan_in[c] = stimulus(c, k + 1);
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && checked[c] >= 2 * length[c])
        $display("chain %2d  %5d flops  %5d bits checked  PASS", c, length[c], checked[c]);
      else begin
        failed++;
        $display("chain %2d  %5d flops  %5d bits checked  FAIL  %0d wrong, first after edge %0d",
                 c, length[c], checked[c], errors[c], first_error[c]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end else
      $display("SCAN FLUSH PASS: %0d chains, %0d shift edges", CHAINS, edges);
    $finish;
  end

endmodule
