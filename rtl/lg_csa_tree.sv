module lg_csa_tree #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 36
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int levels);
    int n;
    n = INPUTS;
    for (int l = 0; l < levels; l++) begin
      if (n > OUTPUTS) begin
        n = n - n / 3;
      end
    end
    return n;
  endfunction

  function automatic int level_count();
    int n;
    int l;
    n = INPUTS;
    l = 0;
    while (n > OUTPUTS) begin
      n = n - n / 3;
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = level_count();

  if (OUTPUTS < 2 || rows_after(LEVELS) != OUTPUTS) begin : g_outputs
    $error("lg_csa_tree: %0d rows do not reduce to %0d", INPUTS, OUTPUTS);
  end

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] level;

  assign level[0] = rows;

  // each level adds rows in groups of three, the rest pass through
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_after(l);
    localparam int GROUPS = N / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;

      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = {carry, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < N; r++) begin : g_pass
      assign level[l+1][r-GROUPS] = level[l][r];
    end

    for (genvar r = N - GROUPS; r < INPUTS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  assign reduced = level[LEVELS][OUTPUTS-1:0];

endmodule
