module top_gate (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cs_tvalid,
  input  logic bist_hold,
  input  logic feeder_active,
  input  logic gather_active,
  output logic stream_wake,
  output logic data_clk
);

  logic enable;

  // codestream wake on the free-running clock
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stream_wake <= 1'b0;
    end else begin
      stream_wake <= cs_tvalid;
    end
  end

  // a waiting packet does not wake the datapath while bist holds the stream. the clock
  // also runs in reset, so gated flops reset where a reset held from power-up has no edge
  assign enable = (stream_wake & ~bist_hold) | feeder_active | gather_active | ~rst_n;

  clock_gate u_gate (
    .clk(clk_core),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

endmodule
