module top_feeder
  import t1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_wake,
  input  logic        bist_hold,
  input  logic [3:0]  lane_enable,

  input  logic [63:0] cs_tdata,
  input  logic [7:0]  cs_tkeep,
  input  logic        cs_tlast,
  input  logic        cs_tvalid,
  output logic        cs_tready,

  input  logic [3:0]  lane_free,
  input  logic [3:0]  lane_ready,
  output logic [3:0]  lane_valid,
  output logic [31:0] lane_data,
  output logic        lane_hdr,
  output logic        lane_last,
  output logic [10:0] lane_len,

  output logic        packet_busy,
  output logic        parked,
  output logic        active,
  output logic        hdr_error,
  output logic        seg_error,
  output logic        pkt_error
);

  // ctl_free sits behind the lane's input registers, so it still reads 1 for a few
  // cycles after a block's last word; the lane is skipped for that long
  localparam logic [1:0] FREE_LAG = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ROUTE,
    HEADER_HIGH,
    SEGMENT,
    DROP
  } state_t;

  state_t state;
  state_t state_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_take;
  logic        beat_done;
  logic        beat_valid_next;
  logic        expect_header;

  logic [5:0]  hdr_width;
  logic [5:0]  hdr_height;
  logic [3:0]  hdr_zero;
  logic [3:0]  hdr_planes;
  logic [5:0]  hdr_passes;
  logic [10:0] hdr_length;
  logic [8:0]  hdr_reserved;
  logic [3:0]  planes_left;
  logic [6:0]  passes_limit;
  logic        passes_bad;
  logic        header_bad;

  logic        bad_q;
  logic        long_q;
  logic [10:0] length_q;
  logic        park_q;
  logic [1:0]  target_q;
  logic [1:0]  last_lane_q;
  logic [3:0][1:0] lag_q;

  logic [7:0]  beat_count_q;
  logic        high_half_q;
  logic        ended_q;
  logic [3:0]  keep_count;
  logic [3:0]  beat_bytes;
  logic [11:0] bytes_total;
  logic [11:0] bytes_low;
  logic        low_ends;
  logic        high_ends;
  logic        low_write;
  logic        high_write;
  logic        filler;
  logic        length_mismatch;

  logic [3:0]  lane_blocked;
  logic [3:0]  candidates;
  logic [1:0]  pick;
  logic        out_taken;
  logic        out_free;

  logic        word_load;
  logic [3:0]  word_lane;
  logic [31:0] word_data;
  logic        word_hdr;
  logic        word_last;
  logic [10:0] word_len;
  logic        word_ends;

  logic        drop_route;
  logic        send_route;
  logic        park_set;
  logic        count_beat;
  logic        pkt_event;
  logic        tready_next;

  // beat register
  assign beat_take = cs_tvalid & cs_tready;
  assign beat_valid_next = beat_take | (beat_valid & ~beat_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      expect_header <= 1'b1;
    end else begin
      beat_valid <= beat_valid_next;
      if (beat_take) begin
        expect_header <= cs_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_data <= cs_tdata;
      beat_keep <= cs_tkeep;
      beat_last <= cs_tlast;
    end
  end

  assign packet_busy = ~expect_header;

  // header fields
  assign hdr_width = beat_data[HDR_WIDTH_LSB +: HDR_WIDTH_W];
  assign hdr_height = beat_data[HDR_HEIGHT_LSB +: HDR_HEIGHT_W];
  assign hdr_zero = beat_data[HDR_ZERO_LSB +: HDR_ZERO_W];
  assign hdr_planes = beat_data[HDR_PLANES_LSB +: HDR_PLANES_W];
  assign hdr_passes = beat_data[HDR_PASSES_LSB +: HDR_PASSES_W];
  assign hdr_length = beat_data[HDR_LENGTH_LSB +: HDR_LENGTH_W];
  assign hdr_reserved = beat_data[63:HDR_RESERVED_LSB];

  // header checks
  assign planes_left = hdr_planes - hdr_zero;
  assign passes_limit = {2'b00, planes_left, 1'b0} + {3'b000, planes_left};
  assign passes_bad = (planes_left == 4'd0) ? (hdr_passes != 6'd0) : ({1'b0, hdr_passes} + 7'd2 > passes_limit);

  assign header_bad = (hdr_width == 6'd0)
                    | (hdr_width > 6'(MAX_SIDE))
                    | (hdr_height == 6'd0)
                    | (hdr_height > 6'(MAX_SIDE))
                    | (hdr_planes == 4'd0)
                    | (hdr_planes > 4'(MAX_PLANES))
                    | (hdr_zero > hdr_planes)
                    | passes_bad
                    | (hdr_reserved != 9'd0);

  // segment beat
  always_comb begin
    keep_count = 4'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      keep_count = keep_count + {3'd0, beat_keep[byte_index]};
    end
  end

  assign beat_bytes = beat_last ? keep_count : 4'd8;
  assign bytes_total = {1'b0, beat_count_q, 3'b000} + {8'd0, beat_bytes};
  assign bytes_low = {1'b0, beat_count_q, 3'b000} + ((beat_bytes > 4'd4) ? 12'd4 : {8'd0, beat_bytes});
  assign low_ends = bytes_low >= {1'b0, length_q};
  assign high_ends = bytes_total >= {1'b0, length_q};
  assign low_write = ~ended_q & (beat_bytes != 4'd0);
  assign high_write = ~ended_q & (beat_bytes > 4'd4) & ~low_ends;
  assign filler = ~ended_q & (beat_bytes == 4'd0) & beat_last;
  assign length_mismatch = bytes_total != {1'b0, length_q};

  // lane choice, round robin from the lane after the last one fed
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_blocked[lane] = lag_q[lane] != 2'd0;
    end
  end

  assign candidates = lane_enable & lane_free & ~lane_blocked;

  always_comb begin
    pick = last_lane_q;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(last_lane_q + 2'(step))]) begin
        pick = 2'(last_lane_q + 2'(step));
      end
    end
  end

  // word register towards the lanes
  assign out_taken = |(lane_valid & lane_ready);
  assign out_free = ~|lane_valid | out_taken;

  assign drop_route = bad_q | long_q;
  assign send_route = ~drop_route & ~park_q & (|candidates) & out_free;
  assign park_set = ~drop_route & bist_hold & (lane_enable == 4'd0);

  always_comb begin
    state_next = state;
    beat_done = 1'b0;
    word_load = 1'b0;
    word_lane = 4'd0;
    word_lane[target_q] = 1'b1;
    word_data = beat_data[31:0];
    word_hdr = 1'b0;
    word_last = 1'b0;
    word_len = bytes_total[10:0];
    word_ends = 1'b0;
    count_beat = 1'b0;
    pkt_event = 1'b0;

    case (state)
      IDLE: begin
        if (beat_valid) begin
          state_next = ROUTE;
        end
      end

      ROUTE: begin
        if (drop_route) begin
          beat_done = 1'b1;
          state_next = beat_last ? IDLE : DROP;
        end else if (send_route) begin
          word_load = 1'b1;
          word_lane = 4'd0;
          word_lane[pick] = 1'b1;
          word_hdr = 1'b1;
          state_next = HEADER_HIGH;
        end
      end

      HEADER_HIGH: begin
        if (out_free) begin
          word_load = 1'b1;
          word_data = beat_data[63:32];
          word_hdr = 1'b1;
          word_last = beat_last | (length_q == 11'd0);
          word_len = 11'd0;
          beat_done = 1'b1;
          pkt_event = beat_last & (length_q != 11'd0);
          state_next = beat_last ? IDLE : SEGMENT;
        end
      end

      SEGMENT: begin
        if (beat_valid) begin
          if (high_half_q) begin
            if (out_free) begin
              word_load = 1'b1;
              word_data = beat_data[63:32];
              word_last = high_ends | beat_last;
              word_len = high_ends ? length_q : bytes_total[10:0];
              word_ends = high_ends;
              beat_done = 1'b1;
            end
          end else if (low_write | filler) begin
            if (out_free) begin
              word_load = 1'b1;
              word_last = low_ends | (beat_last & ~high_write);
              word_len = low_ends ? length_q : bytes_total[10:0];
              word_ends = low_ends & low_write;
              beat_done = ~high_write;
            end
          end else begin
            beat_done = 1'b1;
          end
          count_beat = beat_done;
          pkt_event = beat_done & beat_last & length_mismatch;
          if (beat_done & beat_last) begin
            state_next = IDLE;
          end
        end
      end

      DROP: begin
        if (beat_valid) begin
          beat_done = 1'b1;
          if (beat_last) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // the stream pauses after each header until it is routed, and at packet ends while bist holds
  assign tready_next = stream_wake & ~beat_valid_next & ~((state_next == IDLE) & bist_hold);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cs_tready <= 1'b0;
      bad_q <= 1'b0;
      long_q <= 1'b0;
      length_q <= 11'd0;
      park_q <= 1'b0;
      target_q <= 2'd0;
      last_lane_q <= 2'd3;
      beat_count_q <= 8'd0;
      high_half_q <= 1'b0;
      ended_q <= 1'b0;
      hdr_error <= 1'b0;
      seg_error <= 1'b0;
      pkt_error <= 1'b0;
    end else begin
      state <= state_next;
      cs_tready <= tready_next;

      if (state == IDLE) begin
        bad_q <= header_bad;
        long_q <= ~header_bad & (hdr_length > 11'(MAX_SEGMENT_BYTES));
        length_q <= hdr_length;
      end

      if (~bist_hold) begin
        park_q <= 1'b0;
      end else if ((state == ROUTE) & park_set) begin
        park_q <= 1'b1;
      end

      if ((state == ROUTE) & send_route) begin
        target_q <= pick;
        last_lane_q <= pick;
      end

      if (state == HEADER_HIGH) begin
        beat_count_q <= 8'd0;
        high_half_q <= 1'b0;
        ended_q <= length_q == 11'd0;
      end else if (state == SEGMENT) begin
        if (count_beat & (beat_count_q != 8'hff)) begin
          beat_count_q <= beat_count_q + 8'd1;
        end
        if (beat_done) begin
          high_half_q <= 1'b0;
        end else if (word_load) begin
          high_half_q <= 1'b1;
        end
        if (word_load & word_ends) begin
          ended_q <= 1'b1;
        end
      end

      hdr_error <= (state == ROUTE) & bad_q;
      seg_error <= (state == ROUTE) & long_q;
      pkt_error <= pkt_event;
    end
  end

  // lane words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_data <= 32'd0;
      lane_hdr <= 1'b0;
      lane_last <= 1'b0;
      lane_len <= 11'd0;
    end else if (word_load) begin
      lane_valid <= word_lane;
      lane_data <= word_data;
      lane_hdr <= word_hdr;
      lane_last <= word_last;
      lane_len <= word_len;
    end else if (out_taken) begin
      lane_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] & lane_ready[lane] & lane_last) begin
          lag_q[lane] <= FREE_LAG;
        end else if (lag_q[lane] != 2'd0) begin
          lag_q[lane] <= lag_q[lane] - 2'd1;
        end
      end
    end
  end

  // status
  assign parked = (((state == IDLE) & ~beat_valid & ~cs_tready) | park_q) & ~|lane_valid;

  assign active = (state != IDLE)
                | beat_valid
                | cs_tready
                | (|lane_valid)
                | hdr_error
                | seg_error
                | pkt_error;

endmodule
