module top_gather (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][79:0] lane_data,
  input  logic [3:0][15:0] lane_tag,
  input  logic [3:0]       lane_last,

  output logic [79:0]      coef_data,
  output logic [15:0]      coef_tag,
  output logic             coef_last,
  output logic             coef_valid,
  input  logic             coef_ready,

  output logic             empty,
  output logic             active,
  output logic [31:0]      block_gray
);

  logic        locked_q;
  logic [1:0]  owner_q;
  logic [3:0]  owner_mask;
  logic        switch_owner;
  logic [3:0]  candidates;
  logic [1:0]  pick;
  logic        locked_next;
  logic [1:0]  owner_next;

  logic        in_valid;
  logic [79:0] in_data;
  logic [15:0] in_tag;
  logic        in_last;

  logic        skid_valid;
  logic [79:0] skid_data;
  logic [15:0] skid_tag;
  logic        skid_last;
  logic        skid_valid_next;
  logic        out_load;

  logic        block_taken;
  logic [31:0] block_count;
  logic [31:0] block_count_next;

  // beat from the lane that owns the port, one-hot select from the ready flops
  always_comb begin
    in_data = '0;
    in_tag = '0;
    in_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      in_data = in_data | (lane_data[lane] & {80{lane_ready[lane]}});
      in_tag = in_tag | (lane_tag[lane] & {16{lane_ready[lane]}});
      in_last = in_last | (lane_last[lane] & lane_ready[lane]);
    end
  end

  assign in_valid = |(lane_valid & lane_ready);

  // block arbitration, round robin from the lane after the one served last
  always_comb begin
    owner_mask = 4'd0;
    owner_mask[owner_q] = 1'b1;
  end

  assign switch_owner = ~locked_q | (in_valid & in_last);
  assign candidates = lane_valid & ~(locked_q ? owner_mask : 4'd0);

  always_comb begin
    pick = owner_q;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(owner_q + 2'(step))]) begin
        pick = 2'(owner_q + 2'(step));
      end
    end
  end

  assign locked_next = switch_owner ? (|candidates) : locked_q;
  assign owner_next = (switch_owner & (|candidates)) ? pick : owner_q;

  // output slice
  assign out_load = ~coef_valid | coef_ready;
  assign skid_valid_next = skid_valid ? ~out_load : (in_valid & ~out_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      owner_q <= 2'd3;
      lane_ready <= 4'd0;
      skid_valid <= 1'b0;
      coef_valid <= 1'b0;
      coef_data <= 80'd0;
      coef_tag <= 16'd0;
      coef_last <= 1'b0;
    end else begin
      locked_q <= locked_next;
      owner_q <= owner_next;
      lane_ready <= 4'd0;
      if (locked_next & ~skid_valid_next) begin
        lane_ready[owner_next] <= 1'b1;
      end

      skid_valid <= skid_valid_next;
      if (out_load) begin
        coef_valid <= skid_valid | in_valid;
        if (skid_valid) begin
          coef_data <= skid_data;
          coef_tag <= skid_tag;
          coef_last <= skid_last;
        end else if (in_valid) begin
          coef_data <= in_data;
          coef_tag <= in_tag;
          coef_last <= in_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid & in_valid & ~out_load) begin
      skid_data <= in_data;
      skid_tag <= in_tag;
      skid_last <= in_last;
    end
  end

  // block count, Gray coded for the register crossing
  assign block_count_next = block_count + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_taken <= 1'b0;
      block_count <= 32'd0;
      block_gray <= 32'd0;
    end else begin
      block_taken <= coef_valid & coef_ready & coef_last;
      if (block_taken) begin
        block_count <= block_count_next;
        block_gray <= block_count_next ^ (block_count_next >> 1);
      end
    end
  end

  assign empty = ~locked_q & ~skid_valid & ~coef_valid;
  assign active = locked_q | skid_valid | coef_valid | block_taken | (|lane_valid);

endmodule
