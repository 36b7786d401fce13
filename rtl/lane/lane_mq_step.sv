module lane_mq_step (
  input  logic [15:0] a,
  input  logic [15:0] chigh,
  input  logic [5:0]  index,
  input  logic        mps,
  output logic        decided,
  output logic        fast,
  output logic [15:0] a_exchanged,
  output logic [15:0] c_exchanged,
  output logic [5:0]  new_index,
  output logic        new_mps
);

  logic [15:0] qe;
  logic [5:0]  next_mps;
  logic [5:0]  next_lps;
  logic        switch_mps;
  logic [15:0] a_less;
  logic        lps_region;
  logic        below_qe;

  // probability estimation, ITU-T T.800 Table C.2
  always_comb begin
    qe = 16'h5601;
    next_mps = 6'd46;
    next_lps = 6'd46;
    switch_mps = 1'b0;
    case (index)
      6'd0: begin
        qe = 16'h5601;
        next_mps = 6'd1;
        next_lps = 6'd1;
        switch_mps = 1'b1;
      end
      6'd1: begin
        qe = 16'h3401;
        next_mps = 6'd2;
        next_lps = 6'd6;
        switch_mps = 1'b0;
      end
      6'd2: begin
        qe = 16'h1801;
        next_mps = 6'd3;
        next_lps = 6'd9;
        switch_mps = 1'b0;
      end
      6'd3: begin
        qe = 16'h0AC1;
        next_mps = 6'd4;
        next_lps = 6'd12;
        switch_mps = 1'b0;
      end
      6'd4: begin
        qe = 16'h0521;
        next_mps = 6'd5;
        next_lps = 6'd29;
        switch_mps = 1'b0;
      end
      6'd5: begin
        qe = 16'h0221;
        next_mps = 6'd38;
        next_lps = 6'd33;
        switch_mps = 1'b0;
      end
      6'd6: begin
        qe = 16'h5601;
        next_mps = 6'd7;
        next_lps = 6'd6;
        switch_mps = 1'b1;
      end
      6'd7: begin
        qe = 16'h5401;
        next_mps = 6'd8;
        next_lps = 6'd14;
        switch_mps = 1'b0;
      end
      6'd8: begin
        qe = 16'h4801;
        next_mps = 6'd9;
        next_lps = 6'd14;
        switch_mps = 1'b0;
      end
      6'd9: begin
        qe = 16'h3801;
        next_mps = 6'd10;
        next_lps = 6'd14;
        switch_mps = 1'b0;
      end
      6'd10: begin
        qe = 16'h3001;
        next_mps = 6'd11;
        next_lps = 6'd17;
        switch_mps = 1'b0;
      end
      6'd11: begin
        qe = 16'h2401;
        next_mps = 6'd12;
        next_lps = 6'd18;
        switch_mps = 1'b0;
      end
      6'd12: begin
        qe = 16'h1C01;
        next_mps = 6'd13;
        next_lps = 6'd20;
        switch_mps = 1'b0;
      end
      6'd13: begin
        qe = 16'h1601;
        next_mps = 6'd29;
        next_lps = 6'd21;
        switch_mps = 1'b0;
      end
      6'd14: begin
        qe = 16'h5601;
        next_mps = 6'd15;
        next_lps = 6'd14;
        switch_mps = 1'b1;
      end
      6'd15: begin
        qe = 16'h5401;
        next_mps = 6'd16;
        next_lps = 6'd14;
        switch_mps = 1'b0;
      end
      6'd16: begin
        qe = 16'h5101;
        next_mps = 6'd17;
        next_lps = 6'd15;
        switch_mps = 1'b0;
      end
      6'd17: begin
        qe = 16'h4801;
        next_mps = 6'd18;
        next_lps = 6'd16;
        switch_mps = 1'b0;
      end
      6'd18: begin
        qe = 16'h3801;
        next_mps = 6'd19;
        next_lps = 6'd17;
        switch_mps = 1'b0;
      end
      6'd19: begin
        qe = 16'h3401;
        next_mps = 6'd20;
        next_lps = 6'd18;
        switch_mps = 1'b0;
      end
      6'd20: begin
        qe = 16'h3001;
        next_mps = 6'd21;
        next_lps = 6'd19;
        switch_mps = 1'b0;
      end
      6'd21: begin
        qe = 16'h2801;
        next_mps = 6'd22;
        next_lps = 6'd19;
        switch_mps = 1'b0;
      end
      6'd22: begin
        qe = 16'h2401;
        next_mps = 6'd23;
        next_lps = 6'd20;
        switch_mps = 1'b0;
      end
      6'd23: begin
        qe = 16'h2201;
        next_mps = 6'd24;
        next_lps = 6'd21;
        switch_mps = 1'b0;
      end
      6'd24: begin
        qe = 16'h1C01;
        next_mps = 6'd25;
        next_lps = 6'd22;
        switch_mps = 1'b0;
      end
      6'd25: begin
        qe = 16'h1801;
        next_mps = 6'd26;
        next_lps = 6'd23;
        switch_mps = 1'b0;
      end
      6'd26: begin
        qe = 16'h1601;
        next_mps = 6'd27;
        next_lps = 6'd24;
        switch_mps = 1'b0;
      end
      6'd27: begin
        qe = 16'h1401;
        next_mps = 6'd28;
        next_lps = 6'd25;
        switch_mps = 1'b0;
      end
      6'd28: begin
        qe = 16'h1201;
        next_mps = 6'd29;
        next_lps = 6'd26;
        switch_mps = 1'b0;
      end
      6'd29: begin
        qe = 16'h1101;
        next_mps = 6'd30;
        next_lps = 6'd27;
        switch_mps = 1'b0;
      end
      6'd30: begin
        qe = 16'h0AC1;
        next_mps = 6'd31;
        next_lps = 6'd28;
        switch_mps = 1'b0;
      end
      6'd31: begin
        qe = 16'h09C1;
        next_mps = 6'd32;
        next_lps = 6'd29;
        switch_mps = 1'b0;
      end
      6'd32: begin
        qe = 16'h08A1;
        next_mps = 6'd33;
        next_lps = 6'd30;
        switch_mps = 1'b0;
      end
      6'd33: begin
        qe = 16'h0521;
        next_mps = 6'd34;
        next_lps = 6'd31;
        switch_mps = 1'b0;
      end
      6'd34: begin
        qe = 16'h0441;
        next_mps = 6'd35;
        next_lps = 6'd32;
        switch_mps = 1'b0;
      end
      6'd35: begin
        qe = 16'h02A1;
        next_mps = 6'd36;
        next_lps = 6'd33;
        switch_mps = 1'b0;
      end
      6'd36: begin
        qe = 16'h0221;
        next_mps = 6'd37;
        next_lps = 6'd34;
        switch_mps = 1'b0;
      end
      6'd37: begin
        qe = 16'h0141;
        next_mps = 6'd38;
        next_lps = 6'd35;
        switch_mps = 1'b0;
      end
      6'd38: begin
        qe = 16'h0111;
        next_mps = 6'd39;
        next_lps = 6'd36;
        switch_mps = 1'b0;
      end
      6'd39: begin
        qe = 16'h0085;
        next_mps = 6'd40;
        next_lps = 6'd37;
        switch_mps = 1'b0;
      end
      6'd40: begin
        qe = 16'h0049;
        next_mps = 6'd41;
        next_lps = 6'd38;
        switch_mps = 1'b0;
      end
      6'd41: begin
        qe = 16'h0025;
        next_mps = 6'd42;
        next_lps = 6'd39;
        switch_mps = 1'b0;
      end
      6'd42: begin
        qe = 16'h0015;
        next_mps = 6'd43;
        next_lps = 6'd40;
        switch_mps = 1'b0;
      end
      6'd43: begin
        qe = 16'h0009;
        next_mps = 6'd44;
        next_lps = 6'd41;
        switch_mps = 1'b0;
      end
      6'd44: begin
        qe = 16'h0005;
        next_mps = 6'd45;
        next_lps = 6'd42;
        switch_mps = 1'b0;
      end
      6'd45: begin
        qe = 16'h0001;
        next_mps = 6'd45;
        next_lps = 6'd43;
        switch_mps = 1'b0;
      end
      6'd46: begin
        qe = 16'h5601;
        next_mps = 6'd46;
        next_lps = 6'd46;
        switch_mps = 1'b0;
      end
      default: begin
        qe = 16'h5601;
        next_mps = 6'd46;
        next_lps = 6'd46;
        switch_mps = 1'b0;
      end
    endcase
  end

  assign a_less = a - qe;
  assign lps_region = chigh < qe;
  assign below_qe = a_less < qe;

  // decision, ITU-T T.800 C.3.2
  always_comb begin
    fast = 1'b0;
    new_index = index;
    new_mps = mps;
    if (lps_region) begin
      a_exchanged = qe;
      c_exchanged = chigh;
      if (below_qe) begin
        decided = mps;
        new_index = next_mps;
      end else begin
        decided = ~mps;
        new_index = next_lps;
        new_mps = mps ^ switch_mps;
      end
    end else begin
      a_exchanged = a_less;
      c_exchanged = chigh - qe;
      if (a_less[15]) begin
        decided = mps;
        fast = 1'b1;
      end else if (below_qe) begin
        decided = ~mps;
        new_index = next_lps;
        new_mps = mps ^ switch_mps;
      end else begin
        decided = mps;
        new_index = next_mps;
      end
    end
  end

endmodule
