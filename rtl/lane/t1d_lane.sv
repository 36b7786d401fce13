module t1d_lane
  import t1d_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_hdr,
  input  logic        in_last,
  input  logic [10:0] in_len,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [79:0] out_data,
  output logic [15:0] out_tag,
  output logic        out_last,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  input  logic        ctl_enable,
  output logic        ctl_free,
  output logic        ctl_busy,
  output logic        ctl_idle
);

  logic rst_n;
  logic gclk;
  logic clock_enable;
  logic wake;
  logic active;
  logic enable_q;
  logic take;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(gclk)
  );

  // ingest
  logic        can_take_after;
  logic        cw_wr_en;
  logic        cw_wr_sel;
  logic [7:0]  cw_wr_addr;
  logic [31:0] cw_wr_data;
  logic        dec_sel;
  logic        dec_release;
  logic [1:0]  buf_loaded;
  logic [1:0]  buf_free;
  logic        ingest_active;
  logic [15:0] hdr_tag;
  logic [1:0]  hdr_band;
  logic [5:0]  hdr_width;
  logic [5:0]  hdr_height;
  logic [3:0]  hdr_zero;
  logic [3:0]  hdr_planes;
  logic [5:0]  hdr_passes;
  logic [10:0] hdr_length;
  logic        block_start;

  assign take = in_valid & in_ready;

  lane_ingest u_ingest (
    .clk(gclk),
    .rst_n(rst_n),
    .take(take),
    .in_data(in_data),
    .in_hdr(in_hdr),
    .in_last(in_last),
    .in_len(in_len),
    .can_take_after(can_take_after),
    .wr_en(cw_wr_en),
    .wr_sel(cw_wr_sel),
    .wr_addr(cw_wr_addr),
    .wr_data(cw_wr_data),
    .dec_sel(dec_sel),
    .dec_start(block_start),
    .dec_release(dec_release),
    .buf_loaded(buf_loaded),
    .buf_free(buf_free),
    .active(ingest_active),
    .hdr_tag(hdr_tag),
    .hdr_band(hdr_band),
    .hdr_width(hdr_width),
    .hdr_height(hdr_height),
    .hdr_zero(hdr_zero),
    .hdr_planes(hdr_planes),
    .hdr_passes(hdr_passes),
    .hdr_length(hdr_length)
  );

  // sequencing
  logic [10:0]  seg_len;
  logic         pass_start;
  logic [1:0]   pass_kind;
  logic [3:0]   plane;
  logic [1:0]   band;
  logic         push_valid;
  logic         push_read;
  logic         push_pad;
  logic         push_last;
  logic [2:0]   push_stripe;
  logic [4:0]   push_column;
  logic [31:0]  push_hot;
  logic [3:0]   push_rows;
  logic         push_visited;
  logic         push_ready;
  logic         push_two;
  logic         push_two_read;
  logic         push_two_pad;
  logic         push_two_last;
  logic [4:0]   push_two_column;
  logic         push_two_visited;
  logic         push_two_ready;
  logic         sig_new;
  logic         pass_done;
  logic [7:0]   state_rd_addr;
  logic [7:0]   state_rd_two_addr;
  logic [31:0]  push_two_hot;
  logic         state_fetching;
  logic         ro_read;
  logic         wb_idle;
  logic         state_wen;
  logic [7:0]   state_waddr;
  logic [15:0]  state_wdata;
  logic         mag_wen;
  logic [7:0]   mag_waddr;
  logic [47:0]  mag_wdata;
  logic [47:0]  mag_wmask;
  logic         readout_accept;
  logic         readout_start;
  logic [15:0]  readout_tag;
  logic [5:0]   readout_width;
  logic [5:0]   readout_height;
  logic [3:0]   readout_plane;
  logic [255:0] readout_written;
  logic         decoding;
  logic         seq_busy;
  logic         sig_event;
  logic         refetch;
  logic         refetch_after;
  logic [2:0]   fetch_position_stripe;
  logic [5:0]   fetch_position_column;
  logic         fetch_done;
  logic [5:0]   block_width;
  logic [2:0]   cur_stripe;
  logic [4:0]   cur_column;
  logic [31:0]  edge_above;
  logic [31:0]  edge_below;

  lane_seq u_seq (
    .clk(gclk),
    .rst_n(rst_n),
    .buf_loaded(buf_loaded),
    .dec_sel(dec_sel),
    .dec_release(dec_release),
    .hdr_tag(hdr_tag),
    .hdr_band(hdr_band),
    .hdr_width(hdr_width),
    .hdr_height(hdr_height),
    .hdr_zero(hdr_zero),
    .hdr_planes(hdr_planes),
    .hdr_passes(hdr_passes),
    .hdr_length(hdr_length),
    .block_start(block_start),
    .seg_len(seg_len),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .plane(plane),
    .band(band),
    .push_valid(push_valid),
    .push_read(push_read),
    .push_pad(push_pad),
    .push_last(push_last),
    .push_stripe(push_stripe),
    .push_column(push_column),
    .push_hot(push_hot),
    .push_rows(push_rows),
    .push_visited(push_visited),
    .push_ready(push_ready),
    .push_two(push_two),
    .push_two_read(push_two_read),
    .push_two_pad(push_two_pad),
    .push_two_last(push_two_last),
    .push_two_column(push_two_column),
    .push_two_hot(push_two_hot),
    .push_two_visited(push_two_visited),
    .push_two_ready(push_two_ready),
    .pass_done(pass_done),
    .sig_event(sig_event),
    .sig_new(sig_new),
    .refetch(refetch),
    .refetch_after(refetch_after),
    .event_stripe(cur_stripe),
    .event_column(cur_column),
    .edge_above(edge_above),
    .edge_below(edge_below),
    .fetch_position_stripe(fetch_position_stripe),
    .fetch_position_column(fetch_position_column),
    .fetch_done(fetch_done),
    .block_width(block_width),
    .rd_addr(state_rd_addr),
    .rd_two_addr(state_rd_two_addr),
    .port_b_busy(state_wen | ro_read),
    .wb_idle(wb_idle),
    .mark_valid(state_wen),
    .mark_addr(state_waddr),
    .mark_state(state_wdata),
    .readout_accept(readout_accept),
    .readout_start(readout_start),
    .readout_tag(readout_tag),
    .readout_width(readout_width),
    .readout_height(readout_height),
    .readout_plane(readout_plane),
    .readout_written(readout_written),
    .decoding(decoding),
    .fetching(state_fetching),
    .busy(seq_busy)
  );

  // byte fetch and MQ decoder
  logic                  bytes_rd_en;
  logic [7:0]            bytes_rd_addr;
  logic [31:0]           bytes_rdata;
  logic [CODE_BUF_W-1:0] code_bits;
  logic [CODE_BUF_W-1:0] code_marks;
  logic [5:0]            code_count;
  logic [15:0]           take_hot;
  logic                  mq_ready;
  logic                  req0;
  logic [18:0]           ctx0;
  logic                  req_zero;
  logic [18:0]           ctx_zero;
  logic                  req_one;
  logic [18:0]           ctx_one;
  logic                  bit0;
  logic                  bit1;
  logic                  took1;
  logic [31:0]           cw0_rdata;
  logic [31:0]           cw1_rdata;

  assign bytes_rdata = dec_sel ? cw1_rdata : cw0_rdata;

  lane_bytes u_bytes (
    .clk(gclk),
    .rst_n(rst_n),
    .start(block_start),
    .run(decoding),
    .seg_len(seg_len),
    .rd_en(bytes_rd_en),
    .rd_addr(bytes_rd_addr),
    .rd_data(bytes_rdata),
    .code_bits(code_bits),
    .code_marks(code_marks),
    .code_count(code_count),
    .take_hot(take_hot)
  );

  lane_mq u_mq (
    .clk(gclk),
    .rst_n(rst_n),
    .start(block_start),
    .code_bits(code_bits),
    .code_marks(code_marks),
    .code_count(code_count),
    .take_hot(take_hot),
    .ready(mq_ready),
    .req0(req0),
    .ctx0(ctx0),
    .req_zero(req_zero),
    .ctx_zero(ctx_zero),
    .req_one(req_one),
    .ctx_one(ctx_one),
    .bit0(bit0),
    .bit1(bit1),
    .took1(took1)
  );

  // context window and write-back
  logic [15:0] state_a_rdata;
  logic [15:0] state_b_rdata;
  logic [47:0] mag_rdata;
  logic        wb_valid;
  logic [2:0]  wb_stripe;
  logic [4:0]  wb_column;
  logic [15:0] wb_state;
  logic [3:0]  wb_new;
  logic [3:0]  wb_refined;
  logic [3:0]  wb_refbit;
  logic        readout_guard;
  logic [8:0]  readout_position;

  lane_ctx u_ctx (
    .clk(gclk),
    .rst_n(rst_n),
    .block_start(block_start),
    .pass_start(pass_start),
    .pass_kind(pass_kind),
    .band(band),
    .push_valid(push_valid),
    .push_read(push_read),
    .push_pad(push_pad),
    .push_last(push_last),
    .push_stripe(push_stripe),
    .push_column(push_column),
    .push_hot(push_hot),
    .push_rows(push_rows),
    .push_visited(push_visited),
    .push_ready(push_ready),
    .push_two(push_two),
    .push_two_read(push_two_read),
    .push_two_pad(push_two_pad),
    .push_two_last(push_two_last),
    .push_two_column(push_two_column),
    .push_two_hot(push_two_hot),
    .push_two_visited(push_two_visited),
    .push_two_ready(push_two_ready),
    .state_rdata(state_a_rdata),
    .state_two_rdata(state_b_rdata),
    .mq_ready(mq_ready),
    .req0(req0),
    .ctx0(ctx0),
    .req_zero(req_zero),
    .ctx_zero(ctx_zero),
    .req_one(req_one),
    .ctx_one(ctx_one),
    .bit0(bit0),
    .bit1(bit1),
    .took1(took1),
    .cur_stripe(cur_stripe),
    .cur_column(cur_column),
    .readout_guard(readout_guard),
    .readout_position(readout_position),
    .wb_valid(wb_valid),
    .wb_stripe(wb_stripe),
    .wb_column(wb_column),
    .wb_state(wb_state),
    .wb_new(wb_new),
    .wb_refined(wb_refined),
    .wb_refbit(wb_refbit),
    .fetch_stripe(fetch_position_stripe),
    .fetch_column(fetch_position_column),
    .fetch_done(fetch_done),
    .width(block_width),
    .edge_above(edge_above),
    .edge_below(edge_below),
    .sig_event(sig_event),
    .sig_new(sig_new),
    .refetch(refetch),
    .refetch_after(refetch_after),
    .pass_done(pass_done)
  );

  lane_update u_update (
    .clk(gclk),
    .rst_n(rst_n),
    .plane(plane),
    .wb_valid(wb_valid),
    .wb_stripe(wb_stripe),
    .wb_column(wb_column),
    .wb_state(wb_state),
    .wb_new(wb_new),
    .wb_refined(wb_refined),
    .wb_refbit(wb_refbit),
    .state_wen(state_wen),
    .state_addr(state_waddr),
    .state_din(state_wdata),
    .mag_wen(mag_wen),
    .mag_addr(mag_waddr),
    .mag_din(mag_wdata),
    .mag_bm(mag_wmask),
    .idle(wb_idle)
  );

  // readout
  logic       ro_req_valid;
  logic       ro_req_read;
  logic [7:0] ro_req_addr;
  logic       ro_grant;
  logic       readout_busy;

  // the readout reads port B between write-backs, ahead of the scan's second column
  assign ro_grant = ~mag_wen & ~state_wen;
  assign ro_read = ro_req_valid & ro_req_read & ro_grant;

  lane_readout u_readout (
    .clk(gclk),
    .rst_n(rst_n),
    .start(readout_start),
    .accept(readout_accept),
    .block_tag(readout_tag),
    .block_width(readout_width),
    .block_height(readout_height),
    .block_plane(readout_plane),
    .block_written(readout_written),
    .guard(readout_guard),
    .position(readout_position),
    .req_valid(ro_req_valid),
    .req_read(ro_req_read),
    .req_addr(ro_req_addr),
    .grant(ro_grant),
    .state_rdata(state_b_rdata),
    .mag_rdata(mag_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_last(out_last),
    .busy(readout_busy)
  );

  // memory BIST
  logic       sram_bist_en;
  logic       op_men;
  logic       op_wen;
  logic       op_ren;
  logic [7:0] op_addr;
  logic       op_wbit;
  logic       bist_busy;

  lane_bist u_bist (
    .clk(gclk),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .sram_bist_en(sram_bist_en),
    .op_men(op_men),
    .op_wen(op_wen),
    .op_ren(op_ren),
    .op_addr(op_addr),
    .op_wbit(op_wbit),
    .cw0_rdata(cw0_rdata),
    .cw1_rdata(cw1_rdata),
    .state_a_rdata(state_a_rdata),
    .state_b_rdata(state_b_rdata),
    .mag_rdata(mag_rdata),
    .busy(bist_busy)
  );

  // memories
  logic cw0_write;
  logic cw1_write;
  logic cw0_read;
  logic cw1_read;

  assign cw0_write = cw_wr_en & ~cw_wr_sel;
  assign cw1_write = cw_wr_en & cw_wr_sel;
  assign cw0_read = bytes_rd_en & ~dec_sel;
  assign cw1_read = bytes_rd_en & dec_sel;

  sram_1p_256x32 u_cw0 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(cw0_write | cw0_read),
    .wen(cw0_write),
    .ren(cw0_read),
    .addr(cw0_write ? cw_wr_addr : bytes_rd_addr),
    .din(cw_wr_data),
    .bm({32{1'b1}}),
    .bist_en(sram_bist_en),
    .bist_men(op_men),
    .bist_wen(op_wen),
    .bist_ren(op_ren),
    .bist_addr(op_addr),
    .bist_din({32{op_wbit}}),
    .bist_bm({32{1'b1}}),
    .rdata(cw0_rdata)
  );

  sram_1p_256x32 u_cw1 (
    .clk(gclk),
    .rst_n(rst_n),
    .men(cw1_write | cw1_read),
    .wen(cw1_write),
    .ren(cw1_read),
    .addr(cw1_write ? cw_wr_addr : bytes_rd_addr),
    .din(cw_wr_data),
    .bm({32{1'b1}}),
    .bist_en(sram_bist_en),
    .bist_men(op_men),
    .bist_wen(op_wen),
    .bist_ren(op_ren),
    .bist_addr(op_addr),
    .bist_din({32{op_wbit}}),
    .bist_bm({32{1'b1}}),
    .rdata(cw1_rdata)
  );

  sram_2p_256x16 u_state (
    .clk(gclk),
    .rst_n(rst_n),
    .a_men(state_fetching & push_ready),
    .a_wen(1'b0),
    .a_ren(state_fetching & push_ready),
    .a_addr(state_rd_addr),
    .a_din(16'd0),
    .a_bm(16'd0),
    .b_men(state_wen | ro_read | (state_fetching & push_two_ready)),
    .b_wen(state_wen),
    .b_ren(~state_wen & (ro_read | (state_fetching & push_two_ready))),
    .b_addr(state_wen ? state_waddr : (ro_read ? ro_req_addr : state_rd_two_addr)),
    .b_din(state_wdata),
    .b_bm({16{1'b1}}),
    .bist_en(sram_bist_en),
    .a_bist_men(op_men),
    .a_bist_wen(op_wen),
    .a_bist_ren(op_ren),
    .a_bist_addr(op_addr),
    .a_bist_din({16{op_wbit}}),
    .a_bist_bm({16{1'b1}}),
    .b_bist_men(op_men & op_ren & ~op_wen),
    .b_bist_wen(1'b0),
    .b_bist_ren(op_ren),
    .b_bist_addr(op_addr),
    .b_bist_din(16'd0),
    .b_bist_bm(16'd0),
    .a_rdata(state_a_rdata),
    .b_rdata(state_b_rdata)
  );

  sram_1p_256x48 u_mag (
    .clk(gclk),
    .rst_n(rst_n),
    .men(mag_wen | ro_read),
    .wen(mag_wen),
    .ren(~mag_wen),
    .addr(mag_wen ? mag_waddr : ro_req_addr),
    .din(mag_wdata),
    .bm(mag_wmask),
    .bist_en(sram_bist_en),
    .bist_men(op_men),
    .bist_wen(op_wen),
    .bist_ren(op_ren),
    .bist_addr(op_addr),
    .bist_din({48{op_wbit}}),
    .bist_bm({48{1'b1}}),
    .rdata(mag_rdata)
  );

  // clock enable and handshakes on the free-running clock
  assign active = ingest_active | ~buf_free[0] | ~buf_free[1] | seq_busy | readout_busy |
                  bist_busy | bytes_rd_en | state_wen | mag_wen;
  assign wake = in_valid | bist_en | bist_clear;
  // the clock also runs in reset, so that gated flops reset where a reset held from power-up has no edge
  assign clock_enable = enable_q | ~rst_n;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      in_ready <= 1'b0;
      ctl_free <= 1'b0;
      ctl_busy <= 1'b0;
      ctl_idle <= 1'b0;
    end else begin
      enable_q <= wake | active;
      // ready only for a cycle in which the gated clock runs
      in_ready <= (wake | active) & can_take_after;
      ctl_free <= ctl_enable & (buf_free[0] | buf_free[1]);
      ctl_busy <= ~buf_free[0] | ~buf_free[1] | seq_busy | readout_busy;
      ctl_idle <= buf_free[0] & buf_free[1] & ~seq_busy & ~readout_busy & ~bist_busy & ~ingest_active;
    end
  end

endmodule
