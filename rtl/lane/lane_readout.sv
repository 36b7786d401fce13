module lane_readout
  import t1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  output logic         accept,
  input  logic [15:0]  block_tag,
  input  logic [5:0]   block_width,
  input  logic [5:0]   block_height,
  input  logic [3:0]   block_plane,
  input  logic [255:0] block_written,

  output logic         guard,
  output logic [8:0]   position,

  output logic         req_valid,
  output logic         req_read,
  output logic [7:0]   req_addr,
  input  logic         grant,
  input  logic [15:0]  state_rdata,
  input  logic [47:0]  mag_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [79:0]  out_data,
  output logic [15:0]  out_tag,
  output logic         out_last,
  output logic         busy
);

  localparam int DEPTH = 5;

  logic [255:0] written;
  logic [5:0]   width;
  logic [5:0]   height;
  logic [3:0]   plane;
  logic [2:0]   stripe;
  logic [5:0]   column;
  logic         issuing;
  logic         req_last;
  logic [2:0]   req_stripe;
  logic         sram_valid;
  logic         sram_read;
  logic         sram_last;
  logic [2:0]   sram_stripe;
  logic         pin_valid;
  logic         pin_read;
  logic         pin_last;
  logic [2:0]   pin_stripe;

  logic [2:0]   fifo_count;
  logic [2:0]   in_flight;
  logic         advance;
  logic         issue;
  logic         last_item;
  logic         push;
  logic [79:0]  beat;

  // a read item needs both memories in the same cycle, a zero item none
  assign advance = req_valid & (~req_read | grant);
  assign in_flight = 3'(req_valid) + 3'(sram_valid) + 3'(pin_valid);
  assign issue = issuing & (~req_valid | advance) & (fifo_count + in_flight < 3'(DEPTH));
  assign last_item = (stripe == 3'((height - 6'd1) >> 2)) & (column == width - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      width <= 6'd0;
      height <= 6'd0;
      plane <= 4'd0;
      stripe <= 3'd0;
      column <= 6'd0;
      issuing <= 1'b0;
      position <= 9'd0;
      req_valid <= 1'b0;
      req_read <= 1'b0;
      req_last <= 1'b0;
      req_addr <= 8'd0;
      req_stripe <= 3'd0;
      sram_valid <= 1'b0;
      sram_read <= 1'b0;
      sram_last <= 1'b0;
      sram_stripe <= 3'd0;
      pin_valid <= 1'b0;
      pin_read <= 1'b0;
      pin_last <= 1'b0;
      pin_stripe <= 3'd0;
      req_first <= 1'b0;
      sram_first <= 1'b0;
      pin_first <= 1'b0;
    end else begin
      if (start) begin
        written <= block_written;
        width <= block_width;
        height <= block_height;
        plane <= block_plane;
        stripe <= 3'd0;
        column <= 6'd0;
        issuing <= 1'b1;
        position <= 9'd0;
      end else if (issue) begin
        if (last_item) begin
          issuing <= 1'b0;
        end else if (column == width - 6'd1) begin
          column <= 6'd0;
          stripe <= stripe + 3'd1;
        end else begin
          column <= column + 6'd1;
        end
      end

      if (advance) begin
        position <= {1'b0, req_addr} + 9'd1;
      end

      if (issue) begin
        req_valid <= 1'b1;
        req_read <= written[{stripe, column[4:0]}];
        req_last <= last_item;
        req_first <= (stripe == 3'd0) & (column == 6'd0);
        req_addr <= {stripe, column[4:0]};
        req_stripe <= stripe;
      end else if (advance) begin
        req_valid <= 1'b0;
      end

      sram_valid <= advance;
      sram_read <= req_read;
      sram_last <= req_last;
      sram_first <= req_first;
      sram_stripe <= req_stripe;
      pin_valid <= sram_valid;
      pin_read <= sram_read;
      pin_last <= sram_last;
      pin_first <= sram_first;
      pin_stripe <= sram_stripe;
    end
  end

  // coefficients: 2m' + 2^K, planes below K cleared, zero when not significant
  always_comb begin
    logic [11:0] keep;
    keep = ~((12'd1 << plane) - 12'd1);
    for (int k = 0; k < 4; k++) begin
      logic [13:0] magnitude;
      logic [19:0] value;
      magnitude = {1'b0, mag_rdata[k*12 +: 12] & keep, 1'b0} + (14'd1 << plane);
      value = 20'(magnitude);
      if (state_rdata[ST_SIGN + k]) begin
        value = -value;
      end
      if (!pin_read || !state_rdata[ST_SIG + k] || ({1'b0, pin_stripe, 2'(k)} >= height)) begin
        value = 20'd0;
      end
      beat[k*20 +: 20] = value;
    end
  end

  // Beats queue in a ring behind a port register, so out_ready only steers that register
  // and the ring's read side.
  // Each beat carries a first flag, which loads the block's tag with the beat.
  logic [81:0] ring [DEPTH];
  logic [2:0]  ring_read;
  logic [2:0]  ring_write;
  logic        load_port;
  logic        from_ring;
  logic        to_ring;
  logic        pin_first;
  logic        sram_first;
  logic        req_first;
  logic        tag_waiting;
  logic [15:0] block_tag_q;

  assign push = pin_valid;
  assign load_port = ~out_valid | out_ready;
  assign from_ring = load_port & (fifo_count != 3'd0);
  assign to_ring = push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      ring_read <= 3'd0;
      ring_write <= 3'd0;
      out_valid <= 1'b0;
      out_data <= 80'd0;
      out_last <= 1'b0;
      out_tag <= 16'd0;
      tag_waiting <= 1'b0;
      block_tag_q <= 16'd0;
    end else begin
      fifo_count <= fifo_count + 3'(to_ring) - 3'(from_ring);
      if (to_ring) begin
        ring_write <= (ring_write == 3'(DEPTH - 1)) ? 3'd0 : ring_write + 3'd1;
      end
      if (from_ring) begin
        ring_read <= (ring_read == 3'(DEPTH - 1)) ? 3'd0 : ring_read + 3'd1;
      end
      if (start) begin
        tag_waiting <= 1'b1;
        block_tag_q <= block_tag;
      end
      if (load_port) begin
        out_valid <= fifo_count != 3'd0;
        out_data <= ring[ring_read][79:0];
        out_last <= ring[ring_read][80];
        if (from_ring && ring[ring_read][81]) begin
          out_tag <= block_tag_q;
          tag_waiting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_ring) begin
      ring[ring_write] <= {pin_first, pin_last, beat};
    end
  end

  assign guard = issuing | req_valid;
  assign busy = issuing | (in_flight != 3'd0) | out_valid | (fifo_count != 3'd0);
  assign accept = ~issuing & (in_flight == 3'd0) & ~tag_waiting & ~start;

endmodule
