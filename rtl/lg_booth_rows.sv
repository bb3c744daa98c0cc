module lg_booth_rows #(
  parameter int DIGITS = 9,
  parameter int MULTIPLICAND_BITS = 18,
  parameter int WIDTH = 36
) (
  input  logic [DIGITS-1:0][2:0]       digits,
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  output logic [DIGITS:0][WIDTH-1:0]   rows
);

  localparam int PP_BITS = MULTIPLICAND_BITS + 1;

  // the sign of each partial product is inverted and the sign extension
  // replaced by one constant, which shares the last row with the negate bits
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (PP_BITS - 1 + 2 * i < WIDTH) begin
        total = total - (WIDTH'(1) << (PP_BITS - 1 + 2 * i));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = extension_constant();

  if (2 * DIGITS - 2 >= PP_BITS - 1) begin : g_overlap
    $error("lg_booth_rows: negate bits overlap the extension constant");
  end

  logic [PP_BITS-1:0] single;
  logic [PP_BITS-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_BITS-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [PP_BITS-1:0] partial;

    assign partial = ((single & {PP_BITS{digits[i][0]}}) | (double & {PP_BITS{digits[i][1]}}))
                     ^ {PP_BITS{digits[i][2]}};
    assign rows[i] = WIDTH'({~partial[PP_BITS-1], partial[PP_BITS-2:0]}) << (2 * i);
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_last_row
    if (b % 2 == 0 && b / 2 < DIGITS) begin : g_negate
      assign rows[DIGITS][b] = digits[b/2][2];
    end else begin : g_constant
      assign rows[DIGITS][b] = CONSTANT[b];
    end
  end

endmodule
