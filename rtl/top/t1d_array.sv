module t1d_array (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,

  input  logic [63:0] cs_tdata,
  input  logic [7:0]  cs_tkeep,
  input  logic        cs_tlast,
  input  logic        cs_tvalid,
  output logic        cs_tready,

  output logic [79:0] coef_data,
  output logic [15:0] coef_tag,
  output logic        coef_last,
  output logic        coef_valid,
  input  logic        coef_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  logic core_rst_n;
  logic ahb_rst_n;
  logic data_clk;

  logic stream_wake;
  logic feeder_active;
  logic gather_active;

  logic [3:0]  lane_enable;
  logic [3:0]  lane_in_valid;
  logic [3:0]  lane_in_ready;
  logic [31:0] lane_in_data;
  logic        lane_in_hdr;
  logic        lane_in_last;
  logic [10:0] lane_in_len;

  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_ready;
  logic [3:0][79:0] lane_out_data;
  logic [3:0][15:0] lane_out_tag;
  logic [3:0]       lane_out_last;

  logic [3:0]      lane_free;
  logic [3:0]      lane_busy;
  logic [3:0]      lane_idle;
  logic [3:0][3:0] lane_bist_fail;

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_ebit;
  logic       bist_clear;

  logic        bist_start;
  logic        bist_hold;
  logic        bist_done;
  logic [15:0] bist_fail;

  logic        feeder_parked;
  logic        feeder_busy;
  logic        hdr_error;
  logic        seg_error;
  logic        pkt_error;
  logic        gather_empty;
  logic [31:0] block_gray;

  // resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk(clk_ahb),
    .rst_n_in(rst_ahb_n),
    .test_mode(test_mode),
    .rst_n_out(ahb_rst_n)
  );

  // datapath clock gate
  top_gate u_gate (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cs_tvalid(cs_tvalid),
    .bist_hold(bist_hold),
    .feeder_active(feeder_active),
    .gather_active(gather_active),
    .stream_wake(stream_wake),
    .data_clk(data_clk)
  );

  top_feeder u_feeder (
    .clk(data_clk),
    .rst_n(core_rst_n),
    .stream_wake(stream_wake),
    .bist_hold(bist_hold),
    .lane_enable(lane_enable),
    .cs_tdata(cs_tdata),
    .cs_tkeep(cs_tkeep),
    .cs_tlast(cs_tlast),
    .cs_tvalid(cs_tvalid),
    .cs_tready(cs_tready),
    .lane_free(lane_free),
    .lane_ready(lane_in_ready),
    .lane_valid(lane_in_valid),
    .lane_data(lane_in_data),
    .lane_hdr(lane_in_hdr),
    .lane_last(lane_in_last),
    .lane_len(lane_in_len),
    .packet_busy(feeder_busy),
    .parked(feeder_parked),
    .active(feeder_active),
    .hdr_error(hdr_error),
    .seg_error(seg_error),
    .pkt_error(pkt_error)
  );

  top_gather u_gather (
    .clk(data_clk),
    .rst_n(core_rst_n),
    .lane_valid(lane_out_valid),
    .lane_ready(lane_out_ready),
    .lane_data(lane_out_data),
    .lane_tag(lane_out_tag),
    .lane_last(lane_out_last),
    .coef_data(coef_data),
    .coef_tag(coef_tag),
    .coef_last(coef_last),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .empty(gather_empty),
    .active(gather_active),
    .block_gray(block_gray)
  );

  // memory bist runs on the free-running clock, so it sees requests while the datapath is gated
  top_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(bist_start),
    .feeder_parked(feeder_parked),
    .gather_empty(gather_empty),
    .lane_idle(lane_idle),
    .lane_out_valid(lane_out_valid),
    .lane_fail(lane_bist_fail),
    .hold(bist_hold),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .done(bist_done),
    .fail(bist_fail)
  );

  top_regs u_regs (
    .clk_ahb(clk_ahb),
    .ahb_rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .lane_enable(lane_enable),
    .bist_start(bist_start),
    .hdr_error(hdr_error),
    .seg_error(seg_error),
    .pkt_error(pkt_error),
    .bist_busy(bist_hold),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lane_busy(lane_busy),
    .feeder_busy(feeder_busy),
    .block_gray(block_gray)
  );

  // every transfer completes without wait state or error
  assign ahb_hresp = 1'b0;

  // lanes
  t1d_lane u_lane0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .in_valid(lane_in_valid[0]),
    .in_ready(lane_in_ready[0]),
    .in_data(lane_in_data),
    .in_hdr(lane_in_hdr),
    .in_last(lane_in_last),
    .in_len(lane_in_len),
    .out_valid(lane_out_valid[0]),
    .out_ready(lane_out_ready[0]),
    .out_data(lane_out_data[0]),
    .out_tag(lane_out_tag[0]),
    .out_last(lane_out_last[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[0]),
    .ctl_enable(lane_enable[0]),
    .ctl_free(lane_free[0]),
    .ctl_busy(lane_busy[0]),
    .ctl_idle(lane_idle[0])
  );

  t1d_lane u_lane1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .in_valid(lane_in_valid[1]),
    .in_ready(lane_in_ready[1]),
    .in_data(lane_in_data),
    .in_hdr(lane_in_hdr),
    .in_last(lane_in_last),
    .in_len(lane_in_len),
    .out_valid(lane_out_valid[1]),
    .out_ready(lane_out_ready[1]),
    .out_data(lane_out_data[1]),
    .out_tag(lane_out_tag[1]),
    .out_last(lane_out_last[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[1]),
    .ctl_enable(lane_enable[1]),
    .ctl_free(lane_free[1]),
    .ctl_busy(lane_busy[1]),
    .ctl_idle(lane_idle[1])
  );

  t1d_lane u_lane2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .in_valid(lane_in_valid[2]),
    .in_ready(lane_in_ready[2]),
    .in_data(lane_in_data),
    .in_hdr(lane_in_hdr),
    .in_last(lane_in_last),
    .in_len(lane_in_len),
    .out_valid(lane_out_valid[2]),
    .out_ready(lane_out_ready[2]),
    .out_data(lane_out_data[2]),
    .out_tag(lane_out_tag[2]),
    .out_last(lane_out_last[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[2]),
    .ctl_enable(lane_enable[2]),
    .ctl_free(lane_free[2]),
    .ctl_busy(lane_busy[2]),
    .ctl_idle(lane_idle[2])
  );

  t1d_lane u_lane3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .in_valid(lane_in_valid[3]),
    .in_ready(lane_in_ready[3]),
    .in_data(lane_in_data),
    .in_hdr(lane_in_hdr),
    .in_last(lane_in_last),
    .in_len(lane_in_len),
    .out_valid(lane_out_valid[3]),
    .out_ready(lane_out_ready[3]),
    .out_data(lane_out_data[3]),
    .out_tag(lane_out_tag[3]),
    .out_last(lane_out_last[3]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_ebit(bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[3]),
    .ctl_enable(lane_enable[3]),
    .ctl_free(lane_free[3]),
    .ctl_busy(lane_busy[3]),
    .ctl_idle(lane_idle[3])
  );

  // top chains are stitched after placement
  assign scan_out[20:16] = 5'b00000;

endmodule
