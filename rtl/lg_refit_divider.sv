module lg_refit_divider (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               step,
  input  logic signed [83:0] numerator,
  input  logic signed [39:0] divisor,
  output logic signed [39:0] quotient,
  output logic               overflow
);

  logic        negative;
  logic [39:0] divisor_magnitude;
  logic [39:0] remainder;
  logic [38:0] shifter;
  logic [83:0] numerator_magnitude;
  logic [39:0] divisor_load;
  logic [40:0] trial;
  logic [40:0] difference;
  logic        divider_clk;

  assign numerator_magnitude = numerator[83] ? 84'(-numerator) : numerator;
  assign divisor_load = divisor[39] ? 40'(-divisor) : divisor;

  // restoring step
  assign trial = {remainder, shifter[38]};
  assign difference = trial - {1'b0, divisor_magnitude};

  lg_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | step),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (load) begin
      negative <= numerator[83] ^ divisor[39];
      divisor_magnitude <= divisor_load;
      overflow <= numerator_magnitude[83:39] >= {5'd0, divisor_load};
      remainder <= numerator_magnitude[78:39];
      shifter <= numerator_magnitude[38:0];
    end else if (!difference[40]) begin
      remainder <= difference[39:0];
      shifter <= {shifter[37:0], 1'b1};
    end else begin
      remainder <= trial[39:0];
      shifter <= {shifter[37:0], 1'b0};
    end
  end

  assign quotient = negative ? -$signed({1'b0, shifter}) : $signed({1'b0, shifter});

endmodule
