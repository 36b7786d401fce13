module top_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            feeder_parked,
  input  logic            gather_empty,
  input  logic [3:0]      lane_idle,
  input  logic [3:0]      lane_out_valid,
  input  logic [3:0][3:0] lane_fail,

  output logic            hold,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [7:0]      bist_addr,
  output logic            bist_wbit,
  output logic            bist_ebit,
  output logic            bist_clear,
  output logic            done,
  output logic [15:0]     fail
);

  // the lane status flops trail the last word sent to a lane by a few cycles,
  // so the array must look quiet this long before the memories are taken
  localparam logic [4:0] QUIET_CYCLES = 5'd8;
  localparam logic [4:0] SWITCH_CYCLES = 5'd2;
  // covers the lane's retiming, read and compare stages after the last read
  localparam logic [4:0] FLUSH_CYCLES = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FLUSH,
    LEAVE
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic        wait_over;
  logic        quiet;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_half;
  logic        element_down;
  logic        element_reads;
  logic        element_writes;
  logic        read_bit;
  logic        write_bit;
  logic        op_read;
  logic        op_write;
  logic        address_done;
  logic        march_done;

  assign quiet = feeder_parked & gather_empty & (&lane_idle) & ~(|lane_out_valid);
  assign wait_over = wait_count == 5'd0;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign read_bit = (element == 3'd2) | (element == 3'd4);
  assign write_bit = (element == 3'd1) | (element == 3'd3);
  assign op_read = element_reads & ~write_half;
  assign op_write = ~element_reads | write_half;
  assign address_done = ~element_reads | ~element_writes | write_half;
  assign march_done = address_done & (address == 8'hff) & (element == 3'd5);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 5'd0;
      element <= 3'd0;
      address <= 8'd0;
      write_half <= 1'b0;
      done <= 1'b0;
      fail <= 16'd0;
    end else begin
      done <= 1'b0;
      if (~wait_over) begin
        wait_count <= wait_count - 5'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            wait_count <= QUIET_CYCLES;
          end
        end

        DRAIN: begin
          if (~quiet) begin
            wait_count <= QUIET_CYCLES;
          end else if (wait_over) begin
            state <= ENTER;
            wait_count <= SWITCH_CYCLES;
          end
        end

        ENTER: begin
          if (wait_over) begin
            state <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            write_half <= 1'b0;
          end
        end

        MARCH: begin
          if (march_done) begin
            state <= FLUSH;
            wait_count <= FLUSH_CYCLES;
          end else if (address_done) begin
            write_half <= 1'b0;
            address <= address + 8'd1;
            if (address == 8'hff) begin
              element <= element + 3'd1;
            end
          end else begin
            write_half <= 1'b1;
          end
        end

        FLUSH: begin
          if (wait_over) begin
            state <= LEAVE;
            wait_count <= SWITCH_CYCLES;
            for (int lane = 0; lane < 4; lane++) begin
              fail[4*lane +: 4] <= lane_fail[lane];
            end
          end
        end

        LEAVE: begin
          if (wait_over) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory port, one operation a cycle; men stays low through enter, flush and leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_wbit <= 1'b0;
      bist_ebit <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) | (state == MARCH) | (state == FLUSH);
      bist_men <= state == MARCH;
      bist_wen <= (state == MARCH) & op_write;
      bist_ren <= (state == MARCH) & op_read;
      bist_addr <= element_down ? ~address : address;
      bist_wbit <= write_bit;
      bist_ebit <= read_bit;
      bist_clear <= state == ENTER;
    end
  end

  assign hold = state != IDLE;

endmodule
