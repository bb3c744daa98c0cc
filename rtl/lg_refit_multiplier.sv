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
  output logic [TAG_BITS-1:0] out_tag
);

  logic                operand_valid;
  logic                partial_valid;
  logic signed [17:0]  a_reg;
  logic signed [39:0]  b_reg;
  logic [TAG_BITS-1:0] operand_tag;
  logic [TAG_BITS-1:0] partial_tag;
  logic signed [46:0]  partial_low;
  logic signed [46:0]  partial_mid;
  logic signed [46:0]  partial_high;
  logic                operand_clk;
  logic                partial_clk;
  logic                product_clk;
  logic                valid_clk;

  // stage valids
  lg_clock_gate u_gate_valid (
    .clk       (clk),
    .enable    (in_valid | operand_valid | partial_valid | out_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid <= partial_valid;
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

  // three 6 x 40 partial products, the top one signed
  lg_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= $signed({1'b0, a_reg[5:0]}) * b_reg;
    partial_mid <= $signed({1'b0, a_reg[11:6]}) * b_reg;
    partial_high <= $signed(a_reg[17:12]) * b_reg;
    partial_tag <= operand_tag;
  end

  // sum of the partial products
  lg_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 58'(partial_low) + (58'(partial_mid) <<< 6) + (58'(partial_high) <<< 12);
    out_tag <= partial_tag;
  end

endmodule
