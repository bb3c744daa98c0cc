module lg_lane_array #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [8:0]   cur_count,
  input  logic [8:0]   prev_count,
  output logic         busy,

  // current descriptor bank
  output logic         query_read,
  output logic [7:0]   query_addr,
  input  logic [255:0] query_word,

  // previous descriptor bank
  output logic         ref_read,
  output logic [7:0]   ref_addr,
  input  logic [255:0] ref_word,

  // results, one a cycle
  output logic         res_valid,
  output logic [7:0]   res_query,
  output logic [8:0]   res_best_dist,
  output logic [7:0]   res_best_index,
  output logic [8:0]   res_second_dist
);

  localparam int GROUPS = lg_pkg::match_groups(LANES);
  localparam int READS = 256 * GROUPS;

  // lane 0 holds its final result for group g in the cycle at offset 5 of group g + 1
  localparam int RESULT_OFFSET = 5;
  localparam int LAST_CYCLE = READS + RESULT_OFFSET + LANES;
  localparam int CYCLE_BITS = $clog2(LAST_CYCLE + 1);

  logic                  control_clk;
  logic                  result_clk;

  logic [CYCLE_BITS-1:0] cycle;
  logic [CYCLE_BITS-1:0] next_cycle;
  logic [CYCLE_BITS-9:0] group;
  logic                  group_end;
  logic                  more_reads;
  logic                  more_lanes;
  logic                  next_reading;
  logic                  next_query_slot;
  logic [8:0]            query_index;
  logic [8:0]            next_query_index;
  logic [LANES-1:0]      load_select;
  logic                  load_valid;
  logic                  reference_valid;

  logic [7:0]            tag_index;
  logic                  tag_first;
  logic                  tag_counted;

  logic [LANES-1:0]      result_select;
  logic                  result_slot;
  logic [8:0]            result_index;
  logic                  result_valid;
  logic [8:0]            result_best;
  logic [8:0]            result_second;
  logic [7:0]            result_best_index;

  logic [LANES:0]          lane_valid;
  logic [LANES:0][255:0]   lane_reference;
  logic [LANES:0][7:0]     lane_index;
  logic [LANES:0]          lane_first;
  logic [LANES:0]          lane_counted;
  logic [LANES-1:0][8:0]   lane_best;
  logic [LANES-1:0][8:0]   lane_second;
  logic [LANES-1:0][7:0]   lane_best_index;

  lg_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | start | busy),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // schedule
  assign next_cycle = start ? '0 : cycle + 1'b1;
  assign group = cycle[CYCLE_BITS-1:8];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
      ref_read <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      ref_read <= 1'b1;
    end else begin
      if (cycle == CYCLE_BITS'(LAST_CYCLE)) begin
        busy <= 1'b0;
      end
      if (cycle == CYCLE_BITS'(READS - 1)) begin
        ref_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= next_cycle;
    end
  end

  // decodes of the cycle count, registered a cycle early to keep them off the query read path
  always_ff @(posedge control_clk) begin
    if (rst) begin
      group_end <= 1'b0;
      more_reads <= 1'b0;
      more_lanes <= 1'b0;
    end else begin
      group_end <= next_cycle[7:0] == 8'd255;
      more_reads <= next_cycle < CYCLE_BITS'(READS - 1);
      more_lanes <= next_cycle[7:0] < 8'(LANES - 1);
    end
  end

  assign ref_addr = cycle[7:0];

  // query reads, one for each lane at the start of its group; the load slots of one group
  // past the end clear every lane's query valid, so lanes idle in the next frame see no edge
  assign next_reading = start || (busy && more_reads);
  assign next_query_slot = next_reading && (start || group_end || more_lanes);

  always_comb begin
    if (start) begin
      next_query_index = '0;
    end else if (group_end) begin
      next_query_index = 9'(group) + 9'd1;
    end else begin
      next_query_index = query_index + 9'(GROUPS);
    end
  end

  always_ff @(posedge control_clk) begin
    if (next_query_slot) begin
      query_index <= next_query_index;
    end
  end

  assign query_addr = query_index[7:0];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      query_read <= 1'b0;
      load_select <= '0;
      load_valid <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      query_read <= next_query_slot && next_query_index < cur_count;
      for (int k = 0; k < LANES; k++) begin
        load_select[k] <= busy && cycle < CYCLE_BITS'(READS + LANES) && cycle[7:0] == 8'(k);
      end
      load_valid <= query_read;
      reference_valid <= ref_read;
    end
  end

  // tags of the reference at lane 0's distance stage, four cycles after its read
  assign tag_index = cycle[7:0] - 8'd4;
  assign tag_first = tag_index == 8'd0;
  assign tag_counted = 9'(tag_index) < prev_count;

  // lanes
  assign lane_valid[0] = reference_valid;
  assign lane_reference[0] = ref_word;
  assign lane_index[0] = tag_index;
  assign lane_first[0] = tag_first;
  assign lane_counted[0] = tag_counted;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lg_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .load            (load_select[k]),
      .load_valid      (load_valid),
      .query_word      (query_word),
      .valid_in        (lane_valid[k]),
      .reference_in    (lane_reference[k]),
      .valid_out       (lane_valid[k+1]),
      .reference_out   (lane_reference[k+1]),
      .index_in        (lane_index[k]),
      .first_in        (lane_first[k]),
      .counted_in      (lane_counted[k]),
      .index_out       (lane_index[k+1]),
      .first_out       (lane_first[k+1]),
      .counted_out     (lane_counted[k+1]),
      .best_distance   (lane_best[k]),
      .second_distance (lane_second[k]),
      .best_index      (lane_best_index[k])
    );
  end

  // result select, lane k at offset RESULT_OFFSET + k of the next group
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      result_select[k] = busy && group != '0 && cycle[7:0] == 8'(RESULT_OFFSET + k);
    end
  end

  assign result_slot = |result_select;

  always_ff @(posedge control_clk) begin
    if (cycle[7:0] == 8'(RESULT_OFFSET - 1)) begin
      result_index <= 9'(group) - 9'd1;
    end else if (result_slot) begin
      result_index <= result_index + 9'(GROUPS);
    end
  end

  assign result_valid = result_slot && result_index < cur_count;

  always_comb begin
    result_best = '0;
    result_second = '0;
    result_best_index = '0;
    for (int k = 0; k < LANES; k++) begin
      result_best = result_best | (lane_best[k] & {9{result_select[k]}});
      result_second = result_second | (lane_second[k] & {9{result_select[k]}});
      result_best_index = result_best_index | (lane_best_index[k] & {8{result_select[k]}});
    end
  end

  // result registers
  always_ff @(posedge control_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  lg_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_query <= result_index[7:0];
    res_best_dist <= result_best;
    res_best_index <= result_best_index;
    res_second_dist <= result_second;
  end

endmodule
