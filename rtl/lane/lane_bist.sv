module lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  output logic        sram_bist_en,
  output logic        op_men,
  output logic        op_wen,
  output logic        op_ren,
  output logic [7:0]  op_addr,
  output logic        op_wbit,

  input  logic [31:0] cw0_rdata,
  input  logic [31:0] cw1_rdata,
  input  logic [15:0] state_a_rdata,
  input  logic [15:0] state_b_rdata,
  input  logic [47:0] mag_rdata,
  output logic        busy
);

  logic       check_sampled;
  logic       check_pin;
  logic       expect_op;
  logic       expect_sampled;
  logic       expect_pin;
  logic       clear_q;
  logic [3:0] mismatch;

  // operations are retimed here, next to the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      op_men <= 1'b0;
      op_wen <= 1'b0;
      op_ren <= 1'b0;
      op_addr <= 8'd0;
      op_wbit <= 1'b0;
      expect_op <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      sram_bist_en <= bist_en;
      op_men <= bist_men;
      op_wen <= bist_wen;
      op_ren <= bist_ren;
      op_addr <= bist_addr;
      op_wbit <= bist_wbit;
      expect_op <= bist_ebit;
      clear_q <= bist_clear;
    end
  end

  // read data reaches the pin registers two edges after the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sampled <= 1'b0;
      check_pin <= 1'b0;
      expect_sampled <= 1'b0;
      expect_pin <= 1'b0;
    end else begin
      check_sampled <= sram_bist_en & op_men & op_ren & ~op_wen;
      check_pin <= check_sampled;
      expect_sampled <= expect_op;
      expect_pin <= expect_sampled;
    end
  end

  assign mismatch[0] = cw0_rdata != {32{expect_pin}};
  assign mismatch[1] = cw1_rdata != {32{expect_pin}};
  assign mismatch[2] = (state_a_rdata != {16{expect_pin}}) | (state_b_rdata != {16{expect_pin}});
  assign mismatch[3] = mag_rdata != {48{expect_pin}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 4'd0;
    end else if (clear_q) begin
      bist_fail <= 4'd0;
    end else if (check_pin) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  assign busy = sram_bist_en | op_men | check_sampled | check_pin | clear_q;

endmodule
