module lg_refit_multiplier #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic signed [17:0]  a,
  input  logic signed [39:0]  b,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic signed [57:0]  product,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                pending_valid,
  output logic [TAG_BITS-1:0] pending_tag
);

  localparam int ROWS = 18;

  logic                operand_valid;
  logic                next_valid;
  logic                reduced_valid;
  logic [TAG_BITS-1:0] next_tag;
  logic [TAG_BITS-1:0] reduced_tag;
  logic signed [17:0]  a_reg;
  logic signed [39:0]  b_reg;
  logic [TAG_BITS-1:0] operand_tag;
  logic [57:0]         row [ROWS];
  logic [8:0][57:0]    low_rows;
  logic [8:0][57:0]    high_rows;
  logic [57:0]         low_sum_next;
  logic [57:0]         low_carry_next;
  logic [57:0]         high_sum_next;
  logic [57:0]         high_carry_next;
  logic [57:0]         final_sum_next;
  logic [57:0]         final_carry_next;
  logic [57:0]         final_sum;
  logic [57:0]         final_carry;
  logic [29:0]         lower_product_next;
  logic [28:0]         lower_product;
  logic                lower_carry;
  logic [57:29]        upper_sum;
  logic [57:29]        upper_carry;
  logic                operand_clk;
  logic                partial_clk;
  logic                reduced_clk;
  logic                product_clk;
  logic                valid_clk;

  function automatic logic [57:0] majority(input logic [57:0] x, input logic [57:0] y,
                                           input logic [57:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // nine rows to two in four carry-save levels
  task automatic compress_nine(input logic [8:0][57:0] r, output logic [57:0] sum,
                               output logic [57:0] carry);
    logic [57:0] level1 [6];
    logic [57:0] level2 [4];
    logic [57:0] level3 [3];
    for (int g = 0; g < 3; g++) begin
      level1[2*g] = r[3*g] ^ r[3*g+1] ^ r[3*g+2];
      level1[2*g+1] = majority(r[3*g], r[3*g+1], r[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    sum = level3[0] ^ level3[1] ^ level3[2];
    carry = majority(level3[0], level3[1], level3[2]);
  endtask

  // stage valids
  lg_clock_gate u_gate_valid (
    .clk       (clk),
    .enable    (in_valid | operand_valid | next_valid | reduced_valid | out_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      next_valid <= 1'b0;
      reduced_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      next_valid <= operand_valid;
      reduced_valid <= next_valid;
      out_valid <= reduced_valid;
    end
  end

  // operands
  lg_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_reg <= a;
    b_reg <= b;
    operand_tag <= in_tag;
  end

  // partial product rows, the top one negative
  always_comb begin
    for (int r = 0; r < ROWS - 1; r++) begin
      row[r] = a_reg[r] ? 58'(b_reg) << r : '0;
    end
    row[ROWS-1] = a_reg[17] ? {~b_reg[39], ~b_reg, 17'h1ffff} : '0;

    // the +1 of the negated top row goes into the free bit 0 of row 1
    row[1][0] = a_reg[17];

    for (int r = 0; r < 9; r++) begin
      low_rows[r] = row[r];
      high_rows[r] = row[r+9];
    end
    compress_nine(low_rows, low_sum_next, low_carry_next);
    compress_nine(high_rows, high_sum_next, high_carry_next);
  end

  // four to two
  always_comb begin
    logic [57:0] middle_sum;
    logic [57:0] middle_carry;
    middle_sum = low_sum_next ^ low_carry_next ^ high_sum_next;
    middle_carry = majority(low_sum_next, low_carry_next, high_sum_next);
    final_sum_next = middle_sum ^ middle_carry ^ high_carry_next;
    final_carry_next = majority(middle_sum, middle_carry, high_carry_next);
  end

  // eighteen rows reduced to one carry-save pair
  lg_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    final_sum <= final_sum_next;
    final_carry <= final_carry_next;
    next_tag <= operand_tag;
  end

  lg_clock_gate u_gate_reduced (
    .clk       (clk),
    .enable    (next_valid),
    .scan_en   (scan_en),
    .gated_clk (reduced_clk)
  );

  // The carry-propagate add is split at bit 29 over this stage and the next. A single 58-bit add was mapped
  // as a carry chain longer than the cycle once the unit's area recovery had relaxed it.
  assign lower_product_next = {1'b0, final_sum[28:0]} + {1'b0, final_carry[28:0]};

  always_ff @(posedge reduced_clk) begin
    lower_product <= lower_product_next[28:0];
    lower_carry <= lower_product_next[29];
    upper_sum <= final_sum[57:29];
    upper_carry <= final_carry[57:29];
    reduced_tag <= next_tag;
  end

  // upper half; the tag of the next product is visible a cycle ahead
  assign pending_valid = reduced_valid;
  assign pending_tag = reduced_tag;

  lg_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (reduced_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= $signed({upper_sum + upper_carry + 29'(lower_carry), lower_product});
    out_tag <= reduced_tag;
  end

endmodule
