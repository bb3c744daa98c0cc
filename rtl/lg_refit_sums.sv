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
  // width of each sum, from the bounds of its moment
  function automatic int sum_bits(input int index);
    case (index)
      0, 1, 2: return 41;
      3: return 42;
      4, 5, 7, 8: return 25;
      6: return 10;
      9, 10, 11, 12: return 41;
      13, 14, 15, 16, 17, 18: return 57;
      19, 20: return 58;
      default: return 74;
    endcase
  endfunction

  logic signed [73:0] value [SUMS];

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    logic                   sum_clk;
    localparam int BITS = sum_bits(s);
    logic signed [BITS-1:0] sum;

    lg_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_index == 5'(s)),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= write_value[BITS-1:0];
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
