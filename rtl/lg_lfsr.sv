module lg_lfsr #(
  parameter logic [31:0] MASK = 32'h8020_0003,
  parameter int STEPS = 16
) (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] seed,
  input  logic        advance,
  output logic [31:0] state,
  output logic [31:0] ahead
);

  // right-shifting galois form, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] step(input logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? MASK : 32'd0);
  endfunction

  always_comb begin
    ahead = state;
    for (int i = 0; i < STEPS; i++) begin
      ahead = step(ahead);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state <= seed;
    end else if (advance) begin
      state <= ahead;
    end
  end

endmodule
