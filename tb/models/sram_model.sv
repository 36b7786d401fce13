module sram_model #(
  parameter int WIDTH = 32
) (
  input  wire             a_clock,
  input  wire             a_enable,
  input  wire             a_write,
  input  wire             a_read,
  input  wire [7:0]       a_address,
  input  wire [WIDTH-1:0] a_data,
  input  wire [WIDTH-1:0] a_mask,
  output reg  [WIDTH-1:0] a_out,
  input  wire             b_clock,
  input  wire             b_enable,
  input  wire             b_write,
  input  wire             b_read,
  input  wire [7:0]       b_address,
  input  wire [WIDTH-1:0] b_data,
  input  wire [WIDTH-1:0] b_mask,
  output reg  [WIDTH-1:0] b_out
);

  reg [WIDTH-1:0] memory [256];
  int entry = -1;

  initial begin
    entry = sram_faults::entry_of($sformatf("%m"));
    if (entry >= 0)
      sram_faults::present[entry] = 1'b1;
  end

  // a planted bit reads stuck at its address, through the ports it names
  function automatic logic [WIDTH-1:0] read_word(input logic [WIDTH-1:0] word, input logic [7:0] address, input int port);
    if (entry >= 0 && sram_faults::armed[entry] && sram_faults::read_ports[entry][port]
        && sram_faults::address[entry] == address) begin
      word[sram_faults::data_bit[entry]] = sram_faults::stuck_value[entry];
      sram_faults::hits[entry]++;
    end
    return word;
  endfunction

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read)
        a_out <= read_word((memory[a_address] & ~a_mask) | (a_data & a_mask), a_address, 0);
    end else if (a_enable && a_read) begin
      a_out <= read_word(memory[a_address], a_address, 0);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read)
        b_out <= read_word((memory[b_address] & ~b_mask) | (b_data & b_mask), b_address, 1);
    end else if (b_enable && b_read) begin
      b_out <= read_word(memory[b_address], b_address, 1);
    end
  end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] unused_out;

  // A_DLY moves only the read timing, so no model reads it
  sram_model #(.WIDTH(32)) u_model (
    .a_clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_read(A_BIST_EN ? A_BIST_REN : A_REN),
    .a_address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_data(A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_mask(A_BIST_EN ? A_BIST_BM : A_BM),
    .a_out(A_DOUT),
    .b_clock(1'b0),
    .b_enable(1'b0),
    .b_write(1'b0),
    .b_read(1'b0),
    .b_address(8'd0),
    .b_data(32'd0),
    .b_mask(32'd0),
    .b_out(unused_out)
  );

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  wire [47:0] unused_out;

  sram_model #(.WIDTH(48)) u_model (
    .a_clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_read(A_BIST_EN ? A_BIST_REN : A_REN),
    .a_address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_data(A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_mask(A_BIST_EN ? A_BIST_BM : A_BM),
    .a_out(A_DOUT),
    .b_clock(1'b0),
    .b_enable(1'b0),
    .b_write(1'b0),
    .b_read(1'b0),
    .b_address(8'd0),
    .b_data(48'd0),
    .b_mask(48'd0),
    .b_out(unused_out)
  );

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  sram_model #(.WIDTH(16)) u_model (
    .a_clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_read(A_BIST_EN ? A_BIST_REN : A_REN),
    .a_address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_data(A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_mask(A_BIST_EN ? A_BIST_BM : A_BM),
    .a_out(A_DOUT),
    .b_clock(B_BIST_EN ? B_BIST_CLK : B_CLK),
    .b_enable(B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_write(B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_read(B_BIST_EN ? B_BIST_REN : B_REN),
    .b_address(B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_data(B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_mask(B_BIST_EN ? B_BIST_BM : B_BM),
    .b_out(B_DOUT)
  );

endmodule
