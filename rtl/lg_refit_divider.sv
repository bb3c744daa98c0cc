module lg_refit_divider (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               prepare,
  input  logic               step,
  input  logic signed [83:0] numerator,
  input  logic signed [39:0] divisor,
  output logic signed [39:0] quotient,
  output logic               overflow
);

  logic        negative;
  logic        first;
  logic [39:0] divisor_magnitude;
  logic [4:0]  numerator_high;
  logic [39:0] remainder;
  logic [38:0] shifter;
  logic [83:0] numerator_word;
  logic [83:0] numerator_magnitude;
  logic [39:0] divisor_word;
  logic [40:0] trial;
  logic [40:0] difference;
  logic        divider_clk;

  // the operands are loaded as they come and turned into magnitudes in the next cycle
  assign numerator_word = {numerator_high, remainder, shifter};
  assign numerator_magnitude = numerator_word[83] ? 84'(-numerator_word) : numerator_word;
  assign divisor_word = divisor_magnitude[39] ? 40'(-divisor_magnitude) : divisor_magnitude;

  // restoring step
  assign trial = {remainder, shifter[38]};
  assign difference = trial - {1'b0, divisor_magnitude};

  lg_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | prepare | step),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  // the overflow compare runs in the first step, from the magnitudes
  always_ff @(posedge divider_clk) begin
    first <= prepare;
    if (step && first) begin
      overflow <= {numerator_high, remainder} >= {5'd0, divisor_magnitude};
    end

    if (load) begin
      negative <= numerator[83] ^ divisor[39];
      divisor_magnitude <= divisor;
      {numerator_high, remainder, shifter} <= numerator;
    end else if (prepare) begin
      divisor_magnitude <= divisor_word;
      {numerator_high, remainder, shifter} <= numerator_magnitude;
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
