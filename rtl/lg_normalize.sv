module lg_normalize #(
  parameter int IN_BITS = 54,
  parameter int OUT_BITS = 17,
  parameter int SHIFT_BITS = $clog2(IN_BITS + 1)
) (
  input  logic [IN_BITS-1:0]    magnitude,
  output logic [OUT_BITS-1:0]   mantissa,
  output logic [SHIFT_BITS-1:0] shift
);

  logic [SHIFT_BITS-1:0] length;

  // bit length of the magnitude
  always_comb begin
    length = '0;
    for (int i = 0; i < IN_BITS; i++) begin
      if (magnitude[i]) begin
        length = SHIFT_BITS'(i + 1);
      end
    end
  end

  assign shift = (length > SHIFT_BITS'(OUT_BITS)) ? length - SHIFT_BITS'(OUT_BITS) : '0;

  logic [IN_BITS-1:0] shifted;

  assign shifted = magnitude >> shift;
  assign mantissa = shifted[OUT_BITS-1:0];

endmodule
