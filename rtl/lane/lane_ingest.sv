module lane_ingest
  import t1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  input  logic [31:0] in_data,
  input  logic        in_hdr,
  input  logic        in_last,
  input  logic [10:0] in_len,
  output logic        can_take_after,

  output logic        wr_en,
  output logic        wr_sel,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,

  input  logic        dec_sel,
  input  logic        dec_start,
  input  logic        dec_release,
  output logic [1:0]  buf_loaded,
  output logic [1:0]  buf_free,
  output logic        active,
  output logic [15:0] hdr_tag,
  output logic [1:0]  hdr_band,
  output logic [5:0]  hdr_width,
  output logic [5:0]  hdr_height,
  output logic [3:0]  hdr_zero,
  output logic [3:0]  hdr_planes,
  output logic [5:0]  hdr_passes,
  output logic [10:0] hdr_length
);

  localparam logic [1:0] B_FREE = 2'd0;
  localparam logic [1:0] B_FILL = 2'd1;
  localparam logic [1:0] B_LOADED = 2'd2;
  localparam logic [1:0] B_DECODE = 2'd3;

  logic [1:0]  state [2];
  logic [43:0] header [2];
  logic [10:0] length [2];
  logic        fill_sel;
  logic        second_word;
  logic [7:0]  fill_addr;
  logic        closing;
  logic        closing_sel;
  logic        write_pending;
  logic [1:0]  state_after [2];
  logic        fill_sel_after;

  // a block's buffer turns loaded once its last word is in the SRAM
  always_comb begin
    state_after[0] = state[0];
    state_after[1] = state[1];
    fill_sel_after = fill_sel;
    if (take && state[fill_sel] == B_FREE) begin
      state_after[fill_sel] = B_FILL;
    end
    if (take && in_last) begin
      fill_sel_after = ~fill_sel;
    end
    if (dec_release) begin
      state_after[dec_sel] = B_FREE;
    end
  end

  assign can_take_after = (state_after[fill_sel_after] == B_FREE) |
                          ((state_after[fill_sel_after] == B_FILL) & ~(take & in_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= B_FREE;
      state[1] <= B_FREE;
      fill_sel <= 1'b0;
      second_word <= 1'b0;
      fill_addr <= 8'd0;
      closing <= 1'b0;
      closing_sel <= 1'b0;
      write_pending <= 1'b0;
      wr_en <= 1'b0;
      wr_sel <= 1'b0;
      wr_addr <= 8'd0;
      length[0] <= 11'd0;
      length[1] <= 11'd0;
    end else begin
      state[0] <= state_after[0];
      state[1] <= state_after[1];
      fill_sel <= fill_sel_after;
      wr_en <= take & ~in_hdr;
      write_pending <= closing;
      closing <= 1'b0;
      if (take) begin
        if (in_hdr) begin
          second_word <= ~second_word;
          fill_addr <= 8'd0;
        end else begin
          wr_sel <= fill_sel;
          wr_addr <= fill_addr;
          fill_addr <= fill_addr + 8'd1;
        end
        if (in_last) begin
          length[fill_sel] <= in_len;
          second_word <= 1'b0;
          closing <= 1'b1;
          closing_sel <= fill_sel;
        end
      end
      if (write_pending) begin
        state[closing_sel] <= B_LOADED;
      end
      if (dec_start) begin
        state[dec_sel] <= B_DECODE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (in_hdr && !second_word) begin
        header[fill_sel][31:0] <= in_data;
      end
      if (in_hdr && second_word) begin
        header[fill_sel][43:32] <= in_data[11:0];
      end
      if (!in_hdr) begin
        wr_data <= in_data;
      end
    end
  end

  assign buf_loaded[0] = state[0] == B_LOADED;
  assign buf_loaded[1] = state[1] == B_LOADED;
  assign buf_free[0] = state[0] == B_FREE;
  assign buf_free[1] = state[1] == B_FREE;
  assign active = closing | write_pending | wr_en | (state[0] == B_FILL) | (state[1] == B_FILL);

  assign hdr_tag = header[dec_sel][15:0];
  assign hdr_band = header[dec_sel][17:16];
  assign hdr_width = header[dec_sel][23:18];
  assign hdr_height = header[dec_sel][29:24];
  assign hdr_zero = header[dec_sel][33:30];
  assign hdr_planes = header[dec_sel][37:34];
  assign hdr_passes = header[dec_sel][43:38];
  assign hdr_length = length[dec_sel];

endmodule
