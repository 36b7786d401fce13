module tie_high (
  output logic high
);

  sg13g2_tiehi u_cell (
    .L_HI(high)
  );

endmodule
