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
  output logic [ACC_BITS-1:0] acc
);

  localparam int HALF = A_BITS / 2;
  localparam int PART_BITS = HALF + B_BITS;

  // half products
  logic [PART_BITS-1:0] part0_low;
  logic [PART_BITS-1:0] part0_high;
  logic [PART_BITS-1:0] part1_low;
  logic [PART_BITS-1:0] part1_high;
  logic                 negate0_q;
  logic                 negate1_q;
  logic                 high0_q;
  logic                 high1_q;
  logic                 first_q;

  always_ff @(posedge clk) begin
    part0_low <= PART_BITS'(a0[HALF-1:0] * b0);
    part0_high <= PART_BITS'(a0[A_BITS-1:HALF] * b0);
    part1_low <= PART_BITS'(a1[HALF-1:0] * b1);
    part1_high <= PART_BITS'(a1[A_BITS-1:HALF] * b1);
    negate0_q <= negate0;
    negate1_q <= negate1;
    high0_q <= high0;
    high1_q <= high1;
    first_q <= first;
  end

  // accumulate, negating by inversion with the two ones added as carries
  logic [ACC_BITS-1:0] term0_low;
  logic [ACC_BITS-1:0] term0_high;
  logic [ACC_BITS-1:0] term1_low;
  logic [ACC_BITS-1:0] term1_high;
  logic [ACC_BITS-1:0] base;
  logic [ACC_BITS-1:0] carries;

  always_comb begin
    term0_low = ACC_BITS'(part0_low) << (high0_q ? CHUNK_SHIFT : 0);
    term0_high = ACC_BITS'(part0_high) << (HALF + (high0_q ? CHUNK_SHIFT : 0));
    term1_low = ACC_BITS'(part1_low) << (high1_q ? CHUNK_SHIFT : 0);
    term1_high = ACC_BITS'(part1_high) << (HALF + (high1_q ? CHUNK_SHIFT : 0));
    term0_low = term0_low ^ {ACC_BITS{negate0_q}};
    term0_high = term0_high ^ {ACC_BITS{negate0_q}};
    term1_low = term1_low ^ {ACC_BITS{negate1_q}};
    term1_high = term1_high ^ {ACC_BITS{negate1_q}};
    base = first_q ? '0 : acc;
    carries = ACC_BITS'({negate0_q, 1'b0}) + ACC_BITS'({negate1_q, 1'b0});
  end

  always_ff @(posedge clk) begin
    acc <= base + term0_low + term0_high + term1_low + term1_high + carries;
  end

endmodule
