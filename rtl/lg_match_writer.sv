module lg_match_writer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [3:0]  ratio,
  input  logic [8:0]  dist_limit,
  output logic        busy,
  output logic [8:0]  match_count,

  // lane array results
  input  logic        res_valid,
  input  logic [7:0]  res_query,
  input  logic [8:0]  res_best_dist,
  input  logic [7:0]  res_best_index,
  input  logic [8:0]  res_second_dist,

  // coordinate banks
  output logic        cur_coord_read,
  output logic [7:0]  cur_coord_addr,
  input  logic [31:0] cur_coord_word,
  output logic        prev_coord_read,
  output logic [7:0]  prev_coord_addr,
  input  logic [31:0] prev_coord_word,

  // match RAM
  output logic        match_we,
  output logic [7:0]  match_addr,
  output logic [63:0] match_wdata
);

  // the lane array's last result is on res_* in cycle 256 * groups + 5 + LANES after start
  localparam int GROUPS = lg_pkg::match_groups(LANES);
  localparam int LAST_CYCLE = 256 * GROUPS + 5 + LANES + 4;
  localparam int CYCLE_BITS = $clog2(LAST_CYCLE + 1);

  logic                  control_clk;
  logic                  check_clk;
  logic                  address_clk;
  logic                  word_clk;

  logic [CYCLE_BITS-1:0] cycle;
  logic                  check_valid;
  logic [12:0]           check_product;
  logic [8:0]            check_best;
  logic                  check_near;
  logic [7:0]            check_query;
  logic [7:0]            check_index;
  logic                  pass;
  logic                  coord_pending;

  lg_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | start | busy),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // fixed duration
  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (cycle == CYCLE_BITS'(LAST_CYCLE)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst || start) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // ratio test, split over two cycles because the product and the compare do not fit in one
  lg_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (res_valid),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_product <= ratio * res_second_dist;
    check_best <= res_best_dist;
    check_near <= res_best_dist < dist_limit;
    check_query <= res_query;
    check_index <= res_best_index;
  end

  assign pass = check_valid && check_near && {check_best, 4'b0000} < check_product;

  // coordinate reads
  always_ff @(posedge control_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      cur_coord_read <= 1'b0;
      prev_coord_read <= 1'b0;
      coord_pending <= 1'b0;
    end else begin
      check_valid <= res_valid;
      cur_coord_read <= pass;
      prev_coord_read <= pass;
      coord_pending <= cur_coord_read;
    end
  end

  lg_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (pass),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    cur_coord_addr <= check_query;
    prev_coord_addr <= check_index;
  end

  // match write
  lg_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (coord_pending),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    match_wdata <= {cur_coord_word, prev_coord_word};
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      match_we <= 1'b0;
      match_count <= '0;
    end else begin
      match_we <= coord_pending;
      if (start) begin
        match_count <= '0;
      end else if (match_we) begin
        match_count <= match_count + 1'b1;
      end
    end
  end

  assign match_addr = match_count[7:0];

endmodule
