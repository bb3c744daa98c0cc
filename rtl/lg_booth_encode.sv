module lg_booth_encode #(
  parameter int BITS = 17,
  parameter int DIGITS = (BITS + 1) / 2
) (
  input  logic [BITS-1:0]       value,
  output logic [DIGITS-1:0][2:0] digits
);

  logic [2*DIGITS:0] extended;

  assign extended = (2 * DIGITS + 1)'(signed'({value, 1'b0}));

  // radix-4 digit as {negate, two, one}
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = extended[2*i];
    assign middle = extended[2*i+1];
    assign high = extended[2*i+2];
    assign digits[i][0] = middle ^ low;
    assign digits[i][1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[i][2] = high;
  end

endmodule
