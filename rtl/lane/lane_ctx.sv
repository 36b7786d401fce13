module lane_ctx
  import t1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start,
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [1:0]  band,

  input  logic        push_valid,
  input  logic        push_read,
  input  logic        push_pad,
  input  logic        push_last,
  input  logic [2:0]  push_stripe,
  input  logic [4:0]  push_column,
  input  logic [31:0] push_hot,
  input  logic [3:0]  push_rows,
  input  logic        push_visited,
  output logic        push_ready,
  input  logic        push_two,
  input  logic        push_two_read,
  input  logic        push_two_pad,
  input  logic        push_two_last,
  input  logic [4:0]  push_two_column,
  input  logic [31:0] push_two_hot,
  input  logic        push_two_visited,
  output logic        push_two_ready,
  input  logic [15:0] state_rdata,
  input  logic [15:0] state_two_rdata,

  input  logic        mq_ready,
  output logic        req0,
  output logic [18:0] ctx0,
  output logic        req_zero,
  output logic [18:0] ctx_zero,
  output logic        req_one,
  output logic [18:0] ctx_one,
  input  logic        bit0,
  input  logic        bit1,
  input  logic        took1,

  output logic [2:0]  cur_stripe,
  output logic [4:0]  cur_column,
  input  logic        readout_guard,
  input  logic [8:0]  readout_position,
  output logic        wb_valid,
  output logic [2:0]  wb_stripe,
  output logic [4:0]  wb_column,
  output logic [15:0] wb_state,
  output logic [3:0]  wb_new,
  output logic [3:0]  wb_refined,
  output logic [3:0]  wb_refbit,
  input  logic [2:0]  fetch_stripe,
  input  logic [5:0]  fetch_column,
  input  logic        fetch_done,
  input  logic [5:0]  width,
  output logic [31:0] edge_above,
  output logic [31:0] edge_below,
  output logic        sig_event,
  output logic        sig_new,
  output logic        refetch,
  output logic        refetch_after,
  output logic        pass_done
);

  localparam int QUEUE = WINDOW_COLS - 3;

  typedef struct packed {
    logic       full;
    logic       pad;
    logic       last;
    logic [2:0] stripe;
    logic [4:0] column;
    logic [3:0] rows;
    logic [3:0] sig;
    logic [3:0] visit;
    logic [3:0] refine;
    logic [3:0] neg;
    logic [3:0] orig;
    logic [3:0] refined;
    logic [3:0] refbit;
    logic       up_sig;
    logic       up_neg;
    logic       down_sig;
    logic       down_neg;
    logic [1:0] up_side;
    logic [1:0] down_side;
    logic       dirty;
  } column_t;

  typedef struct packed {
    logic       used;
    logic       pending;
    logic       visited;
    column_t    col;
  } slot_t;

  localparam logic [1:0] PH_NORMAL = 2'd0;
  localparam logic [1:0] PH_SIGN = 2'd1;
  localparam logic [1:0] PH_UNI_HIGH = 2'd2;
  localparam logic [1:0] PH_UNI_LOW = 2'd3;

  // window and prefetch queue
  column_t win_l;
  column_t win_c;
  column_t win_r;
  column_t leave;
  slot_t   queue [QUEUE];
  logic [1:0] returned;
  logic [1:0] returned_two;

  // row maps: last and first row of every stripe
  logic [255:0] last_sig;
  logic [255:0] last_neg;
  logic [255:0] first_sig;
  logic [255:0] first_neg;

  // pass kind and subband, decoded once for the block
  logic kind_sig;
  logic kind_ref;
  logic kind_clean;
  logic band_hl;
  logic band_hh;

  // These follow their sources on every edge and take no reset, since their fanout across
  // the decode logic places them far from any leaf of the reset tree.
  always_ff @(posedge clk) begin
    kind_sig <= pass_kind == PASS_SIGNIFICANCE;
    kind_ref <= pass_kind == PASS_REFINEMENT;
    kind_clean <= pass_kind == PASS_CLEANUP;
    band_hl <= band == 2'd1;
    band_hh <= band == 2'd3;
  end

  // queue head, the column that has just left and the write hold, read ahead of their logic
  slot_t   head_slot;
  column_t head_early;
  logic    head_ready;
  logic    left_real;
  logic    left_dirty;
  logic    wb_block;

  // column progress
  logic [2:0] row_ptr;
  logic [1:0] phase;
  logic [1:0] sign_row;
  logic       uni_high;
  logic       sign_paired;
  logic       sign_fetched;

  function automatic logic [3:0] zc_label(input logic hl, input logic hh, input logic [1:0] h_in,
                                          input logic [1:0] v_in, input logic [2:0] d);
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] hv;
    h = hl ? v_in : h_in;
    v = hl ? h_in : v_in;
    hv = 3'(h) + 3'(v);
    if (hh) begin
      if (d >= 3'd3) return 4'd8;
      if (d == 3'd2) return (hv >= 3'd1) ? 4'd7 : 4'd6;
      if (d == 3'd1) return (hv >= 3'd2) ? 4'd5 : ((hv == 3'd1) ? 4'd4 : 4'd3);
      return (hv >= 3'd2) ? 4'd2 : 4'(hv);
    end
    if (h == 2'd2) return 4'd8;
    if (h == 2'd1) return (v != 2'd0) ? 4'd7 : ((d != 3'd0) ? 4'd6 : 4'd5);
    if (v == 2'd2) return 4'd4;
    if (v == 2'd1) return 4'd3;
    return (d >= 3'd2) ? 4'd2 : 4'(d);
  endfunction

  // sign coding context and xor bit, ITU-T T.800 Table D.3
  function automatic logic [5:0] sc_label(input logic [1:0] hs, input logic [1:0] hn,
                                          input logic [1:0] vs, input logic [1:0] vn);
    logic [3:0] plus;
    logic [3:0] minus;
    logic signed [2:0] hc;
    logic signed [2:0] vc;
    plus = {vs & ~vn, hs & ~hn};
    minus = {vs & vn, hs & hn};
    hc = signed'(3'(plus[0]) + 3'(plus[1])) - signed'(3'(minus[0]) + 3'(minus[1]));
    vc = signed'(3'(plus[2]) + 3'(plus[3])) - signed'(3'(minus[2]) + 3'(minus[3]));
    if (hc > 0) hc = 3'sd1;
    if (hc < 0) hc = -3'sd1;
    if (vc > 0) vc = 3'sd1;
    if (vc < 0) vc = -3'sd1;
    if (hc == 3'sd1) return (vc == 3'sd1) ? {5'd13, 1'b0} : ((vc == 3'sd0) ? {5'd12, 1'b0} : {5'd11, 1'b0});
    if (hc == -3'sd1) return (vc == 3'sd1) ? {5'd11, 1'b1} : ((vc == 3'sd0) ? {5'd12, 1'b1} : {5'd13, 1'b1});
    return (vc == 3'sd1) ? {5'd10, 1'b0} : ((vc == 3'sd0) ? {5'd9, 1'b0} : {5'd10, 1'b1});
  endfunction

  // neighbourhood of the column being decoded
  logic [5:0] l_sig;
  logic [5:0] l_neg;
  logic [5:0] c_sig;
  logic [5:0] c_neg;
  logic [5:0] r_sig;
  logic [5:0] r_neg;
  logic [3:0] nonzero;
  logic [3:0] nonzero_ref;
  logic       l_beside;
  logic       r_beside;
  logic [3:0] zc [4];
  logic [5:0] sc [4];
  logic [4:0] mr [4];

  assign l_sig = {win_l.down_sig, win_l.sig, win_l.up_sig};
  assign l_neg = {win_l.down_neg, win_l.neg, win_l.up_neg};
  assign c_sig = {win_c.down_sig, win_c.sig, win_c.up_sig};
  assign c_neg = {win_c.down_neg, win_c.neg, win_c.up_neg};
  assign r_sig = {win_r.down_sig, win_r.sig, win_r.up_sig};
  assign r_neg = {win_r.down_neg, win_r.neg, win_r.up_neg};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] h;
      logic [1:0] v;
      logic [2:0] d;
      h = 2'(l_sig[r+1]) + 2'(r_sig[r+1]);
      v = 2'(c_sig[r]) + 2'(c_sig[r+2]);
      d = 3'(l_sig[r]) + 3'(l_sig[r+2]) + 3'(r_sig[r]) + 3'(r_sig[r+2]);
      nonzero[r] = (h != 2'd0) | (v != 2'd0) | (d != 3'd0);
      zc[r] = zc_label(band_hl, band_hh, h, v, d);
      sc[r] = sc_label({r_sig[r+1], l_sig[r+1]}, {r_neg[r+1], l_neg[r+1]},
                       {c_sig[r+2], c_sig[r]}, {c_neg[r+2], c_neg[r]});
      mr[r] = win_c.refine[r] ? 5'd16 : (nonzero_ref[r] ? 5'd15 : 5'd14);
    end
  end

  // The refinement pass fetches only columns with a significant sample, so the window's left
  // or right column counts in a first refinement only when it is the one beside. Otherwise
  // the neighbour column holds no significant sample in this stripe, and its rows next to
  // this stripe come from the row maps, read as the column entered the queue.
  assign l_beside = win_l.full & ~win_l.pad & (win_l.stripe == win_c.stripe) &
                    ({1'b0, win_l.column} + 6'd1 == {1'b0, win_c.column});
  assign r_beside = win_r.full & ~win_r.pad & (win_r.stripe == win_c.stripe) &
                    ({1'b0, win_c.column} + 6'd1 == {1'b0, win_r.column});

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      nonzero_ref[r] = c_sig[r] | c_sig[r+2] |
                       (l_beside ? (l_sig[r +: 3] != 3'd0) : ((r == 0) & win_c.up_side[0]) | ((r == 3) & win_c.down_side[0])) |
                       (r_beside ? (r_sig[r +: 3] != 3'd0) : ((r == 0) & win_c.up_side[1]) | ((r == 3) & win_c.down_side[1]));
    end
  end

  // rows with work in this pass
  logic [3:0] work;
  logic [3:0] ahead;
  logic [3:0] pending;
  logic       run_mode;
  logic [1:0] first_row;
  logic       any_pending;
  logic [1:0] second_row;
  logic       has_second;
  logic       more_after_first;
  logic       more_after_second;
  logic [3:0] sign_work;
  logic [1:0] after_sign_row;
  logic       has_after_sign;
  logic       more_after_sign;
  logic       more_after_next;
  logic [3:0] zc_raised [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      work[r] = (kind_sig & ~win_c.sig[r] & nonzero[r]) |
                (kind_ref & win_c.sig[r] & ~win_c.visit[r]) |
                (kind_clean & ~win_c.sig[r] & ~win_c.visit[r]);
      ahead[r] = 3'(r) >= row_ptr;
    end
    work = work & win_c.rows;
    pending = work & ahead;
    run_mode = kind_clean & (row_ptr == 3'd0) & (win_c.rows == 4'hF) &
               (win_c.sig == 4'd0) & (win_c.visit == 4'd0) & (nonzero == 4'd0);
    any_pending = pending != 4'd0;
    first_row = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (pending[r]) first_row = 2'(r);
    end
    second_row = 2'd0;
    has_second = 1'b0;
    for (int r = 3; r >= 0; r--) begin
      if (pending[r] && 2'(r) > first_row) begin
        second_row = 2'(r);
        has_second = 1'b1;
      end
    end
    more_after_first = has_second;
    more_after_second = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (pending[r] && 2'(r) > second_row) more_after_second = 1'b1;
    end
    // after a sign the next row may gain a significant neighbour
    for (int r = 0; r < 4; r++) begin
      if (kind_sig) begin
        sign_work[r] = ~win_c.sig[r] & (nonzero[r] | (3'(r) == 3'(sign_row) + 3'd1));
      end else begin
        sign_work[r] = ~win_c.sig[r] & ~win_c.visit[r];
      end
    end
    sign_work = sign_work & win_c.rows;
    after_sign_row = 2'd0;
    has_after_sign = 1'b0;
    for (int r = 3; r >= 0; r--) begin
      if (sign_work[r] && 2'(r) > sign_row) begin
        after_sign_row = 2'(r);
        has_after_sign = 1'b1;
      end
    end
    more_after_sign = has_after_sign;
    more_after_next = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (sign_work[r] && 2'(r) > after_sign_row) more_after_next = 1'b1;
    end
  end

  // rows left after a sign decided at each row
  logic [3:0] more_after_row;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      more_after_row[s] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (r > s && win_c.rows[r] && !win_c.sig[r]) begin
          if (kind_sig) begin
            if (nonzero[r] || r == s + 1) more_after_row[s] = 1'b1;
          end else if (!win_c.visit[r]) begin
            more_after_row[s] = 1'b1;
          end
        end
      end
    end
  end

  // zero coding of a row whose upper neighbour has just become significant
  always_comb begin
    zc_raised[0] = zc[0];
    for (int r = 1; r < 4; r++) begin
      logic [1:0] h;
      logic [1:0] v;
      logic [2:0] d;
      h = 2'(l_sig[r+1]) + 2'(r_sig[r+1]);
      v = 2'd1 + 2'(c_sig[r+2]);
      d = 3'(l_sig[r]) + 3'(l_sig[r+2]) + 3'(r_sig[r]) + 3'(r_sig[r+2]);
      zc_raised[r] = zc_label(band_hl, band_hh, h, v, d);
    end
  end

  // decision request, with a second decision where its context follows from the first
  logic c_real;
  logic can_decode;
  logic decide;

  assign c_real = win_c.full & ~win_c.pad;
  assign can_decode = c_real & win_r.full & ~wb_block;

  // The run-length decision of the next column goes with this one when that column and its
  // right neighbour are quiet too. Both leave together when both decide 0.
  logic run_pair;

  assign run_pair = win_r.full & ~win_r.pad & (win_r.rows == 4'hF) & (win_r.sig == 4'd0) &
                    (win_r.visit == 4'd0) & ~win_r.up_sig & ~win_r.down_sig & head_ready &
                    (head_early.pad | ((head_early.sig == 4'd0) & ~head_early.up_sig & ~head_early.down_sig));

  // contexts go to the decoder one-hot, so that each row's label is decoded beside the row choice
  logic [18:0] zc_hot [4];
  logic [18:0] raised_hot [4];
  logic [18:0] sc_hot [4];
  logic [18:0] mr_hot [4];
  logic [3:0]  first_hot;
  logic [3:0]  second_hot;
  logic [3:0]  sign_hot;
  logic [3:0]  after_hot;
  logic [18:0] normal0;
  logic [18:0] normal1;
  logic [18:0] sign0;
  logic [18:0] sign1;
  logic [18:0] first_sign;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      zc_hot[r] = 19'd1 << zc[r];
      raised_hot[r] = 19'd1 << ((r == int'(sign_row) + 1) ? zc_raised[r] : zc[r]);
      sc_hot[r] = 19'd1 << sc[r][5:1];
      mr_hot[r] = 19'd1 << mr[r];
      first_hot[r] = 2'(r) == first_row;
      second_hot[r] = 2'(r) == second_row;
      sign_hot[r] = 2'(r) == sign_row;
      after_hot[r] = 2'(r) == after_sign_row;
    end
    normal0 = '0;
    normal1 = '0;
    sign0 = '0;
    sign1 = '0;
    first_sign = '0;
    for (int r = 0; r < 4; r++) begin
      normal0 = normal0 | ({19{first_hot[r]}} & (kind_ref ? mr_hot[r] : zc_hot[r]));
      normal1 = normal1 | ({19{second_hot[r]}} & (kind_ref ? mr_hot[r] : zc_hot[r]));
      sign0 = sign0 | ({19{sign_hot[r]}} & sc_hot[r]);
      sign1 = sign1 | ({19{after_hot[r]}} & raised_hot[r]);
      first_sign = first_sign | ({19{first_hot[r]}} & sc_hot[r]);
    end
  end

  // contexts are formed whether or not the column can decode, only the request waits for it
  logic asked;

  always_comb begin
    asked = 1'b0;
    ctx0 = '0;
    req_zero = 1'b0;
    ctx_zero = '0;
    req_one = 1'b0;
    ctx_one = '0;
    case (phase)
      PH_SIGN: begin
        asked = 1'b1;
        ctx0 = sign0;
        req_zero = has_after_sign;
        ctx_zero = sign1;
        req_one = has_after_sign;
        ctx_one = sign1;
      end
      PH_UNI_HIGH: begin
        asked = 1'b1;
        ctx0 = 19'd1 << CTX_UNIFORM;
        req_zero = 1'b1;
        ctx_zero = 19'd1 << CTX_UNIFORM;
        req_one = 1'b1;
        ctx_one = 19'd1 << CTX_UNIFORM;
      end
      PH_UNI_LOW: begin
        asked = 1'b1;
        ctx0 = 19'd1 << CTX_UNIFORM;
        req_zero = 1'b1;
        ctx_zero = sc_hot[{uni_high, 1'b0}];
        req_one = 1'b1;
        ctx_one = sc_hot[{uni_high, 1'b1}];
      end
      default: begin
        if (run_mode) begin
          asked = 1'b1;
          ctx0 = 19'd1 << CTX_RUN;
          req_zero = run_pair;
          ctx_zero = 19'd1 << CTX_RUN;
          req_one = 1'b1;
          ctx_one = 19'd1 << CTX_UNIFORM;
        end else if (any_pending) begin
          asked = 1'b1;
          ctx0 = normal0;
          req_zero = has_second;
          ctx_zero = normal1;
          req_one = kind_ref ? has_second : (~kind_sig | sign_fetched);
          ctx_one = kind_ref ? normal1 : first_sign;
        end
      end
    endcase
  end

  assign req0 = can_decode & asked;

  assign decide = req0 & mq_ready;

  // column update and completion
  column_t    c_next;
  logic       col_done;
  logic       shift_two;
  logic       run_next_one;
  logic [2:0] row_ptr_next;
  logic [1:0] phase_next;
  logic [1:0] sign_row_next;
  logic       uni_high_next;

  always_comb begin
    c_next = win_c;
    col_done = 1'b0;
    shift_two = 1'b0;
    run_next_one = 1'b0;
    row_ptr_next = row_ptr;
    phase_next = phase;
    sign_row_next = sign_row;
    uni_high_next = uni_high;
    if (decide) begin
      case (phase)
        PH_SIGN: begin
          c_next.sig[sign_row] = 1'b1;
          c_next.neg[sign_row] = bit0 ^ sc[sign_row][0];
          c_next.dirty = 1'b1;
          row_ptr_next = 3'(sign_row) + 3'd1;
          phase_next = PH_NORMAL;
          col_done = ~more_after_sign;
          if (took1) begin
            if (kind_sig) begin
              c_next.visit[after_sign_row] = 1'b1;
            end
            if (bit1) begin
              sign_row_next = after_sign_row;
              phase_next = PH_SIGN;
              col_done = 1'b0;
            end else begin
              row_ptr_next = 3'(after_sign_row) + 3'd1;
              col_done = ~more_after_next;
            end
          end
        end
        PH_UNI_HIGH: begin
          uni_high_next = bit0;
          phase_next = PH_UNI_LOW;
          if (took1) begin
            sign_row_next = {bit0, bit1};
            phase_next = PH_SIGN;
          end
        end
        PH_UNI_LOW: begin
          sign_row_next = {uni_high, bit0};
          phase_next = PH_SIGN;
          if (took1) begin
            c_next.sig[{uni_high, bit0}] = 1'b1;
            c_next.neg[{uni_high, bit0}] = bit1 ^ sc[{uni_high, bit0}][0];
            c_next.dirty = 1'b1;
            row_ptr_next = 3'({uni_high, bit0}) + 3'd1;
            phase_next = PH_NORMAL;
            col_done = ~more_after_row[{uni_high, bit0}];
          end
        end
        default: begin
          if (run_mode) begin
            col_done = ~bit0;
            phase_next = PH_UNI_HIGH;
            shift_two = took1 & ~bit0 & ~bit1;
            run_next_one = took1 & ~bit0 & bit1;
            if (took1 && bit0) begin
              uni_high_next = bit1;
              phase_next = PH_UNI_LOW;
            end
          end else begin
            if (kind_sig) begin
              c_next.visit[first_row] = 1'b1;
              c_next.dirty = 1'b1;
            end
            if (kind_ref) begin
              c_next.refine[first_row] = 1'b1;
              c_next.refined[first_row] = 1'b1;
              c_next.refbit[first_row] = bit0;
              c_next.dirty = 1'b1;
            end
            if (bit0 && !kind_ref) begin
              sign_row_next = first_row;
              phase_next = PH_SIGN;
            end else begin
              row_ptr_next = 3'(first_row) + 3'd1;
              col_done = ~more_after_first;
            end
            if (took1 && bit0 && !kind_ref) begin
              c_next.sig[first_row] = 1'b1;
              c_next.neg[first_row] = bit1 ^ sc[first_row][0];
              c_next.dirty = 1'b1;
              row_ptr_next = 3'(first_row) + 3'd1;
              phase_next = PH_NORMAL;
              col_done = ~more_after_row[first_row];
            end else if (took1) begin
              if (kind_sig) begin
                c_next.visit[second_row] = 1'b1;
              end
              if (kind_ref) begin
                c_next.refine[second_row] = 1'b1;
                c_next.refined[second_row] = 1'b1;
                c_next.refbit[second_row] = bit1;
              end
              if (bit1 && !kind_ref) begin
                sign_row_next = second_row;
                phase_next = PH_SIGN;
                col_done = 1'b0;
              end else begin
                row_ptr_next = 3'(second_row) + 3'd1;
                col_done = ~more_after_second;
              end
            end
          end
        end
      endcase
    end else if (win_c.full && (win_c.pad || (win_r.full && !wb_block && !run_mode && !any_pending && phase == PH_NORMAL))) begin
      col_done = ~win_c.last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ptr <= 3'd0;
      phase <= PH_NORMAL;
      sign_row <= 2'd0;
      uni_high <= 1'b0;
    end else if (pass_start || !win_c.full) begin
      row_ptr <= 3'd0;
      phase <= PH_NORMAL;
    end else if (col_done) begin
      row_ptr <= 3'd0;
      phase <= run_next_one ? PH_UNI_HIGH : PH_NORMAL;
    end else begin
      row_ptr <= row_ptr_next;
      phase <= phase_next;
      sign_row <= sign_row_next;
      uni_high <= uni_high_next;
    end
  end

  // a new significance in the significance pass can make columns busy that the fetch
  // has already passed over, so the fetch restarts behind this column when it has
  logic [6:0] next_column;
  logic [6:0] after_column;
  logic       right_ok;
  logic       after_ok;
  logic       below_ok;
  logic       below_behind;

  // a sign decided second in the cycle sets its row at once
  assign sign_paired = took1 & ((phase == PH_UNI_LOW) | ((phase == PH_NORMAL) & ~run_mode & ~kind_ref & bit0));
  assign sig_event = decide & (phase == PH_SIGN) & kind_sig;
  assign sig_new = decide & ((phase == PH_SIGN) | sign_paired);
  assign next_column = {2'd0, win_c.column} + 7'd1;
  assign after_column = {2'd0, win_c.column} + 7'd2;
  assign right_ok = (next_column >= {1'b0, width}) |
                    (win_r.full & ~win_r.pad & (win_r.stripe == win_c.stripe) & ({2'd0, win_r.column} == next_column));
  assign after_ok = (after_column >= {1'b0, width}) |
                    (~fetch_done & (fetch_stripe == win_c.stripe) & ({1'b0, fetch_column} <= after_column)) |
                    (head_slot.used & ~head_slot.col.pad & (head_slot.col.stripe == win_c.stripe) &
                     ({2'd0, head_slot.col.column} == after_column));
  assign below_behind = (win_c.stripe == 3'd7) |
                        (~fetch_done & (fetch_stripe == win_c.stripe)) |
                        (~fetch_done & (fetch_stripe == win_c.stripe + 3'd1) &
                         ({1'b0, fetch_column} + 7'd2 <= {2'd0, win_c.column}));
  assign below_ok = (sign_row != 2'd3) | below_behind;
  assign refetch = sig_event & ~(right_ok & after_ok & below_ok);

  // when only the column after win_r is missing, win_r stays and the fetch restarts after it
  assign refetch_after = right_ok & below_ok;

  // a sign paired with its zero coding decision never needs the fetch to restart
  assign sign_fetched = right_ok & after_ok & ((first_row != 2'd3) | below_behind);

  // The row maps are read as a column enters the queue. A column above that leaves later
  // reaches the queued copy through leave, and the head through c_next in the cycle it leaves.
  logic push_up_sig;
  logic push_up_neg;
  logic push_down_sig;
  logic push_down_neg;
  logic [1:0] push_up_side;
  logic [1:0] push_down_side;

  // row maps beside the pushed columns
  function automatic logic [1:0] side_bits(input logic [31:0] row, input logic [31:0] hot);
    return {(row & (hot << 1)) != 32'd0, (row & (hot >> 1)) != 32'd0};
  endfunction

  logic [31:0] map_above_sig;
  logic [31:0] map_above_neg;
  logic [31:0] map_below_sig;
  logic [31:0] map_below_neg;
  logic        have_above;
  logic        have_below;
  logic        two_up_sig;
  logic        two_up_neg;
  logic        two_down_sig;
  logic        two_down_neg;
  logic [1:0]  two_up_side;
  logic [1:0]  two_down_side;

  assign have_above = ~push_pad & (push_stripe != 3'd0);
  assign have_below = ~push_pad & (push_stripe != 3'd7);
  assign map_above_sig = last_sig[{push_stripe - 3'd1, 5'd0} +: 32];
  assign map_above_neg = last_neg[{push_stripe - 3'd1, 5'd0} +: 32];
  assign map_below_sig = first_sig[{push_stripe + 3'd1, 5'd0} +: 32];
  assign map_below_neg = first_neg[{push_stripe + 3'd1, 5'd0} +: 32];

  // the last row above and the first row below in the columns on either side, for the
  // refinement pass, in which no significance changes
  always_comb begin
    push_up_side = have_above ? side_bits(map_above_sig, push_hot) : 2'd0;
    push_down_side = have_below ? side_bits(map_below_sig, push_hot) : 2'd0;
    two_up_side = have_above ? side_bits(map_above_sig, push_two_hot) : 2'd0;
    two_down_side = have_below ? side_bits(map_below_sig, push_two_hot) : 2'd0;
  end

  always_comb begin
    push_up_sig = 1'b0;
    push_up_neg = 1'b0;
    push_down_sig = 1'b0;
    push_down_neg = 1'b0;
    two_up_sig = 1'b0;
    two_up_neg = 1'b0;
    two_down_sig = 1'b0;
    two_down_neg = 1'b0;
    if (have_above) begin
      push_up_sig = (map_above_sig & push_hot) != 32'd0;
      push_up_neg = (map_above_neg & push_hot) != 32'd0;
      two_up_sig = (map_above_sig & push_two_hot) != 32'd0;
      two_up_neg = (map_above_neg & push_two_hot) != 32'd0;
      if (left_real && leave.stripe + 3'd1 == push_stripe) begin
        if (push_hot[leave.column]) begin
          push_up_sig = leave.sig[3];
          push_up_neg = leave.neg[3];
        end
        if (push_two_hot[leave.column]) begin
          two_up_sig = leave.sig[3];
          two_up_neg = leave.neg[3];
        end
      end
    end
    if (have_below) begin
      push_down_sig = (map_below_sig & push_hot) != 32'd0;
      push_down_neg = (map_below_neg & push_hot) != 32'd0;
      two_down_sig = (map_below_sig & push_two_hot) != 32'd0;
      two_down_neg = (map_below_neg & push_two_hot) != 32'd0;
    end
  end

  // The rows next to the fetch's stripe for the scan: the last row of the stripe above and
  // the first row of the stripe below, the only rows of those stripes that border it. The
  // stripe above may still be decoding, so its row reaches the scan from win_c, then from
  // leave, then from the map. A last row of win_c that the significance pass may still make
  // significant counts as significant, because the scan can pass the columns below it in the
  // very cycle of that decision. The stripe below has not been reached in this pass, so its
  // map is settled.
  logic last_row_open;

  assign last_row_open = kind_sig & win_c.rows[3] & ~win_c.sig[3] &
                         ((phase == PH_SIGN) ? (sign_row == 2'd3) : ~win_c.visit[3]);

  always_comb begin
    edge_above = 32'd0;
    edge_below = 32'd0;
    if (push_stripe != 3'd0) begin
      edge_above = last_sig[{push_stripe - 3'd1, 5'd0} +: 32];
      if (win_c.full && !win_c.pad && (win_c.sig[3] || last_row_open) && win_c.stripe + 3'd1 == push_stripe) begin
        edge_above[win_c.column] = 1'b1;
      end
      if (left_real && leave.sig[3] && leave.stripe + 3'd1 == push_stripe) begin
        edge_above[leave.column] = 1'b1;
      end
    end
    if (push_stripe != 3'd7) begin
      edge_below = first_sig[{push_stripe + 3'd1, 5'd0} +: 32];
    end
  end

  // The prefetch queue is a ring, so a late take moves only its read position. The head
  // and the slot after it have the state word merged as it returns.
  logic [2:0]       ring_read;
  logic [2:0]       ring_write;
  logic [2:0]       queue_used;
  logic [2:0]       ring_second;
  logic [QUEUE-1:0] fill_hit;
  logic [QUEUE-1:0] fill_two;
  slot_t   second_slot;
  column_t head;
  logic    take_head;
  logic    shift;
  logic    skip;
  logic    skip_ready;
  logic    jump;
  logic    fill_c;

  function automatic logic [2:0] ring_step(input logic [2:0] position, input int amount);
    int sum;
    sum = int'(position) + amount;
    if (sum >= QUEUE) sum = sum - QUEUE;
    return 3'(sum);
  endfunction

  assign ring_second = ring_step(ring_read, 1);
  assign head_slot = queue[ring_read];
  assign second_slot = queue[ring_second];

  // returning words belong to the oldest slots still waiting for one, port A's first
  always_comb begin
    logic found;
    logic found_two;
    fill_hit = '0;
    fill_two = '0;
    found = 1'b0;
    found_two = 1'b0;
    for (int k = 0; k < QUEUE; k++) begin
      if (queue[ring_step(ring_read, k)].used && queue[ring_step(ring_read, k)].pending) begin
        if (!found) begin
          fill_hit[ring_step(ring_read, k)] = returned[1];
          found = 1'b1;
        end else if (!found_two) begin
          fill_two[ring_step(ring_read, k)] = returned_two[1];
          found_two = 1'b1;
        end
      end
    end
  end

  always_comb begin
    head_early = head_slot.col;
    if (head_slot.pending) begin
      head_early.sig = state_rdata[ST_SIG +: 4];
      head_early.visit = head_slot.visited ? state_rdata[ST_VISIT +: 4] : 4'd0;
      head_early.refine = state_rdata[ST_REFINE +: 4];
      head_early.neg = state_rdata[ST_SIGN +: 4];
      head_early.orig = state_rdata[ST_SIG +: 4];
    end
    head_early.full = 1'b1;
    if (left_real && !head_early.pad && leave.column == head_early.column && leave.stripe + 3'd1 == head_early.stripe) begin
      head_early.up_sig = leave.sig[3];
      head_early.up_neg = leave.neg[3];
    end
    head = head_early;
    if (win_c.full && !win_c.pad && !head.pad && win_c.column == head.column && win_c.stripe + 3'd1 == head.stripe) begin
      head.up_sig = c_next.sig[3];
      head.up_neg = c_next.neg[3];
    end
    head_ready = head_slot.used & (~head_slot.pending | fill_hit[ring_read]);
  end

  // second slot, taken with the head when two quiet columns leave at once
  column_t second;
  logic    second_below;
  logic    second_ready;
  logic    take_second;
  logic [15:0] second_word;

  always_comb begin
    second = second_slot.col;
    second_word = head_slot.pending ? state_two_rdata : state_rdata;
    if (second_slot.pending) begin
      second.sig = second_word[ST_SIG +: 4];
      second.visit = second_slot.visited ? second_word[ST_VISIT +: 4] : 4'd0;
      second.refine = second_word[ST_REFINE +: 4];
      second.neg = second_word[ST_SIGN +: 4];
      second.orig = second_word[ST_SIG +: 4];
    end
    second.full = 1'b1;
    if (left_real && !second.pad && leave.column == second.column && leave.stripe + 3'd1 == second.stripe) begin
      second.up_sig = leave.sig[3];
      second.up_neg = leave.neg[3];
    end
    second_below = win_c.full & ~win_c.pad & ~second.pad & (win_c.column == second.column) &
                   (win_c.stripe + 3'd1 == second.stripe);
    second_ready = (queue_used >= 3'd2) & second_slot.used & (~second_slot.pending | fill_hit[ring_second] | fill_two[ring_second]);
  end

  assign take_second = shift & jump & head_ready & second_ready;

  assign shift = col_done;

  // A column on the right with no work in this pass goes straight to win_l as the column
  // on its left leaves, so it costs no decode cycle.
  logic [5:0] left_maybe;
  logic [5:0] own_sig;
  logic [5:0] right_sig;
  logic [5:0] left_raised;
  logic [3:0] right_busy;
  logic [3:0] right_busy_raised;
  logic       right_quiet;
  logic       right_quiet_raised;

  assign left_maybe = {win_c.down_sig, win_c.sig | ({4{phase == PH_SIGN}} & (4'd1 << sign_row)), win_c.up_sig};
  assign left_raised = left_maybe | {1'b0, 4'd1 << first_row, 1'b0};
  assign own_sig = {win_r.down_sig, win_r.sig, win_r.up_sig};
  assign right_sig = head_early.pad ? 6'd0 : {head_early.down_sig, head_early.sig, head_early.up_sig};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      right_busy[r] = (kind_sig & ~win_r.sig[r] &
                       ((left_maybe[r +: 3] != 3'd0) | (right_sig[r +: 3] != 3'd0) | own_sig[r] | own_sig[r+2])) |
                      (kind_ref & win_r.sig[r] & ~win_r.visit[r]) |
                      (kind_clean & ~win_r.sig[r] & ~win_r.visit[r]);
      right_busy_raised[r] = right_busy[r] | (kind_sig & ~win_r.sig[r] & (left_raised[r +: 3] != 3'd0));
    end
    right_quiet = win_r.pad | ((right_busy & win_r.rows) == 4'd0);
    right_quiet_raised = win_r.pad | ((right_busy_raised & win_r.rows) == 4'd0);
  end

  // a second column right below win_c would miss the row that win_c leaves with, so it waits
  // a sign paired with its zero coding decision in win_c can make win_r busy
  assign skip_ready = win_r.full & ~win_r.last & (sign_paired ? right_quiet_raised : right_quiet) &
                      head_ready & ~second_below;
  assign skip = shift & ~shift_two & skip_ready;

  // a shift that passes win_r over, formed ahead of the late shift itself
  assign jump = shift_two | skip_ready;
  assign fill_c = ~win_c.full & win_r.full;
  assign take_head = head_ready & (shift | fill_c | ~win_r.full);

  assign push_ready = queue_used < 3'(QUEUE);
  assign push_two_ready = queue_used + 3'd2 <= 3'(QUEUE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= 2'd0;
      returned_two <= 2'd0;
    end else begin
      returned <= refetch ? 2'd0 : {returned[0], push_valid & push_ready & push_read};
      returned_two <= refetch ? 2'd0 : {returned_two[0], push_valid & push_ready & push_two & push_two_read};
    end
  end

  // queue fill, push and take
  logic push_one_go;
  logic push_two_go;

  assign push_one_go = push_valid & push_ready;
  assign push_two_go = push_valid & push_ready & push_two;

  // the takes come late, so the counts after them are formed ahead and picked
  logic [2:0] used_pushed;

  assign used_pushed = queue_used + 3'(push_one_go) + 3'(push_two_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read <= 3'd0;
      ring_write <= 3'd0;
      queue_used <= 3'd0;
    end else if (pass_start || refetch) begin
      ring_read <= 3'd0;
      ring_write <= 3'd0;
      queue_used <= 3'd0;
    end else begin
      ring_write <= ring_step(ring_write, int'(push_one_go) + int'(push_two_go));
      if (take_second) begin
        ring_read <= ring_step(ring_read, 2);
        queue_used <= used_pushed - 3'd2;
      end else if (take_head) begin
        ring_read <= ring_second;
        queue_used <= used_pushed - 3'd1;
      end else begin
        queue_used <= used_pushed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE; q++) begin
        queue[q] <= '0;
      end
    end else if (pass_start || refetch) begin
      for (int q = 0; q < QUEUE; q++) begin
        queue[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUE; q++) begin
        if (left_real && !queue[q].col.pad && leave.column == queue[q].col.column &&
            leave.stripe + 3'd1 == queue[q].col.stripe) begin
          queue[q].col.up_sig <= leave.sig[3];
          queue[q].col.up_neg <= leave.neg[3];
        end
        if (fill_hit[q]) begin
          queue[q].pending <= 1'b0;
          queue[q].col.sig <= state_rdata[ST_SIG +: 4];
          queue[q].col.visit <= queue[q].visited ? state_rdata[ST_VISIT +: 4] : 4'd0;
          queue[q].col.refine <= state_rdata[ST_REFINE +: 4];
          queue[q].col.neg <= state_rdata[ST_SIGN +: 4];
          queue[q].col.orig <= state_rdata[ST_SIG +: 4];
        end
        if (fill_two[q]) begin
          queue[q].pending <= 1'b0;
          queue[q].col.sig <= state_two_rdata[ST_SIG +: 4];
          queue[q].col.visit <= queue[q].visited ? state_two_rdata[ST_VISIT +: 4] : 4'd0;
          queue[q].col.refine <= state_two_rdata[ST_REFINE +: 4];
          queue[q].col.neg <= state_two_rdata[ST_SIGN +: 4];
          queue[q].col.orig <= state_two_rdata[ST_SIG +: 4];
        end
        if (take_head && q == int'(ring_read)) begin
          queue[q].used <= 1'b0;
        end
        if (take_second && q == int'(ring_second)) begin
          queue[q].used <= 1'b0;
        end
        if (push_one_go && q == int'(ring_write)) begin
          queue[q].used <= 1'b1;
          queue[q].pending <= push_read;
          queue[q].visited <= push_visited;
          queue[q].col <= '0;
          queue[q].col.pad <= push_pad;
          queue[q].col.last <= push_last;
          queue[q].col.stripe <= push_stripe;
          queue[q].col.column <= push_column;
          queue[q].col.rows <= push_pad ? 4'd0 : push_rows;
          queue[q].col.visit <= {4{push_visited}};
          queue[q].col.up_sig <= push_up_sig;
          queue[q].col.up_neg <= push_up_neg;
          queue[q].col.down_sig <= push_down_sig;
          queue[q].col.down_neg <= push_down_neg;
          queue[q].col.up_side <= push_up_side;
          queue[q].col.down_side <= push_down_side;
        end
        if (push_two_go && q == int'(ring_step(ring_write, 1))) begin
          queue[q].used <= 1'b1;
          queue[q].pending <= push_two_read;
          queue[q].visited <= push_two_visited;
          queue[q].col <= '0;
          queue[q].col.pad <= push_two_pad;
          queue[q].col.last <= push_two_last;
          queue[q].col.stripe <= push_stripe;
          queue[q].col.column <= push_two_column;
          queue[q].col.rows <= push_two_pad ? 4'd0 : push_rows;
          queue[q].col.visit <= {4{push_two_visited}};
          queue[q].col.up_sig <= two_up_sig;
          queue[q].col.up_neg <= two_up_neg;
          queue[q].col.down_sig <= two_down_sig;
          queue[q].col.down_neg <= two_down_neg;
          queue[q].col.up_side <= two_up_side;
          queue[q].col.down_side <= two_down_side;
        end
      end
    end
  end

  // The next block never overwrites a column that the readout has not taken. The hold is
  // registered for the column that enters win_c, with the readout position of the cycle
  // before. The position only grows while the guard is up, and the guard rises before the
  // next block's first pass, so the stale compare only holds longer.
  logic hold_c;
  logic hold_r;
  logic hold_head;

  assign hold_c = readout_guard & ({1'b0, win_c.stripe, win_c.column} >= readout_position);
  assign hold_r = readout_guard & ({1'b0, win_r.stripe, win_r.column} >= readout_position);
  assign hold_head = readout_guard & ({1'b0, head_early.stripe, head_early.column} >= readout_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_block <= 1'b0;
    end else if (pass_start) begin
      wb_block <= 1'b0;
    end else if (refetch) begin
      wb_block <= shift ? (refetch_after & hold_r) : hold_c;
    end else if (shift && jump) begin
      wb_block <= head_ready & hold_head;
    end else if (shift || fill_c) begin
      wb_block <= hold_r;
    end else begin
      wb_block <= hold_c;
    end
  end

  // window
  column_t pad_column;

  always_comb begin
    pad_column = '0;
    pad_column.full = 1'b1;
    pad_column.pad = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_l <= '0;
      win_c <= '0;
      win_r <= '0;
    end else if (pass_start) begin
      win_l <= pad_column;
      win_c <= '0;
      win_r <= '0;
    end else if (refetch) begin
      if (shift) begin
        win_l <= c_next;
        win_c <= refetch_after ? win_r : '0;
        win_r <= '0;
      end else begin
        win_c <= c_next;
        if (!refetch_after) begin
          win_r <= '0;
        end
      end
    end else begin
      if (shift && jump) begin
        win_l <= win_r;
        win_c <= head_ready ? head : '0;
        win_r <= take_second ? second : '0;
      end else if (shift) begin
        win_l <= c_next;
        win_c <= win_r;
        win_r <= take_head ? head : '0;
      end else begin
        win_c <= c_next;
        if (fill_c) begin
          win_c <= win_r;
          win_r <= take_head ? head : '0;
        end else if (!win_r.full && take_head) begin
          win_r <= head;
        end
      end
    end
  end

  // The write-back and the row maps take a column from leave in the cycle after it left,
  // to keep them off the decision path. A row map read in that cycle is forwarded.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave <= '0;
    end else if (shift) begin
      leave <= c_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_real <= 1'b0;
      left_dirty <= 1'b0;
    end else begin
      left_real <= shift & ~win_c.pad & ~pass_start;
      left_dirty <= shift & ~win_c.pad & ~pass_start & c_next.dirty;
    end
  end

  // row maps follow each column as it leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sig <= '0;
      last_neg <= '0;
      first_sig <= '0;
      first_neg <= '0;
    end else if (block_start) begin
      last_sig <= '0;
      last_neg <= '0;
      first_sig <= '0;
      first_neg <= '0;
    end else if (left_real) begin
      last_sig[{leave.stripe, leave.column}] <= leave.sig[3];
      last_neg[{leave.stripe, leave.column}] <= leave.neg[3];
      first_sig[{leave.stripe, leave.column}] <= leave.sig[0];
      first_neg[{leave.stripe, leave.column}] <= leave.neg[0];
    end
  end

  assign cur_stripe = win_c.stripe;
  assign cur_column = win_c.column;
  assign wb_valid = left_dirty;
  assign wb_stripe = leave.stripe;
  assign wb_column = leave.column;
  assign wb_state = {leave.neg, leave.refine, leave.visit, leave.sig};
  assign wb_new = leave.sig & ~leave.orig;
  assign wb_refined = leave.refined;
  assign wb_refbit = leave.refbit;
  assign pass_done = win_c.full & win_c.last;

endmodule
