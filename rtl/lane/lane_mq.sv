module lane_mq
  import t1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [CODE_BUF_W-1:0] code_bits,
  input  logic [CODE_BUF_W-1:0] code_marks,
  input  logic [5:0]            code_count,
  output logic [15:0]           take_hot,
  output logic                  ready,
  input  logic                  req0,
  input  logic [18:0]           ctx0,
  input  logic                  req_zero,
  input  logic [18:0]           ctx_zero,
  input  logic                  req_one,
  input  logic [18:0]           ctx_one,
  output logic                  bit0,
  output logic                  bit1,
  output logic                  took1
);

  localparam int CONTEXTS = 19;

  // The second decision is resolved for every way the first can end: an MPS without
  // renormalization (F), an MPS with a shift of one or two (M1, M2), or an LPS (L), each
  // with the context that follows a first decision of 0 and of 1. The first decision's
  // outcome only picks among them.
  localparam int F0 = 0;
  localparam int F1 = 1;
  localparam int M10 = 2;
  localparam int M11 = 3;
  localparam int M20 = 4;
  localparam int M21 = 5;
  localparam int L0 = 6;
  localparam int L1 = 7;
  localparam int WAYS = 8;

  logic [15:0] a_reg;
  logic [15:0] chigh;
  logic        init_done;
  logic [5:0]  index [CONTEXTS];
  logic        mps [CONTEXTS];
  logic [15:0] qe_state [CONTEXTS];
  logic [3:0]  qshift_state [CONTEXTS];
  logic [14:0] last_marks;
  logic [3:0]  last_shift;

  // context states of the first decision and of both candidates for the second
  logic [5:0] index0;
  logic       mps0;
  logic [5:0] index_cand [2];
  logic       mps_cand [2];
  logic       same [2];
  logic       req_cand [2];

  // Qe and its renormalization shift are kept decoded beside each context's state, so that
  // the compares start from the context selects and not from the probability table. The
  // decoded copy of a context written in the last cycle is looked up from its new index
  // early in this cycle and stored at its end.
  logic [18:0] fresh [2];
  logic [5:0]  fresh_index [2];
  logic [15:0] fresh_qe [2];
  logic [3:0]  fresh_qshift [2];
  logic [15:0] qe_now [CONTEXTS];
  logic [3:0]  qshift_now [CONTEXTS];

  for (genvar f = 0; f < 2; f++) begin : g_fresh
    lane_mq_step u_fresh (
      .index(fresh_index[f]),
      .qe(fresh_qe[f]),
      .qe_norm(),
      .qe_shift(fresh_qshift[f]),
      .next_mps(),
      .next_lps(),
      .switch_mps()
    );
  end

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      qe_now[k] = qe_state[k];
      qshift_now[k] = qshift_state[k];
      for (int f = 0; f < 2; f++) begin
        if (fresh[f][k]) begin
          qe_now[k] = fresh_qe[f];
          qshift_now[k] = fresh_qshift[f];
        end
      end
    end
  end

  logic [15:0] qe0;
  logic [15:0] norm0;
  logic [3:0]  qshift0;
  logic [15:0] qe_cand [2];
  logic [15:0] norm_cand [2];
  logic [3:0]  qshift_cand [2];

  always_comb begin
    index0 = 6'd0;
    mps0 = 1'b0;
    qe0 = 16'd0;
    qshift0 = 4'd0;
    for (int v = 0; v < 2; v++) begin
      index_cand[v] = 6'd0;
      mps_cand[v] = 1'b0;
      qe_cand[v] = 16'd0;
      qshift_cand[v] = 4'd0;
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      index0 = index0 | ({6{ctx0[k]}} & index[k]);
      mps0 = mps0 | (ctx0[k] & mps[k]);
      qe0 = qe0 | ({16{ctx0[k]}} & qe_now[k]);
      qshift0 = qshift0 | ({4{ctx0[k]}} & qshift_now[k]);
      index_cand[0] = index_cand[0] | ({6{ctx_zero[k]}} & index[k]);
      mps_cand[0] = mps_cand[0] | (ctx_zero[k] & mps[k]);
      qe_cand[0] = qe_cand[0] | ({16{ctx_zero[k]}} & qe_now[k]);
      qshift_cand[0] = qshift_cand[0] | ({4{ctx_zero[k]}} & qshift_now[k]);
      index_cand[1] = index_cand[1] | ({6{ctx_one[k]}} & index[k]);
      mps_cand[1] = mps_cand[1] | (ctx_one[k] & mps[k]);
      qe_cand[1] = qe_cand[1] | ({16{ctx_one[k]}} & qe_now[k]);
      qshift_cand[1] = qshift_cand[1] | ({4{ctx_one[k]}} & qshift_now[k]);
    end
    norm0 = qe0 << qshift0;
    norm_cand[0] = qe_cand[0] << qshift_cand[0];
    norm_cand[1] = qe_cand[1] << qshift_cand[1];
    same[0] = (ctx0 & ctx_zero) != '0;
    same[1] = (ctx0 & ctx_one) != '0;
    req_cand[0] = req_zero;
    req_cand[1] = req_one;
  end

  logic [5:0]  nmps0;
  logic [5:0]  nlps0;
  logic        switch0;
  logic [5:0]  nmps_cand [2];
  logic [5:0]  nlps_cand [2];
  logic        switch_cand [2];

  lane_mq_step u_first_state (
    .index(index0),
    .qe(),
    .qe_norm(),
    .qe_shift(),
    .next_mps(nmps0),
    .next_lps(nlps0),
    .switch_mps(switch0)
  );

  lane_mq_step u_zero_state (
    .index(index_cand[0]),
    .qe(),
    .qe_norm(),
    .qe_shift(),
    .next_mps(nmps_cand[0]),
    .next_lps(nlps_cand[0]),
    .switch_mps(switch_cand[0])
  );

  lane_mq_step u_one_state (
    .index(index_cand[1]),
    .qe(),
    .qe_norm(),
    .qe_shift(),
    .next_mps(nmps_cand[1]),
    .next_lps(nlps_cand[1]),
    .switch_mps(switch_cand[1])
  );

  // The refinement contexts often follow themselves after a renormalizing first decision.
  // Their state after either update of the first decision, and after either update of the
  // second one on top of it, is looked up from their state registers early in the cycle.
  localparam int REFINE_LOW = 15;
  localparam int REFINE_HIGH = 16;

  logic [5:0]  moved_index [2][2];
  logic [15:0] moved_qe [2][2];
  logic [15:0] moved_norm [2][2];
  logic [3:0]  moved_qshift [2][2];
  logic        moved_switch [2][2];
  logic [5:0]  moved_up [2][2];
  logic [5:0]  moved_down [2][2];
  logic        switch_refine [2];

  // per refinement context g, moved_*[g][1] after an MPS update and [g][0] after an LPS update
  for (genvar g = 0; g < 2; g++) begin : g_refine
    lane_mq_step u_state (
      .index(index[REFINE_LOW + g]),
      .qe(),
      .qe_norm(),
      .qe_shift(),
      .next_mps(moved_index[g][1]),
      .next_lps(moved_index[g][0]),
      .switch_mps(switch_refine[g])
    );

    for (genvar u = 0; u < 2; u++) begin : g_update
      lane_mq_step u_moved (
        .index(moved_index[g][u]),
        .qe(moved_qe[g][u]),
        .qe_norm(moved_norm[g][u]),
        .qe_shift(moved_qshift[g][u]),
        .next_mps(moved_up[g][u]),
        .next_lps(moved_down[g][u]),
        .switch_mps(moved_switch[g][u])
      );
    end
  end

  // State of the second decision after a renormalizing first one. Candidate v sees the
  // first decision's update when it is the same refinement context, an MPS update where
  // v is the first context's MPS.
  logic [15:0] qe_moved [2];
  logic [15:0] norm_moved [2];
  logic [3:0]  qshift_moved [2];
  logic        mps_moved [2];
  logic        refine_same [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic [18:0] hit;
      logic        up;
      hit = (v == 0) ? ctx_zero : ctx_one;
      qe_moved[v] = '0;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (k == REFINE_LOW || k == REFINE_HIGH) begin
          qe_moved[v] = qe_moved[v] | ({16{hit[k]}} &
                        (ctx0[k] ? moved_qe[k - REFINE_LOW][1'(v) == mps[k]] : qe_now[k]));
        end else begin
          qe_moved[v] = qe_moved[v] | ({16{hit[k]}} & qe_now[k]);
        end
      end
      refine_same[v] = same[v] & (ctx0[REFINE_LOW] | ctx0[REFINE_HIGH]);
      up = 1'(v) == mps0;
      norm_moved[v] = norm_cand[v];
      qshift_moved[v] = qshift_cand[v];
      if (refine_same[v]) begin
        norm_moved[v] = ctx0[REFINE_LOW] ? moved_norm[0][up] : moved_norm[1][up];
        qshift_moved[v] = ctx0[REFINE_LOW] ? moved_qshift[0][up] : moved_qshift[1][up];
      end
      mps_moved[v] = refine_same[v] ? (mps0 ^ (~up & switch0)) : mps_cand[v];
    end
  end

  // first decision, ITU-T T.800 C.3.2
  logic [14:0] code_next;
  logic [17:0] a_minus0;
  logic [17:0] a_twice0;
  logic [17:0] c_minus0;
  logic        lps0;
  logic        below0;
  logic        fast0;
  logic        to_lps0;
  logic [30:0] c_wide0;
  logic [30:0] c_lps_wide0;
  logic [15:0] a_mps0;
  logic [15:0] c_mps0;
  logic [3:0]  shift_mps0;
  logic [15:0] c_lps0;

  assign code_next = code_bits[CODE_BUF_W-1 -: 15];
  assign a_minus0 = {2'b0, a_reg} - {2'b0, qe0};
  assign a_twice0 = {2'b0, a_reg} - {1'b0, qe0, 1'b0};
  assign c_minus0 = {2'b0, chigh} - {2'b0, qe0};
  assign lps0 = c_minus0[17];
  assign below0 = a_twice0[17];
  assign fast0 = ~lps0 & a_minus0[15];
  assign to_lps0 = lps0 ^ below0;
  assign bit0 = mps0 ^ (lps0 ? ~below0 : (~a_minus0[15] & below0));

  assign c_wide0 = {c_minus0[15:0], code_next};
  assign c_lps_wide0 = {chigh, code_next} << qshift0;
  assign c_lps0 = c_lps_wide0[30:15];

  always_comb begin
    if (a_minus0[15]) begin
      a_mps0 = a_minus0[15:0];
      c_mps0 = c_minus0[15:0];
      shift_mps0 = 4'd0;
    end else if (a_minus0[14]) begin
      a_mps0 = a_minus0[15:0] << 1;
      c_mps0 = c_wide0[29:14];
      shift_mps0 = 4'd1;
    end else begin
      a_mps0 = a_minus0[15:0] << 2;
      c_mps0 = c_wide0[28:13];
      shift_mps0 = 4'd2;
    end
  end

  // ways of the first decision, picked late
  logic [WAYS-1:0] way;
  logic            mps_value;

  assign mps_value = mps0 ^ below0;

  always_comb begin
    way = '0;
    way[F0] = fast0 & ~mps0;
    way[F1] = fast0 & mps0;
    way[M10] = ~lps0 & ~a_minus0[15] & a_minus0[14] & ~mps_value;
    way[M11] = ~lps0 & ~a_minus0[15] & a_minus0[14] & mps_value;
    way[M20] = ~lps0 & ~a_minus0[15] & ~a_minus0[14] & ~mps_value;
    way[M21] = ~lps0 & ~a_minus0[15] & ~a_minus0[14] & mps_value;
    way[L0] = lps0 & mps_value;
    way[L1] = lps0 & ~mps_value;
  end

  // Second decision of every way. The differences against the second Qe are taken from
  // A, C and the first Qe in one sum each, never from the first difference.
  logic [19:0] a_first [WAYS];
  logic [19:0] c_first [WAYS];
  logic [19:0] q_first [WAYS];
  logic [15:0] c_base [WAYS];
  logic [14:0] code_base [WAYS];
  logic [3:0]  shift_base [WAYS];
  logic [15:0] a_alone [WAYS];
  logic [15:0] c_alone [WAYS];
  logic        nonfast_base [WAYS];
  logic        marks_clear [WAYS];
  logic [14:0] first_marks;

  assign first_marks = code_marks[CODE_BUF_W-1 -: 15];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (w == F0 || w == F1) begin
        a_first[w] = {4'd0, a_reg};
        c_first[w] = {4'd0, chigh};
        q_first[w] = {4'd0, qe0};
        c_base[w] = c_minus0[15:0];
        code_base[w] = code_next;
        shift_base[w] = 4'd0;
        a_alone[w] = a_minus0[15:0];
        c_alone[w] = c_minus0[15:0];
        nonfast_base[w] = 1'b0;
        marks_clear[w] = 1'b1;
      end else if (w == M10 || w == M11) begin
        a_first[w] = {3'd0, a_reg, 1'b0};
        c_first[w] = {3'd0, chigh, code_next[14]};
        q_first[w] = {3'd0, qe0, 1'b0};
        c_base[w] = c_wide0[29:14];
        code_base[w] = code_next << 1;
        shift_base[w] = 4'd1;
        a_alone[w] = a_minus0[15:0] << 1;
        c_alone[w] = c_wide0[29:14];
        nonfast_base[w] = 1'b1;
        marks_clear[w] = ~first_marks[14];
      end else if (w == M20 || w == M21) begin
        a_first[w] = {2'd0, a_reg, 2'b0};
        c_first[w] = {2'd0, chigh, code_next[14:13]};
        q_first[w] = {2'd0, qe0, 2'b0};
        c_base[w] = c_wide0[28:13];
        code_base[w] = code_next << 2;
        shift_base[w] = 4'd2;
        a_alone[w] = a_minus0[15:0] << 2;
        c_alone[w] = c_wide0[28:13];
        nonfast_base[w] = 1'b1;
        marks_clear[w] = first_marks[14:13] == 2'd0;
      end else begin
        a_first[w] = {4'd0, norm0};
        c_first[w] = {4'd0, c_lps0};
        q_first[w] = 20'd0;
        c_base[w] = c_lps0;
        code_base[w] = code_next << qshift0;
        shift_base[w] = qshift0;
        a_alone[w] = norm0;
        c_alone[w] = c_lps0;
        nonfast_base[w] = 1'b1;
        marks_clear[w] = (first_marks & ~(15'h7FFF >> qshift0)) == 15'd0;
      end
    end
  end

  logic [19:0]     a_diff [WAYS];
  logic [19:0]     a_twice [WAYS];
  logic [19:0]     c_diff [WAYS];
  logic [WAYS-1:0] pair_ok;
  logic [WAYS-1:0] moved;
  logic [WAYS-1:0] lps2;
  logic [WAYS-1:0] fast2;
  logic [WAYS-1:0] to_lps2;
  logic [WAYS-1:0] decided2;
  logic [15:0]     a_way [WAYS];
  logic [15:0]     c_way [WAYS];
  logic [15:0]     hot_way [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      int          v;
      logic [3:0]  longest;
      logic [15:0] hot_pair;
      logic [30:0] c_lps_wide;
      logic [30:0] c_mps_wide;
      logic [15:0] a_pair;
      logic [15:0] c_pair;
      logic [15:0] qe2;
      logic [15:0] norm2;
      logic [3:0]  qshift2;
      v = w % 2;
      moved[w] = nonfast_base[w] & refine_same[v];
      qe2 = nonfast_base[w] ? qe_moved[v] : qe_cand[v];
      norm2 = nonfast_base[w] ? norm_moved[v] : norm_cand[v];
      qshift2 = nonfast_base[w] ? qshift_moved[v] : qshift_cand[v];
      a_diff[w] = a_first[w] - q_first[w] - {4'd0, qe2};
      a_twice[w] = a_first[w] - q_first[w] - {3'd0, qe2, 1'b0};
      c_diff[w] = c_first[w] - q_first[w] - {4'd0, qe2};
      lps2[w] = c_diff[w][19];
      fast2[w] = ~lps2[w] & a_diff[w][15];
      to_lps2[w] = lps2[w] ^ a_twice[w][19];
      decided2[w] = (nonfast_base[w] ? mps_moved[v] : mps_cand[v]) ^
                    (lps2[w] ? ~a_twice[w][19] : (~a_diff[w][15] & a_twice[w][19]));

      // a pair takes at most the fifteen code bits in view, and no bit after a 0xFF may
      // enter C ahead of the second decision, because its carry is added a cycle later
      longest = (qshift2 > 4'd2) ? qshift2 : 4'd2;
      pair_ok[w] = req_cand[v] & marks_clear[w] & ({1'b0, shift_base[w]} + {1'b0, longest} <= 5'd15) &
                   ~(nonfast_base[w] & same[v] & ~ctx0[CTX_UNIFORM] & ~refine_same[v]);

      c_lps_wide = {c_base[w], code_base[w]} << qshift2;
      c_mps_wide = {c_diff[w][15:0], code_base[w]};
      if (lps2[w]) begin
        a_pair = norm2;
        c_pair = c_lps_wide[30:15];
        hot_pair = 16'd1 << (shift_base[w] + qshift2);
      end else if (a_diff[w][15]) begin
        a_pair = a_diff[w][15:0];
        c_pair = c_diff[w][15:0];
        hot_pair = 16'd1 << shift_base[w];
      end else if (a_diff[w][14]) begin
        a_pair = a_diff[w][15:0] << 1;
        c_pair = c_mps_wide[29:14];
        hot_pair = 16'd1 << (shift_base[w] + 4'd1);
      end else begin
        a_pair = a_diff[w][15:0] << 2;
        c_pair = c_mps_wide[28:13];
        hot_pair = 16'd1 << (shift_base[w] + 4'd2);
      end
      a_way[w] = pair_ok[w] ? a_pair : a_alone[w];
      c_way[w] = pair_ok[w] ? c_pair : c_alone[w];
      hot_way[w] = pair_ok[w] ? hot_pair : (16'd1 << shift_base[w]);
    end
  end

  // outcome
  logic        go;
  logic        init_go;
  logic        carry_now;
  logic        carry_pending;
  logic [15:0] carry;
  logic [15:0] carry_add;
  logic [14:0] entered;
  logic [15:0] a_next;
  logic [15:0] c_next;
  logic [15:0] hot_next;
  logic [3:0]  shift;

  assign ready = init_done & (code_count >= 6'd15) & ~carry_now & ~carry_pending;
  assign go = ready & req0;
  assign init_go = ~init_done & (code_count >= 6'd15);

  always_comb begin
    a_next = '0;
    c_next = '0;
    hot_next = '0;
    took1 = 1'b0;
    bit1 = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      a_next = a_next | ({16{way[w]}} & a_way[w]);
      c_next = c_next | ({16{way[w]}} & c_way[w]);
      hot_next = hot_next | ({16{way[w]}} & hot_way[w]);
      took1 = took1 | (way[w] & pair_ok[w]);
      bit1 = bit1 | (way[w] & decided2[w]);
    end
    took1 = took1 & go;
  end

  // code bits taken by the byte fetch
  always_comb begin
    take_hot = 16'd1;
    if (init_go) begin
      take_hot = 16'h8000;
    end else if (go) begin
      take_hot = hot_next;
    end
  end

  always_comb begin
    shift = 4'd0;
    for (int k = 0; k < 16; k++) begin
      shift = shift | ({4{hot_next[k]}} & 4'(k));
    end
  end

  // The bit after a 0xFF carries into the code register once the 0xFF is all in. The carry
  // is found in the cycle after the shift and added in the one after that, and both cycles
  // hold the next decision back.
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
      last_marks <= first_marks;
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
  logic [18:0] ctx_second;
  logic        fast_second;
  logic        to_lps_second;
  logic [5:0]  index_next0;
  logic        mps_next0;
  logic [5:0]  index_next1;
  logic        mps_next1;

  always_comb begin
    fast_second = 1'b0;
    to_lps_second = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      fast_second = fast_second | (way[w] & fast2[w]);
      to_lps_second = to_lps_second | (way[w] & to_lps2[w]);
    end
  end

  assign ctx_second = bit0 ? ctx_one : ctx_zero;
  assign index_next0 = fast0 ? index0 : (to_lps0 ? nlps0 : nmps0);
  assign mps_next0 = mps0 ^ (~fast0 & to_lps0 & switch0);
  assign index_next1 = fast_second ? index_cand[bit0] : (to_lps_second ? nlps_cand[bit0] : nmps_cand[bit0]);
  assign mps_next1 = mps_cand[bit0] ^ (~fast_second & to_lps_second & switch_cand[bit0]);

  // a refinement context decided twice after a renormalizing first decision
  logic [5:0]  twice_index [2];
  logic        twice_mps [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic up;
      logic mps_moved_first;
      up = bit0 == mps[REFINE_LOW + g];
      mps_moved_first = mps[REFINE_LOW + g] ^ (~up & switch_refine[g]);
      if (fast_second) begin
        twice_index[g] = moved_index[g][up];
        twice_mps[g] = mps_moved_first;
      end else if (to_lps_second) begin
        twice_index[g] = moved_down[g][up];
        twice_mps[g] = mps_moved_first ^ moved_switch[g][up];
      end else begin
        twice_index[g] = moved_up[g][up];
        twice_mps[g] = mps_moved_first;
      end
    end
  end

  // the index that the second decision leaves in its context
  logic       refine_twice;
  logic       same_moved;
  logic [5:0] index_second;
  logic       mps_second;

  assign same_moved = (ctx0 & ctx_second) != '0 & ~fast0;
  assign refine_twice = same_moved & (ctx0[REFINE_LOW] | ctx0[REFINE_HIGH]);
  assign index_second = refine_twice ? twice_index[ctx0[REFINE_HIGH]] : (same_moved ? index_next0 : index_next1);
  assign mps_second = refine_twice ? twice_mps[ctx0[REFINE_HIGH]] : (same_moved ? mps_next0 : mps_next1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        index[k] <= 6'd0;
        mps[k] <= 1'b0;
        qe_state[k] <= 16'h5601;
        qshift_state[k] <= 4'd1;
      end
      fresh[0] <= '0;
      fresh[1] <= '0;
      fresh_index[0] <= 6'd0;
      fresh_index[1] <= 6'd0;
    end else if (start) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        index[k] <= 6'd0;
        mps[k] <= 1'b0;
        qe_state[k] <= 16'h5601;
        qshift_state[k] <= 4'd1;
      end
      fresh[0] <= '0;
      fresh[1] <= '0;
      index[0] <= 6'd4;
      qe_state[0] <= 16'h0521;
      qshift_state[0] <= 4'd5;
      index[17] <= 6'd3;
      qe_state[17] <= 16'h0AC1;
      qshift_state[17] <= 4'd4;
      index[18] <= 6'd46;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        qe_state[k] <= qe_now[k];
        qshift_state[k] <= qshift_now[k];
      end
      fresh[0] <= go ? ctx0 : '0;
      fresh[1] <= took1 ? ctx_second : '0;
      fresh_index[0] <= index_next0;
      fresh_index[1] <= index_second;
      if (go) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          if (took1 && ctx_second[k]) begin
            index[k] <= index_second;
            mps[k] <= mps_second;
          end else if (ctx0[k]) begin
            index[k] <= index_next0;
            mps[k] <= mps_next0;
          end
        end
      end
    end
  end

endmodule
