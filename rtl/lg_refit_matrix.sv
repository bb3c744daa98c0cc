module lg_refit_matrix (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rotate,
  input  logic [7:0]         write,
  input  logic signed [39:0] write_value,
  input  logic [2:0]         row_a,
  input  logic [2:0]         row_b,
  output logic signed [39:0] head_a,
  output logic signed [39:0] head_b
);

  localparam int ROWS = 8;
  localparam int COLUMNS = 9;

  logic signed [39:0] head [ROWS];
  logic               body_clk;

  // every row turns by one column on rotate, so all rows show the same column
  lg_clock_gate u_gate_body (
    .clk       (clk),
    .enable    (rotate),
    .scan_en   (scan_en),
    .gated_clk (body_clk)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic               head_clk;
    logic [COLUMNS-1:0][39:0] word;

    lg_clock_gate u_gate_head (
      .clk       (clk),
      .enable    (rotate | write[r]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      word[0] <= write[r] ? write_value : word[1];
    end

    always_ff @(posedge body_clk) begin
      for (int c = 1; c < COLUMNS - 1; c++) begin
        word[c] <= word[c+1];
      end
      word[COLUMNS-1] <= word[0];
    end

    assign head[r] = $signed(word[0]);
  end

  // a head written while rotating would be lost
  always_ff @(posedge clk) begin
    if (rotate) begin
      assert (write == '0);
    end
  end

  assign head_a = head[row_a];
  assign head_b = head[row_b];

endmodule
