module lane_seq
  import t1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   buf_loaded,
  output logic         dec_sel,
  output logic         dec_release,
  input  logic [15:0]  hdr_tag,
  input  logic [1:0]   hdr_band,
  input  logic [5:0]   hdr_width,
  input  logic [5:0]   hdr_height,
  input  logic [3:0]   hdr_zero,
  input  logic [3:0]   hdr_planes,
  input  logic [5:0]   hdr_passes,
  input  logic [10:0]  hdr_length,

  output logic         block_start,
  output logic [10:0]  seg_len,
  output logic         pass_start,
  output logic [1:0]   pass_kind,
  output logic [3:0]   plane,
  output logic [1:0]   band,

  output logic         push_valid,
  output logic         push_read,
  output logic         push_pad,
  output logic         push_last,
  output logic [2:0]   push_stripe,
  output logic [4:0]   push_column,
  output logic [31:0]  push_hot,
  output logic [3:0]   push_rows,
  output logic         push_visited,
  input  logic         push_ready,
  output logic         push_two,
  output logic         push_two_read,
  output logic         push_two_pad,
  output logic         push_two_last,
  output logic [4:0]   push_two_column,
  output logic [31:0]  push_two_hot,
  output logic         push_two_visited,
  input  logic         push_two_ready,
  input  logic         port_b_busy,
  input  logic         pass_done,
  input  logic         sig_event,
  input  logic         sig_new,
  input  logic         refetch,
  input  logic         refetch_after,
  input  logic [2:0]   event_stripe,
  input  logic [4:0]   event_column,
  input  logic [31:0]  edge_above,
  input  logic [31:0]  edge_below,
  output logic [2:0]   fetch_position_stripe,
  output logic [5:0]   fetch_position_column,
  output logic         fetch_done,
  output logic [5:0]   block_width,

  output logic [7:0]   rd_addr,
  output logic [7:0]   rd_two_addr,

  input  logic         wb_idle,
  input  logic         mark_valid,
  input  logic [7:0]   mark_addr,
  input  logic [15:0]  mark_state,

  input  logic         readout_accept,
  output logic         readout_start,
  output logic [15:0]  readout_tag,
  output logic [5:0]   readout_width,
  output logic [5:0]   readout_height,
  output logic [3:0]   readout_plane,
  output logic [255:0] readout_written,

  output logic         decoding,
  output logic         fetching,
  output logic         busy
);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_START = 3'd1;
  localparam logic [2:0] S_SETTLE = 3'd2;
  localparam logic [2:0] S_RUN = 3'd3;
  localparam logic [2:0] S_FINISH = 3'd4;
  localparam logic [2:0] S_HANDOVER = 3'd5;

  logic [2:0]   state;
  logic [255:0] written;
  logic [255:0] visited;
  logic [255:0] any_sig;
  logic [255:0] all_sig;
  logic [255:0] closed;
  logic [15:0]  tag;
  logic [5:0]   width;
  logic [5:0]   height;
  logic [5:0]   passes_left;
  logic [2:0]   last_stripe;
  logic [3:0]   last_rows;
  logic [2:0]   fetch_stripe;
  logic [5:0]   fetch_column;
  logic         fetch_end;
  logic         settle_wait;

  logic [7:0]   fetch_addr;
  logic         fetch_pad;
  logic         fetch_last;
  logic [31:0]  width_mask;
  logic [31:0]  base;
  logic [31:0]  neighbourhood;
  logic [31:0]  needed;
  logic [4:0]   next_column;

  // Columns with work in this pass and their neighbours; the rest are never read. A
  // refinement counts only significant neighbours, and a neighbour column with a
  // significant sample has work of its own, so that pass fetches its own columns alone.
  // A sample's neighbours in the stripes above and below lie only in their rows next to
  // this stripe, so the significance pass takes those two rows, not the stripes' columns.
  always_comb begin
    neighbourhood = 32'd0;
    width_mask = (width == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    case (pass_kind)
      PASS_REFINEMENT: base = any_sig[{fetch_stripe, 5'd0} +: 32];
      PASS_CLEANUP: base = ~closed[{fetch_stripe, 5'd0} +: 32];
      default: begin
        neighbourhood = any_sig[{fetch_stripe, 5'd0} +: 32] | edge_above | edge_below;
        base = ~all_sig[{fetch_stripe, 5'd0} +: 32] &
               (neighbourhood | (neighbourhood << 1) | (neighbourhood >> 1));
      end
    endcase
    base = base & width_mask;
    needed = (pass_kind == PASS_REFINEMENT) ? base : ((base | (base << 1) | (base >> 1)) & width_mask);
    needed = (fetch_column[5]) ? 32'd0 : (needed & (32'hFFFF_FFFF << fetch_column[4:0]));
    next_column = 5'd0;
    for (int x = 31; x >= 0; x--) begin
      if (needed[x]) next_column = 5'(x);
    end
  end

  // A second column goes with the first. The first is read through port A of the state
  // memory and the second through port B, which a write-back or the readout may hold. Port B
  // reads only beside a read on port A, so that the oldest word in flight always comes
  // through port A.
  logic [31:0] row_written;
  logic [31:0] row_visited;
  logic [31:0] row_sig;
  logic [31:0] row_read;
  logic [31:0] needed_two;
  logic [4:0]  two_column;
  logic        two_pad;
  logic        two_read;

  assign row_written = written[{fetch_stripe, 5'd0} +: 32];
  assign row_visited = visited[{fetch_stripe, 5'd0} +: 32];
  assign row_sig = any_sig[{fetch_stripe, 5'd0} +: 32];

  // A column is read for its significant samples, and for its visits only where the pass
  // can have work in it. An unread column that was visited enters as visited in every row.
  always_comb begin
    case (pass_kind)
      PASS_REFINEMENT: row_read = row_written & row_sig;
      PASS_CLEANUP: row_read = row_written & (row_sig | (row_visited & ~closed[{fetch_stripe, 5'd0} +: 32]));
      default: row_read = row_written & (row_sig | row_visited);
    endcase
  end

  // the first column is masked one-hot, not through its encoded number
  logic [31:0] needed_below;
  logic [31:0] two_below;

  always_comb begin
    needed_below[0] = 1'b0;
    for (int x = 1; x < 32; x++) begin
      needed_below[x] = needed_below[x-1] | needed[x-1];
    end
    needed_two = needed & needed_below;
    push_hot = needed & ~needed_below;
    two_below[0] = 1'b0;
    for (int x = 1; x < 32; x++) begin
      two_below[x] = two_below[x-1] | needed_two[x-1];
    end
    push_two_hot = needed_two & ~two_below;
    two_column = 5'd0;
    for (int x = 31; x >= 0; x--) begin
      if (needed_two[x]) two_column = 5'(x);
    end
  end

  assign two_pad = needed_two == 32'd0;
  assign two_read = ~two_pad & row_read[two_column];
  assign push_two = push_valid & ~fetch_pad & ~(two_read & (port_b_busy | ~push_read)) & push_two_ready;
  assign push_two_read = two_read;
  assign push_two_pad = two_pad;
  assign push_two_last = two_pad & (fetch_stripe == last_stripe);
  assign push_two_column = two_column;
  assign push_two_visited = row_visited[two_column];

  assign fetch_pad = needed == 32'd0;
  assign fetch_addr = {fetch_stripe, next_column};
  assign fetch_last = fetch_pad & (fetch_stripe == last_stripe);

  // Column fetch, a pad column after each stripe. A column with no significant sample and
  // no visit in this plane holds only zeros that count, so it is not read.
  always_comb begin
    push_valid = (state == S_RUN) & ~fetch_end & ~pass_start;
    push_pad = fetch_pad;
    push_last = fetch_last;
    push_read = (push_hot & row_read) != 32'd0;
    push_stripe = fetch_stripe;
    push_column = next_column;
    push_rows = (fetch_stripe == last_stripe) ? last_rows : 4'hF;
    push_visited = (push_hot & row_visited) != 32'd0;
  end

  // The read addresses go to the state memory in the cycle that the scan picks them, which
  // saves a cycle of read latency, and a port reads in every cycle in which the queue has
  // room for its word. The memory's clock leads the flops by less than the other memories'
  // for this.
  assign rd_addr = fetch_addr;
  assign rd_two_addr = {fetch_stripe, two_column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      dec_sel <= 1'b0;
      dec_release <= 1'b0;
      block_start <= 1'b0;
      pass_start <= 1'b0;
      readout_start <= 1'b0;
      pass_kind <= PASS_CLEANUP;
      plane <= 4'd0;
      band <= 2'd0;
      tag <= 16'd0;
      width <= 6'd0;
      height <= 6'd0;
      passes_left <= 6'd0;
      last_stripe <= 3'd0;
      last_rows <= 4'd0;
      fetch_stripe <= 3'd0;
      fetch_column <= 6'd0;
      fetch_end <= 1'b0;
      settle_wait <= 1'b0;
    end else begin
      block_start <= 1'b0;
      pass_start <= 1'b0;
      dec_release <= 1'b0;
      readout_start <= 1'b0;
      case (state)
        S_IDLE: begin
          if (buf_loaded[dec_sel]) begin
            block_start <= 1'b1;
            state <= S_START;
          end
        end
        S_START: begin
          tag <= hdr_tag;
          band <= hdr_band;
          width <= hdr_width;
          height <= hdr_height;
          passes_left <= hdr_passes;
          plane <= hdr_planes - hdr_zero - 4'd1;
          pass_kind <= PASS_CLEANUP;
          last_stripe <= 3'((hdr_height - 6'd1) >> 2);
          case (hdr_height[1:0])
            2'd1: last_rows <= 4'b0001;
            2'd2: last_rows <= 4'b0011;
            2'd3: last_rows <= 4'b0111;
            default: last_rows <= 4'b1111;
          endcase
          settle_wait <= 1'b1;
          state <= (hdr_passes == 6'd0) ? S_FINISH : S_SETTLE;
        end
        S_SETTLE: begin
          // the last write-back of the previous pass lands before the first read
          settle_wait <= 1'b0;
          if (wb_idle && !settle_wait) begin
            pass_start <= 1'b1;
            fetch_stripe <= 3'd0;
            fetch_column <= 6'd0;
            fetch_end <= 1'b0;
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (refetch) begin
            fetch_stripe <= event_stripe;
            fetch_column <= {1'b0, event_column} + (refetch_after ? 6'd2 : 6'd1);
            fetch_end <= 1'b0;
          end else if (push_valid && push_ready && push_two) begin
            if (push_two_last) begin
              fetch_end <= 1'b1;
            end else if (two_pad) begin
              fetch_column <= 6'd0;
              fetch_stripe <= fetch_stripe + 3'd1;
            end else begin
              fetch_column <= {1'b0, two_column} + 6'd1;
            end
          end else if (push_valid && push_ready) begin
            if (fetch_last) begin
              fetch_end <= 1'b1;
            end else if (fetch_pad) begin
              fetch_column <= 6'd0;
              fetch_stripe <= fetch_stripe + 3'd1;
            end else begin
              fetch_column <= {1'b0, next_column} + 6'd1;
            end
          end
          if (pass_done && wb_idle && !pass_start) begin
            passes_left <= passes_left - 6'd1;
            settle_wait <= 1'b1;
            case (pass_kind)
              PASS_CLEANUP: begin
                pass_kind <= PASS_SIGNIFICANCE;
                plane <= plane - 4'd1;
              end
              PASS_SIGNIFICANCE: pass_kind <= PASS_REFINEMENT;
              default: pass_kind <= PASS_CLEANUP;
            endcase
            state <= (passes_left == 6'd1) ? S_FINISH : S_SETTLE;
          end
        end
        S_FINISH: begin
          dec_release <= 1'b1;
          state <= S_HANDOVER;
        end
        default: begin
          if (readout_accept) begin
            readout_start <= 1'b1;
            dec_sel <= ~dec_sel;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // the plane of the last pass stays for the readout, so K is the plane before the pass step
  logic [3:0] last_plane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_plane <= 4'd0;
    end else if (state == S_RUN && pass_done && wb_idle && !pass_start) begin
      last_plane <= plane;
    end
  end

  // column summaries
  logic [3:0] mark_rows;
  logic [3:0] mark_sig;
  logic [3:0] mark_visit;

  assign mark_rows = (mark_addr[7:5] == last_stripe) ? last_rows : 4'hF;
  assign mark_sig = mark_state[ST_SIG +: 4];
  assign mark_visit = mark_state[ST_VISIT +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      visited <= '0;
      any_sig <= '0;
      all_sig <= '0;
      closed <= '0;
    end else if (block_start) begin
      written <= '0;
      visited <= '0;
      any_sig <= '0;
      all_sig <= '0;
      closed <= '0;
    end else begin
      if (pass_start && pass_kind == PASS_SIGNIFICANCE) begin
        visited <= '0;
        closed <= all_sig;
      end
      if (sig_new) begin
        any_sig[{event_stripe, event_column}] <= 1'b1;
      end
      if (mark_valid) begin
        written[mark_addr] <= 1'b1;
        visited[mark_addr] <= 1'b1;
        any_sig[mark_addr] <= mark_sig != 4'd0;
        all_sig[mark_addr] <= (mark_sig | ~mark_rows) == 4'hF;
        closed[mark_addr] <= (mark_sig | mark_visit | ~mark_rows) == 4'hF;
      end
    end
  end

  assign fetch_position_stripe = fetch_stripe;
  assign fetch_position_column = fetch_column;
  assign fetch_done = fetch_end;
  assign block_width = width;
  assign seg_len = hdr_length;
  assign readout_tag = tag;
  assign readout_width = width;
  assign readout_height = height;
  assign readout_plane = last_plane;
  assign readout_written = written;
  assign decoding = (state == S_START) | (state == S_SETTLE) | (state == S_RUN);
  assign fetching = (state == S_RUN) & ~fetch_end & ~pass_start;
  assign busy = state != S_IDLE;

endmodule
