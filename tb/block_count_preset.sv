// Deposits count_preset_value into the gather's block count when the array testbench asks,
// for its block_count_wrap test. It reaches inside the design, so it is kept out of the
// sign-off bench and compiled beside it by the make targets alone.
module block_count_preset;

  logic [31:0] value;

  initial begin
    wait (t1d_array_tb.count_preset_request);
    value = t1d_array_tb.count_preset_value;
    @(negedge t1d_array_tb.clk_core);
    force t1d_array_tb.dut.u_gather.block_count = value;
    force t1d_array_tb.dut.u_gather.block_gray = value ^ (value >> 1);
    @(negedge t1d_array_tb.clk_core);
    release t1d_array_tb.dut.u_gather.block_count;
    release t1d_array_tb.dut.u_gather.block_gray;
    t1d_array_tb.count_preset_done = 1'b1;
  end

endmodule
