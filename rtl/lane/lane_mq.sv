module lane_mq
  import t1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [CODE_BUF_W-1:0] code_bits,
  input  logic [CODE_BUF_W-1:0] code_marks,
  input  logic [5:0]            code_count,
  output logic [4:0]            code_used,
  output logic                  ready,
  input  logic                  req0,
  input  logic [4:0]            ctx0,
  input  logic                  spec0,
  input  logic                  spec_any,
  input  logic                  req1,
  input  logic [4:0]            ctx1,
  output logic                  bit0,
  output logic                  bit1,
  output logic                  took1
);

  logic [15:0] a_reg;
  logic [15:0] chigh;
  logic        init_done;
  logic [5:0]  index [19];
  logic        mps [19];

  logic        first_decided;
  logic        first_fast;
  logic [15:0] first_a;
  logic [15:0] first_c;
  logic [5:0]  first_index;
  logic        first_mps;
  logic [15:0] second_a;
  logic [15:0] second_c;
  logic [5:0]  second_index;
  logic        second_mps;

  logic        go;
  logic        init_go;
  logic [15:0] a_pick;
  logic [15:0] c_pick;
  logic [3:0]  shift;
  logic [30:0] shifted;
  logic [15:0] carry;
  logic [15:0] chigh_next;

  assign ready = init_done & (code_count >= 6'd15);
  assign go = ready & req0;
  assign init_go = ~init_done & (code_count >= 6'd15);

  // first decision from the registers
  lane_mq_step u_first (
    .a(a_reg),
    .chigh(chigh),
    .index(index[ctx0]),
    .mps(mps[ctx0]),
    .decided(first_decided),
    .fast(first_fast),
    .a_exchanged(first_a),
    .c_exchanged(first_c),
    .new_index(first_index),
    .new_mps(first_mps)
  );

  // second decision, valid when the first is an MPS without renormalization
  lane_mq_step u_second (
    .a(first_a),
    .chigh(first_c),
    .index(index[ctx1]),
    .mps(mps[ctx1]),
    .decided(bit1),
    .fast(),
    .a_exchanged(second_a),
    .c_exchanged(second_c),
    .new_index(second_index),
    .new_mps(second_mps)
  );

  assign bit0 = first_decided;
  assign took1 = req1 & first_fast & (spec_any | (mps[ctx0] == spec0));

  always_comb begin
    if (!init_done) begin
      a_pick = 16'h8000;
      c_pick = 16'h0000;
    end else if (took1) begin
      a_pick = second_a;
      c_pick = second_c;
    end else begin
      a_pick = first_a;
      c_pick = first_c;
    end
  end

  // renormalization count
  always_comb begin
    shift = 4'd15;
    if (init_done) begin
      for (int i = 0; i < 16; i++) begin
        if (a_pick[i]) begin
          shift = 4'(15 - i);
        end
      end
    end
  end

  // the bit after a 0xFF carries into the code register once the 0xFF is all in
  always_comb begin
    carry = 16'd0;
    for (int j = 0; j < 15; j++) begin
      if (code_marks[CODE_BUF_W-1-j] && j < int'(shift)) begin
        carry = carry | (16'd1 << (int'(shift) - j));
      end
    end
  end

  assign shifted = {c_pick, code_bits[CODE_BUF_W-1 -: 15]} << shift;
  assign chigh_next = shifted[30:15] + carry;
  assign code_used = (go | init_go) ? {1'b0, shift} : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= 16'h8000;
      chigh <= 16'd0;
      init_done <= 1'b0;
    end else if (start) begin
      a_reg <= 16'h8000;
      chigh <= 16'd0;
      init_done <= 1'b0;
    end else if (init_go) begin
      chigh <= chigh_next;
      init_done <= 1'b1;
    end else if (go) begin
      a_reg <= a_pick << shift;
      chigh <= chigh_next;
    end
  end

  // context states, ITU-T T.800 Table D.7 at block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 19; k++) begin
        index[k] <= 6'd0;
        mps[k] <= 1'b0;
      end
    end else if (start) begin
      for (int k = 0; k < 19; k++) begin
        index[k] <= 6'd0;
        mps[k] <= 1'b0;
      end
      index[0] <= 6'd4;
      index[17] <= 6'd3;
      index[18] <= 6'd46;
    end else if (go) begin
      if (took1) begin
        index[ctx1] <= second_index;
        mps[ctx1] <= second_mps;
      end else begin
        index[ctx0] <= first_index;
        mps[ctx0] <= first_mps;
      end
    end
  end

endmodule
