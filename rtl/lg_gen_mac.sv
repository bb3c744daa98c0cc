module lg_gen_mac #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 17,
  parameter int ACC_BITS = 54,
  parameter int CHUNK_SHIFT = 18
) (
  input  logic                clk,
  input  logic [A_BITS-1:0]   a0,
  input  logic [B_BITS-1:0]   b0,
  input  logic                negate0,
  input  logic                high0,
  input  logic [A_BITS-1:0]   a1,
  input  logic [B_BITS-1:0]   b1,
  input  logic                negate1,
  input  logic                high1,
  input  logic                first,
  output logic [ACC_BITS-1:0] magnitude,
  output logic                negative
);

  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int TERMS = 7;
  localparam int TREE_ROWS = (B_BITS > TERMS) ? B_BITS : TERMS;

  function automatic int rows_after(int inputs, int levels);
    int n;
    n = inputs;
    for (int l = 0; l < levels; l++) begin
      if (n > 2) begin
        n = n - n / 3;
      end
    end
    return n;
  endfunction

  function automatic int level_count(int inputs);
    int n;
    int l;
    n = inputs;
    l = 0;
    while (n > 2) begin
      n = n - n / 3;
      l++;
    end
    return l;
  endfunction

  // carry-save trees, two for the products and one for the accumulator
  logic [2:0][TREE_ROWS-1:0][ACC_BITS-1:0] tree_rows;
  logic [2:0][1:0][ACC_BITS-1:0]           tree_sums;

  for (genvar t = 0; t < 3; t++) begin : g_tree
    localparam int INPUTS = (t < 2) ? B_BITS : TERMS;
    localparam int LEVELS = level_count(INPUTS);

    logic [LEVELS:0][INPUTS-1:0][ACC_BITS-1:0] level;

    assign level[0] = tree_rows[t][INPUTS-1:0];

    // each level adds rows in groups of three, the rest pass through
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int N = rows_after(INPUTS, l);
      localparam int GROUPS = N / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [ACC_BITS-1:0] a;
        logic [ACC_BITS-1:0] b;
        logic [ACC_BITS-1:0] c;
        logic [ACC_BITS-1:0] carry;

        assign a = level[l][3*g];
        assign b = level[l][3*g+1];
        assign c = level[l][3*g+2];
        assign carry = (a & b) | (a & c) | (b & c);
        assign level[l+1][2*g] = a ^ b ^ c;
        assign level[l+1][2*g+1] = {carry[ACC_BITS-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < N; r++) begin : g_pass
        assign level[l+1][r-GROUPS] = level[l][r];
      end

      for (genvar r = N - GROUPS; r < INPUTS; r++) begin : g_unused
        assign level[l+1][r] = '0;
      end
    end

    assign tree_sums[t] = level[LEVELS][1:0];
  end

  // stage 1: unsigned products in carry-save form, exact because every row is positive
  always_comb begin
    tree_rows[0] = '0;
    tree_rows[1] = '0;
    for (int i = 0; i < B_BITS; i++) begin
      tree_rows[0][i] = ACC_BITS'(a0 & {A_BITS{b0[i]}}) << i;
      tree_rows[1][i] = ACC_BITS'(a1 & {A_BITS{b1[i]}}) << i;
    end
  end

  logic [1:0][PRODUCT_BITS-1:0] product0;
  logic [1:0][PRODUCT_BITS-1:0] product1;
  logic                         negate0_q;
  logic                         negate1_q;
  logic                         high0_q;
  logic                         high1_q;
  logic                         first_q;

  always_ff @(posedge clk) begin
    product0[0] <= tree_sums[0][0][PRODUCT_BITS-1:0];
    product0[1] <= tree_sums[0][1][PRODUCT_BITS-1:0];
    product1[0] <= tree_sums[1][0][PRODUCT_BITS-1:0];
    product1[1] <= tree_sums[1][1][PRODUCT_BITS-1:0];
    negate0_q <= negate0;
    negate1_q <= negate1;
    high0_q <= high0;
    high1_q <= high1;
    first_q <= first;
  end

  // stage 2: carry-save accumulate, negating by inversion with the four ones added as a short row
  logic [ACC_BITS-1:0]          acc_sum;
  logic [ACC_BITS-1:0]          acc_carry;
  logic [TERMS-1:0][ACC_BITS-1:0] terms;

  always_comb begin
    terms[0] = first_q ? '0 : acc_sum;
    terms[1] = first_q ? '0 : acc_carry;
    for (int k = 0; k < 2; k++) begin
      terms[2+k] = (ACC_BITS'(product0[k]) << (high0_q ? CHUNK_SHIFT : 0)) ^ {ACC_BITS{negate0_q}};
      terms[4+k] = (ACC_BITS'(product1[k]) << (high1_q ? CHUNK_SHIFT : 0)) ^ {ACC_BITS{negate1_q}};
    end
    terms[6] = ACC_BITS'({negate0_q & negate1_q, negate0_q ^ negate1_q, 1'b0});
  end

  always_comb begin
    tree_rows[2] = '0;
    tree_rows[2][TERMS-1:0] = terms;
  end

  always_ff @(posedge clk) begin
    acc_sum <= tree_sums[2][0];
    acc_carry <= tree_sums[2][1];
  end

  // stage 3: the sum and the sum less one side by side, since -v = ~(v - 1)
  logic [ACC_BITS-1:0] total;
  logic [ACC_BITS-1:0] total_less;
  logic [ACC_BITS-1:0] less_sum;
  logic [ACC_BITS-1:0] less_carry;

  assign total = acc_sum + acc_carry;
  assign less_sum = ~(acc_sum ^ acc_carry);
  assign less_carry = {acc_sum[ACC_BITS-2:0] | acc_carry[ACC_BITS-2:0], 1'b0};
  assign total_less = less_sum + less_carry;

  // both are registered and the magnitude is selected after the register, away from the carry chain
  logic [ACC_BITS-1:0] total_q;
  logic [ACC_BITS-1:0] total_less_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    total_less_q <= total_less;
  end

  assign negative = total_q[ACC_BITS-1];
  assign magnitude = negative ? ~total_less_q : total_q;

endmodule
