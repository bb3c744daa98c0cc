// behavioral stand-in for the strong clock gate that the port clock copies use
module ICGx8DC_ASAP7_75t_L (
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
