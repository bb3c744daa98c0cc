// SLVT version of the same gate, which the routing ECO puts on late port gates
module ICGx8DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx2_ASAP7_75t_R gate (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE),
    .GCLK(GCLK)
  );

endmodule
