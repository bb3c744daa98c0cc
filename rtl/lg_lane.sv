module lg_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // query load from the current bank
  input  logic         load,
  input  logic         load_valid,
  input  logic [255:0] query_word,

  // reference chain
  input  logic         valid_in,
  input  logic [255:0] reference_in,
  output logic         valid_out,
  output logic [255:0] reference_out,

  // reference tags at the distance stage
  input  logic [7:0]   index_in,
  input  logic         first_in,
  input  logic         counted_in,
  output logic [7:0]   index_out,
  output logic         first_out,
  output logic         counted_out,

  // top two
  output logic [8:0]   best_distance,
  output logic [8:0]   second_distance,
  output logic [7:0]   best_index
);

  logic         control_clk;
  logic         query_clk;
  logic         reference_clk;
  logic         distance_clk;
  logic         update_clk;

  logic         query_valid;
  logic         query_valid_next;
  logic         reference_enable;
  logic [3:0]   stage_valid;

  logic [255:0] query;
  logic [255:0] reference;
  logic [8:0]   count;
  logic [8:0]   distance;
  logic [7:0]   index;
  logic         first;
  logic         counted;

  logic         closer;
  logic         runner_up;
  logic [8:0]   second_next;

  // valid bits
  assign query_valid_next = load ? load_valid : query_valid;
  assign reference_enable = valid_in & query_valid_next;

  lg_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | (query_valid_next ^ query_valid) | reference_enable | (|stage_valid)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      query_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      query_valid <= query_valid_next;
      stage_valid <= {stage_valid[2:0], reference_enable};
    end
  end

  // query and reference registers
  lg_clock_gate u_query_gate (
    .clk       (clk),
    .enable    (load & load_valid),
    .scan_en   (scan_en),
    .gated_clk (query_clk)
  );

  always_ff @(posedge query_clk) begin
    query <= query_word;
  end

  lg_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (reference_enable),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= reference_in;
  end

  assign valid_out = stage_valid[0];
  assign reference_out = reference;

  // distance
  lg_popcount u_popcount (
    .clk            (clk),
    .scan_en        (scan_en),
    .chunk_enable   (stage_valid[0]),
    .quarter_enable (stage_valid[1]),
    .bits           (query ^ reference),
    .count          (count)
  );

  lg_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  // a reference beyond the previous count gets a distance that never updates
  always_ff @(posedge distance_clk) begin
    distance <= counted_in ? count : 9'd511;
    index <= index_in;
    first <= first_in;
    counted <= counted_in;
  end

  assign index_out = index;
  assign first_out = first;
  assign counted_out = counted;

  // top-two update
  lg_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  // the first reference of a group always replaces the best; its index is 0, which is also the
  // index kept when no reference counts, and 511 stands in for a missing second
  assign closer = first | (distance < best_distance);
  assign runner_up = distance < second_distance;

  always_comb begin
    if (closer) begin
      second_next = best_distance;
    end else if (runner_up) begin
      second_next = distance;
    end else begin
      second_next = second_distance;
    end
  end

  always_ff @(posedge update_clk) begin
    if (closer) begin
      best_distance <= distance;
      best_index <= index;
    end
    second_distance <= second_next | {9{first}};
  end

endmodule
