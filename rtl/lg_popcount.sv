module lg_popcount (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chunk_enable,
  input  logic         quarter_enable,
  input  logic [255:0] bits,
  output logic [8:0]   count
);

  logic             chunk_clk;
  logic             quarter_clk;
  logic [15:0][3:0] chunk_sum;
  logic [15:0][3:0] chunk_count;
  logic [4:0]       tail_sum;
  logic [4:0]       tail_count;
  logic [3:0][6:0]  quarter_sum;
  logic [3:0][6:0]  quarter_count;

  lg_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (chunk_enable),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  lg_clock_gate u_quarter_gate (
    .clk       (clk),
    .enable    (quarter_enable),
    .scan_en   (scan_en),
    .gated_clk (quarter_clk)
  );

  // fifteen bits per chunk, the count of which fits four bits, and sixteen in the tail
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      chunk_sum[c] = '0;
      for (int b = 0; b < 15; b++) begin
        chunk_sum[c] = chunk_sum[c] + 4'(bits[15 * c + b]);
      end
    end
    tail_sum = '0;
    for (int b = 240; b < 256; b++) begin
      tail_sum = tail_sum + 5'(bits[b]);
    end
  end

  always_ff @(posedge chunk_clk) begin
    chunk_count <= chunk_sum;
    tail_count <= tail_sum;
  end

  // four chunks per quarter, the tail in the last
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] = 7'(chunk_count[4 * q]) + 7'(chunk_count[4 * q + 1]) + 7'(chunk_count[4 * q + 2]) + 7'(chunk_count[4 * q + 3])
                     + (q == 3 ? 7'(tail_count) : 7'd0);
    end
  end

  always_ff @(posedge quarter_clk) begin
    quarter_count <= quarter_sum;
  end

  assign count = 9'(quarter_count[0]) + 9'(quarter_count[1]) + 9'(quarter_count[2]) + 9'(quarter_count[3]);

endmodule
