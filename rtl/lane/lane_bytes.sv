module lane_bytes
  import t1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  run,
  input  logic [10:0]           seg_len,
  output logic                  rd_en,
  output logic [7:0]            rd_addr,
  input  logic [31:0]           rd_data,
  output logic [CODE_BUF_W-1:0] code_bits,
  output logic [CODE_BUF_W-1:0] code_marks,
  output logic [5:0]            code_count,
  input  logic [15:0]           take_hot
);

  logic [8:0]  fetch_word;
  logic [8:0]  words_total;
  logic [1:0]  in_flight;
  logic        sampled;
  logic        returned;
  logic [63:0] queue;
  logic [3:0]  queue_count;
  logic [10:0] position;
  logic        after_ff;
  logic        ones;

  logic        issue;
  logic        room;
  logic        past_end;
  logic [7:0]  next_byte;
  logic        have_byte;
  logic        insert;
  logic        consume;
  logic        insert_seven;
  logic        marker;
  logic [CODE_BUF_W-1:0] bits_in;
  logic [CODE_BUF_W-1:0] marks_in;
  logic [5:0]  count_in;
  logic [63:0] queue_left;
  logic [3:0]  count_left;
  logic [CODE_BUF_W-1:0] bits_kept;
  logic [CODE_BUF_W-1:0] marks_kept;
  logic [5:0]  count_kept;

  assign words_total = 9'((12'(seg_len) + 12'd3) >> 2);
  assign issue = run & (fetch_word < words_total) & (5'(queue_count) + 5'(in_flight) * 5'd4 <= 5'd4);

  // segment bytes, then 0xFF past the end
  assign past_end = position >= seg_len;
  assign next_byte = (ones | past_end) ? 8'hFF : queue[7:0];
  assign have_byte = ones | past_end | (queue_count != 4'd0);
  assign room = code_count <= 6'(CODE_BUF_W - 8);
  assign insert = room & have_byte;

  // ITU-T T.800 C.3.4: after 0xFF a byte above 0x8F is a marker, else it gives seven bits
  assign marker = after_ff & (next_byte > 8'h8F);
  assign insert_seven = after_ff & ~marker & ~ones;
  assign consume = insert & ~ones & ~marker & ~past_end;

  always_comb begin
    bits_in = code_bits;
    marks_in = code_marks;
    count_in = code_count;
    if (insert) begin
      if (insert_seven) begin
        bits_in = code_bits | (CODE_BUF_W'(next_byte[6:0]) << (CODE_BUF_W - 7 - int'(code_count)));
        marks_in = code_marks | (CODE_BUF_W'(next_byte[7]) << (CODE_BUF_W - 1 - int'(code_count)));
        count_in = code_count + 6'd7;
      end else begin
        bits_in = code_bits | (CODE_BUF_W'(marker ? 8'hFF : next_byte) << (CODE_BUF_W - 8 - int'(code_count)));
        count_in = code_count + 6'd8;
      end
    end
  end

  always_comb begin
    queue_left = queue;
    count_left = queue_count;
    if (consume) begin
      queue_left = queue >> 8;
      count_left = queue_count - 4'd1;
    end
  end

  // the decoder's take is known late, so every amount is shifted ahead and picked at the end
  always_comb begin
    bits_kept = '0;
    marks_kept = '0;
    count_kept = '0;
    for (int k = 0; k < 16; k++) begin
      bits_kept = bits_kept | ({CODE_BUF_W{take_hot[k]}} & (bits_in << k));
      marks_kept = marks_kept | ({CODE_BUF_W{take_hot[k]}} & (marks_in << k));
      count_kept = count_kept | ({6{take_hot[k]}} & (count_in - 6'(k)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_bits <= '0;
      code_marks <= '0;
      code_count <= 6'd0;
      fetch_word <= 9'd0;
      in_flight <= 2'd0;
      sampled <= 1'b0;
      returned <= 1'b0;
      queue <= 64'd0;
      queue_count <= 4'd0;
      position <= 11'd0;
      after_ff <= 1'b0;
      ones <= 1'b0;
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else if (start) begin
      code_bits <= '0;
      code_marks <= '0;
      code_count <= 6'd0;
      fetch_word <= 9'd0;
      in_flight <= 2'd0;
      sampled <= 1'b0;
      returned <= 1'b0;
      queue <= 64'd0;
      queue_count <= 4'd0;
      position <= 11'd0;
      after_ff <= 1'b0;
      ones <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      code_bits <= bits_kept;
      code_marks <= marks_kept;
      code_count <= count_kept;

      rd_en <= issue;
      if (issue) begin
        rd_addr <= fetch_word[7:0];
        fetch_word <= fetch_word + 9'd1;
      end
      // the read data reaches the pin register two edges after the request
      sampled <= rd_en;
      returned <= sampled;
      in_flight <= in_flight + 2'(issue) - 2'(returned);

      queue <= queue_left;
      queue_count <= count_left;
      if (returned) begin
        queue <= queue_left | (64'(rd_data) << (int'(count_left) * 8));
        queue_count <= count_left + 4'd4;
      end

      if (insert) begin
        if (marker) begin
          ones <= 1'b1;
        end
        if (consume || past_end) begin
          position <= position + 11'd1;
          after_ff <= next_byte == 8'hFF;
        end
      end
    end
  end

endmodule
