module lane_update
  import t1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  plane,

  input  logic        wb_valid,
  input  logic [2:0]  wb_stripe,
  input  logic [4:0]  wb_column,
  input  logic [15:0] wb_state,
  input  logic [3:0]  wb_new,
  input  logic [3:0]  wb_refined,
  input  logic [3:0]  wb_refbit,


  output logic        state_wen,
  output logic [7:0]  state_addr,
  output logic [15:0] state_din,
  output logic        mag_wen,
  output logic [7:0]  mag_addr,
  output logic [47:0] mag_din,
  output logic [47:0] mag_bm,
  output logic        idle
);

  logic [11:0] plane_bit;
  logic [47:0] mask;
  logic [47:0] data;

  assign plane_bit = 12'd1 << plane;

  // a new significance writes all twelve planes, a refinement one
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (wb_new[r]) begin
        mask[r*12 +: 12] = 12'hFFF;
        data[r*12 +: 12] = plane_bit;
      end else if (wb_refined[r]) begin
        mask[r*12 +: 12] = plane_bit;
        data[r*12 +: 12] = wb_refbit[r] ? plane_bit : 12'd0;
      end else begin
        mask[r*12 +: 12] = 12'd0;
        data[r*12 +: 12] = 12'd0;
      end
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_wen <= 1'b0;
      mag_wen <= 1'b0;
      state_addr <= 8'd0;
      mag_addr <= 8'd0;
    end else begin
      state_wen <= wb_valid;
      mag_wen <= wb_valid & (mask != 48'd0);
      if (wb_valid) begin
        state_addr <= {wb_stripe, wb_column};
        mag_addr <= {wb_stripe, wb_column};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      state_din <= wb_state;
      mag_din <= data;
      mag_bm <= mask;
    end
  end

  assign idle = ~state_wen & ~mag_wen & ~wb_valid;

endmodule
