module lg_refit_sums (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [23:0]        read_select,
  output logic signed [73:0] read_value,
  input  logic               write,
  input  logic [4:0]         write_index,
  input  logic signed [83:0] write_value
);

  localparam int SUMS = 24;
  localparam int BITS [SUMS] = '{
    41, 41, 41, 42,
    25, 25, 10, 25, 25,
    41, 41, 41, 41,
    57, 57, 57, 57, 57, 57,
    58, 58, 74, 74, 74
  };

  logic signed [73:0] value [SUMS];

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    logic                   sum_clk;
    logic signed [BITS[s]-1:0] sum;

    lg_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_index == 5'(s)),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= write_value[BITS[s]-1:0];
    end

    assign value[s] = 74'(sum);
  end

  // one-hot and-or read, not a priority chain
  always_comb begin
    read_value = '0;
    for (int s = 0; s < SUMS; s++) begin
      read_value = read_value | (value[s] & {74{read_select[s]}});
    end
  end

endmodule
