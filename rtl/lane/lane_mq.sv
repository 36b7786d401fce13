module lane_mq
  import t1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [CODE_BUF_W-1:0] code_bits,
  input  logic [CODE_BUF_W-1:0] code_marks,
  input  logic [5:0]            code_count,
  output logic [3:0]            used_a,
  output logic [3:0]            used_b,
  output logic                  take_a,
  output logic                  take_b,
  output logic                  take_one,
  output logic                  take_two,
  output logic                  ready,
  input  logic                  req0,
  input  logic [18:0]           ctx0,
  input  logic                  spec0,
  input  logic                  spec_any,
  input  logic                  req1,
  input  logic [18:0]           ctx1,
  output logic                  bit0,
  output logic                  bit1,
  output logic                  took1
);

  localparam int CONTEXTS = 19;

  logic [15:0] a_reg;
  logic [15:0] chigh;
  logic        init_done;
  logic [5:0]  index [CONTEXTS];
  logic        mps [CONTEXTS];
  logic [14:0] last_marks;
  logic [3:0]  last_shift;

  // context states of both decisions
  logic [5:0] index0;
  logic [5:0] index1;
  logic       mps0;
  logic       mps1;

  always_comb begin
    index0 = 6'd0;
    index1 = 6'd0;
    mps0 = 1'b0;
    mps1 = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      index0 = index0 | ({6{ctx0[k]}} & index[k]);
      mps0 = mps0 | (ctx0[k] & mps[k]);
      index1 = index1 | ({6{ctx1[k]}} & index[k]);
      mps1 = mps1 | (ctx1[k] & mps[k]);
    end
  end

  logic [15:0] qe0;
  logic [15:0] qe1;
  logic [15:0] norm0;
  logic [15:0] norm1;
  logic [3:0]  qshift0;
  logic [3:0]  qshift1;
  logic [5:0]  nmps0;
  logic [5:0]  nmps1;
  logic [5:0]  nlps0;
  logic [5:0]  nlps1;
  logic        switch0;
  logic        switch1;

  lane_mq_step u_first (
    .index(index0),
    .qe(qe0),
    .qe_norm(norm0),
    .qe_shift(qshift0),
    .next_mps(nmps0),
    .next_lps(nlps0),
    .switch_mps(switch0)
  );

  lane_mq_step u_second (
    .index(index1),
    .qe(qe1),
    .qe_norm(norm1),
    .qe_shift(qshift1),
    .next_mps(nmps1),
    .next_lps(nlps1),
    .switch_mps(switch1)
  );

  // Both decisions are compared against sums of A, C and the two Qe at once. The second
  // is only taken after a first MPS without renormalization, where A - Qe0 and C - Qe0
  // do not wrap.
  logic [17:0] a_minus0;
  logic [17:0] a_minus00;
  logic [17:0] a_minus01;
  logic [17:0] a_minus011;
  logic [17:0] c_minus0;
  logic [17:0] c_minus01;
  logic        lps0;
  logic        below0;
  logic        fast0;
  logic        lps1;
  logic        below1;
  logic        fast1;

  assign a_minus0 = {2'b0, a_reg} - {2'b0, qe0};
  assign a_minus00 = {2'b0, a_reg} - {1'b0, qe0, 1'b0};
  assign a_minus01 = {2'b0, a_reg} - {2'b0, qe0} - {2'b0, qe1};
  assign a_minus011 = {2'b0, a_reg} - {2'b0, qe0} - {1'b0, qe1, 1'b0};
  assign c_minus0 = {2'b0, chigh} - {2'b0, qe0};
  assign c_minus01 = {2'b0, chigh} - {2'b0, qe0} - {2'b0, qe1};

  assign lps0 = c_minus0[17];
  assign below0 = a_minus00[17];
  assign fast0 = ~lps0 & a_minus0[15];
  assign lps1 = c_minus01[17];
  assign below1 = a_minus011[17];
  assign fast1 = ~lps1 & a_minus01[15];

  // decisions, ITU-T T.800 C.3.2
  logic       decided0;
  logic       decided1;
  logic       to_lps0;
  logic       to_lps1;

  assign decided0 = mps0 ^ (lps0 ? ~below0 : (~a_minus0[15] & below0));
  assign decided1 = mps1 ^ (lps1 ? ~below1 : (~a_minus01[15] & below1));
  assign to_lps0 = lps0 ? ~below0 : below0;
  assign to_lps1 = lps1 ? ~below1 : below1;

  assign bit0 = decided0;
  assign bit1 = decided1;
  assign took1 = req1 & fast0 & (spec_any | (mps0 == spec0));

  // renormalized interval and code register of every outcome
  logic [14:0] code_next;
  logic [30:0] c_lps0;
  logic [30:0] c_lps1;
  logic [30:0] c_up0;
  logic [30:0] c_up1;
  logic        up_one0;
  logic        up_one1;
  logic [15:0] a_next;
  logic [15:0] c_next;
  logic [3:0]  shift;
  logic        go;
  logic        init_go;
  logic        carry_now;
  logic [15:0] carry;

  assign code_next = code_bits[CODE_BUF_W-1 -: 15];
  assign c_lps0 = {chigh, code_next} << qshift0;
  assign c_lps1 = {c_minus0[15:0], code_next} << qshift1;
  assign up_one0 = a_minus0[14];
  assign up_one1 = a_minus01[14];
  assign c_up0 = up_one0 ? {c_minus0[15:0], code_next} << 1 : {c_minus0[15:0], code_next} << 2;
  assign c_up1 = up_one1 ? {c_minus01[15:0], code_next} << 1 : {c_minus01[15:0], code_next} << 2;

  always_comb begin
    if (took1) begin
      if (lps1) begin
        a_next = norm1;
        c_next = c_lps1[30:15];
        shift = qshift1;
      end else if (fast1) begin
        a_next = a_minus01[15:0];
        c_next = c_minus01[15:0];
        shift = 4'd0;
      end else begin
        a_next = up_one1 ? a_minus01[15:0] << 1 : a_minus01[15:0] << 2;
        c_next = c_up1[30:15];
        shift = up_one1 ? 4'd1 : 4'd2;
      end
    end else begin
      if (lps0) begin
        a_next = norm0;
        c_next = c_lps0[30:15];
        shift = qshift0;
      end else if (fast0) begin
        a_next = a_minus0[15:0];
        c_next = c_minus0[15:0];
        shift = 4'd0;
      end else begin
        a_next = up_one0 ? a_minus0[15:0] << 1 : a_minus0[15:0] << 2;
        c_next = c_up0[30:15];
        shift = up_one0 ? 4'd1 : 4'd2;
      end
    end
  end

  // code bits taken by the byte fetch
  assign ready = init_done & (code_count >= 6'd15) & ~carry_now & ~carry_pending;
  assign go = ready & req0;
  assign init_go = ~init_done & (code_count >= 6'd15);
  assign used_a = init_done ? qshift0 : 4'd15;
  assign used_b = qshift1;
  assign take_a = init_go | (go & ~took1 & lps0);
  assign take_b = go & took1 & lps1;
  assign take_one = go & (took1 ? (~lps1 & ~fast1 & up_one1) : (~lps0 & ~fast0 & up_one0));
  assign take_two = go & (took1 ? (~lps1 & ~fast1 & ~up_one1) : (~lps0 & ~fast0 & ~up_one0));

  // The bit after a 0xFF carries into the code register once the 0xFF is all in. The carry
  // is found in the cycle after the shift and added in the one after that, and both cycles
  // hold the next decision back.
  logic        carry_pending;
  logic [15:0] carry_add;
  logic [14:0] entered;

  always_comb begin
    carry = 16'd0;
    for (int j = 0; j < 15; j++) begin
      entered[14-j] = j < int'(last_shift);
      if (last_marks[14-j] && j < int'(last_shift)) begin
        carry = carry | (16'd1 << (int'(last_shift) - j));
      end
    end
  end

  assign carry_now = (last_marks & entered) != 15'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= 16'h8000;
      chigh <= 16'd0;
      init_done <= 1'b0;
      last_marks <= 15'd0;
      last_shift <= 4'd0;
      carry_pending <= 1'b0;
      carry_add <= 16'd0;
    end else if (start) begin
      a_reg <= 16'h8000;
      chigh <= 16'd0;
      init_done <= 1'b0;
      last_marks <= 15'd0;
      last_shift <= 4'd0;
      carry_pending <= 1'b0;
      carry_add <= 16'd0;
    end else begin
      last_marks <= code_marks[CODE_BUF_W-1 -: 15];
      last_shift <= 4'd0;
      carry_pending <= carry_now;
      carry_add <= carry;
      if (carry_pending) begin
        chigh <= chigh + carry_add;
      end else if (init_go) begin
        chigh <= {1'b0, code_next};
        init_done <= 1'b1;
        last_shift <= 4'd15;
      end else if (go) begin
        a_reg <= a_next;
        chigh <= c_next;
        last_shift <= shift;
      end
    end
  end

  // context states, ITU-T T.800 Table D.7 at block start
  logic [5:0] index_next0;
  logic [5:0] index_next1;
  logic       mps_next0;
  logic       mps_next1;

  assign index_next0 = fast0 ? index0 : (to_lps0 ? nlps0 : nmps0);
  assign mps_next0 = mps0 ^ (~fast0 & to_lps0 & switch0);
  assign index_next1 = fast1 ? index1 : (to_lps1 ? nlps1 : nmps1);
  assign mps_next1 = mps1 ^ (~fast1 & to_lps1 & switch1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        index[k] <= 6'd0;
        mps[k] <= 1'b0;
      end
    end else if (start) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        index[k] <= 6'd0;
        mps[k] <= 1'b0;
      end
      index[0] <= 6'd4;
      index[17] <= 6'd3;
      index[18] <= 6'd46;
    end else if (go) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (took1 && ctx1[k]) begin
          index[k] <= index_next1;
          mps[k] <= mps_next1;
        end else if (!took1 && ctx0[k]) begin
          index[k] <= index_next0;
          mps[k] <= mps_next0;
        end
      end
    end
  end

endmodule
