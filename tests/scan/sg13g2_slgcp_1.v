// Clock gate with test enable, for netlists whose other cells come from Liberty

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;

  reg enable;

  always @(*)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
