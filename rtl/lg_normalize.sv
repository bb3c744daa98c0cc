module lg_normalize #(
  parameter int IN_BITS = 54,
  parameter int OUT_BITS = 17,
  parameter int SHIFT_BITS = $clog2(IN_BITS + 1)
) (
  input  logic [IN_BITS-1:0]    magnitude,
  output logic [OUT_BITS-1:0]   mantissa,
  output logic [SHIFT_BITS-1:0] shift
);

  // the shift is the position of the leading one within magnitude[IN_BITS-1:OUT_BITS-1], 0 if none
  localparam int SPAN = IN_BITS - OUT_BITS + 1;
  localparam int LEVELS = (SPAN > 1) ? $clog2(SPAN) : 1;
  localparam int WIDTH = 1 << LEVELS;

  logic [WIDTH-1:0]  found [LEVELS+1];
  logic [LEVELS-1:0] position [LEVELS+1][WIDTH];

  // leading one, halving the span at each level
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      found[l] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        position[l][i] = '0;
      end
    end
    found[0] = WIDTH'(magnitude[IN_BITS-1:OUT_BITS-1]);
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH / 2; i++) begin
        found[l+1][i] = found[l][2*i+1] | found[l][2*i];
        if (found[l][2*i+1]) begin
          position[l+1][i] = position[l][2*i+1] | LEVELS'(1 << l);
        end else begin
          position[l+1][i] = position[l][2*i];
        end
      end
    end
  end

  assign shift = SHIFT_BITS'(position[LEVELS][0]);

  logic [IN_BITS-1:0] shifted;

  assign shifted = magnitude >> shift;
  assign mantissa = shifted[OUT_BITS-1:0];

endmodule
