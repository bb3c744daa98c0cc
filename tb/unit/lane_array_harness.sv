module lane_array_harness #(
  parameter int LANES = 8
) (
  input  logic clk,
  output logic done,
  output logic failed
);

  localparam int GROUPS = lg_pkg::match_groups(LANES);
  localparam int READS = 256 * GROUPS;
  localparam int CASES = 7;
  localparam int CASE_LINES = 513;
  localparam int ARRAY_CYCLES = READS + LANES + 6;
  localparam int WRITER_CYCLES = ARRAY_CYCLES + 4;
  localparam int RESET_AFTER = 1000;

  logic         rst;
  logic         start;
  logic [8:0]   cur_count;
  logic [8:0]   prev_count;
  logic [3:0]   ratio;
  logic [8:0]   dist_limit;

  logic         array_busy;
  logic         query_read;
  logic [7:0]   query_addr;
  logic [255:0] query_word;
  logic         ref_read;
  logic [7:0]   ref_addr;
  logic [255:0] ref_word;
  logic         res_valid;
  logic [7:0]   res_query;
  logic [8:0]   res_best_dist;
  logic [7:0]   res_best_index;
  logic [8:0]   res_second_dist;

  logic         writer_busy;
  logic [8:0]   match_count;
  logic         cur_coord_read;
  logic [7:0]   cur_coord_addr;
  logic [31:0]  cur_coord_word;
  logic         prev_coord_read;
  logic [7:0]   prev_coord_addr;
  logic [31:0]  prev_coord_word;
  logic         match_we;
  logic [7:0]   match_addr;
  logic [63:0]  match_wdata;
  logic [63:0]  match_rdata;

  logic [255:0] descriptors [512];
  logic [31:0]  coordinates [512];
  logic [63:0]  params [CASES];
  logic [63:0]  expected [CASES * CASE_LINES];
  string        case_names [CASES] = '{"full", "features_200", "features_128", "features_1",
                                       "features_0", "references_100", "references_0"};

  int           errors;
  int           case_index;
  int           base;
  logic         counting;
  logic         check_gates;
  logic         check_quiet;
  logic         quiet_edges;
  int           ref_reads;
  int           query_reads;
  int           results;
  int           array_cycles;
  int           writer_cycles;
  int           address_edges;
  int           result_edges;
  int           check_edges;
  int           word_edges;
  int           passing;
  logic [LANES-1:0] lane_error;

  // units under test
  lg_lane_array #(
    .LANES (LANES)
  ) u_array (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .start           (start),
    .cur_count       (cur_count),
    .prev_count      (prev_count),
    .busy            (array_busy),
    .query_read      (query_read),
    .query_addr      (query_addr),
    .query_word      (query_word),
    .ref_read        (ref_read),
    .ref_addr        (ref_addr),
    .ref_word        (ref_word),
    .res_valid       (res_valid),
    .res_query       (res_query),
    .res_best_dist   (res_best_dist),
    .res_best_index  (res_best_index),
    .res_second_dist (res_second_dist)
  );

  lg_match_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .start           (start),
    .ratio           (ratio),
    .dist_limit      (dist_limit),
    .busy            (writer_busy),
    .match_count     (match_count),
    .res_valid       (res_valid),
    .res_query       (res_query),
    .res_best_dist   (res_best_dist),
    .res_best_index  (res_best_index),
    .res_second_dist (res_second_dist),
    .cur_coord_read  (cur_coord_read),
    .cur_coord_addr  (cur_coord_addr),
    .cur_coord_word  (cur_coord_word),
    .prev_coord_read (prev_coord_read),
    .prev_coord_addr (prev_coord_addr),
    .prev_coord_word (prev_coord_word),
    .match_we        (match_we),
    .match_addr      (match_addr),
    .match_wdata     (match_wdata)
  );

  // memories
  lg_sram #(.WORDS(256), .BITS(256)) u_cur_desc (
    .clk   (clk),
    .ce    (query_read),
    .we    (1'b0),
    .addr  (query_addr),
    .wdata ('0),
    .rdata (query_word)
  );

  lg_sram #(.WORDS(256), .BITS(256)) u_prev_desc (
    .clk   (clk),
    .ce    (ref_read),
    .we    (1'b0),
    .addr  (ref_addr),
    .wdata ('0),
    .rdata (ref_word)
  );

  lg_sram #(.WORDS(256), .BITS(32)) u_cur_coord (
    .clk   (clk),
    .ce    (cur_coord_read),
    .we    (1'b0),
    .addr  (cur_coord_addr),
    .wdata ('0),
    .rdata (cur_coord_word)
  );

  lg_sram #(.WORDS(256), .BITS(32)) u_prev_coord (
    .clk   (clk),
    .ce    (prev_coord_read),
    .we    (1'b0),
    .addr  (prev_coord_addr),
    .wdata ('0),
    .rdata (prev_coord_word)
  );

  lg_sram #(.WORDS(256), .BITS(64)) u_match (
    .clk   (clk),
    .ce    (match_we),
    .we    (match_we),
    .addr  (match_addr),
    .wdata (match_wdata),
    .rdata (match_rdata)
  );

  function automatic logic [63:0] fill_word(int index);
    return {32'hF111_0000 | 32'(index), 32'(case_index)};
  endfunction

  // stream checks
  always @(negedge clk) begin
    if (counting) begin
      if (ref_read) begin
        if (ref_addr != 8'(ref_reads)) begin
          errors++;
          $display("lanes %0d %s: reference read %0d at address %0d", LANES, case_names[case_index], ref_reads, ref_addr);
        end
        ref_reads++;
      end
      if (query_read) begin
        if (9'(query_addr) >= cur_count) begin
          errors++;
          $display("lanes %0d %s: query read at %0d beyond the count", LANES, case_names[case_index], query_addr);
        end
        query_reads++;
      end
      if (res_valid) begin
        if (results >= 256 || {16'(res_query), 16'(res_best_dist), 16'(res_second_dist), 16'(res_best_index)} != expected[base + 1 + results]) begin
          errors++;
          if (errors < 10) begin
            $display("lanes %0d %s: result %0d query %0d best %0d second %0d index %0d, expected %h", LANES, case_names[case_index], results,
                     res_query, res_best_dist, res_second_dist, res_best_index, expected[base + 1 + results]);
          end
        end
        results++;
      end
      if (match_we && !writer_busy) begin
        errors++;
        $display("lanes %0d %s: match written after busy fell", LANES, case_names[case_index]);
      end
      if (array_busy) begin
        array_cycles++;
      end
      if (writer_busy) begin
        writer_cycles++;
      end
    end
  end

  always @(posedge u_writer.address_clk) begin
    if (counting) begin
      address_edges++;
    end
  end

  always @(posedge u_array.result_clk) begin
    if (counting) begin
      result_edges++;
    end
  end

  always @(posedge u_writer.check_clk) begin
    if (counting) begin
      check_edges++;
    end
  end

  always @(posedge u_writer.word_clk) begin
    if (counting) begin
      word_edges++;
    end
  end

  always @(negedge clk) begin
    if (counting && u_writer.pass) begin
      passing++;
    end
  end

  // gated clock edges of every lane
  for (genvar k = 0; k < LANES; k++) begin : g_probe
    int control_edges = 0;
    int query_edges = 0;
    int reference_edges = 0;
    int chunk_edges = 0;
    int quarter_edges = 0;
    int distance_edges = 0;
    int update_edges = 0;
    int active_groups;
    logic error = 1'b0;

    always @(posedge u_array.g_lane[k].u_lane.control_clk) if (counting) control_edges++;
    always @(posedge u_array.g_lane[k].u_lane.query_clk) if (counting) query_edges++;
    always @(posedge u_array.g_lane[k].u_lane.reference_clk) if (counting) reference_edges++;
    always @(posedge u_array.g_lane[k].u_lane.u_popcount.chunk_clk) if (counting) chunk_edges++;
    always @(posedge u_array.g_lane[k].u_lane.u_popcount.quarter_clk) if (counting) quarter_edges++;
    always @(posedge u_array.g_lane[k].u_lane.distance_clk) if (counting) distance_edges++;
    always @(posedge u_array.g_lane[k].u_lane.update_clk) if (counting) update_edges++;

    always @(posedge counting) begin
      control_edges = 0;
      query_edges = 0;
      reference_edges = 0;
      chunk_edges = 0;
      quarter_edges = 0;
      distance_edges = 0;
      update_edges = 0;
      error = 1'b0;
    end

    // idle lanes see no edge at all, active lanes one per valid reference
    always @(posedge check_gates) begin
      active_groups = int'(cur_count) - k * GROUPS;
      if (active_groups < 0) begin
        active_groups = 0;
      end
      if (active_groups > GROUPS) begin
        active_groups = GROUPS;
      end
      error = query_edges != active_groups
           || reference_edges != 256 * active_groups
           || chunk_edges != 256 * active_groups
           || quarter_edges != 256 * active_groups
           || distance_edges != 256 * active_groups
           || update_edges != 256 * active_groups
           || (active_groups == 0 && control_edges != 0);
      if (error) begin
        $display("lanes %0d %s: lane %0d gate edges query %0d reference %0d chunk %0d quarter %0d distance %0d update %0d control %0d, active groups %0d",
                 LANES, case_names[case_index], k, query_edges, reference_edges, chunk_edges, quarter_edges, distance_edges, update_edges,
                 control_edges, active_groups);
      end
    end

    // power-up state that only the reset clears
    initial begin
      u_array.g_lane[k].u_lane.query_valid = 1'b1;
    end

    // after a reset or a frame every lane is idle, and after a reset it sees no edge
    always @(posedge check_quiet) begin
      if (u_array.g_lane[k].u_lane.query_valid || u_array.g_lane[k].u_lane.stage_valid != '0
          || (quiet_edges && control_edges + query_edges + reference_edges + chunk_edges + quarter_edges + distance_edges + update_edges != 0)) begin
        error = 1'b1;
        $display("lanes %0d: lane %0d not idle", LANES, k);
      end
    end

    assign lane_error[k] = error;
  end

  task automatic expect_quiet(string where, logic edges);
    quiet_edges = edges;
    check_quiet = 1'b1;
    @(negedge clk);
    check_quiet = 1'b0;
    if (lane_error != '0 || array_busy || writer_busy || ref_read || query_read || res_valid || cur_coord_read || prev_coord_read
        || match_we || u_array.load_select != '0 || u_writer.check_valid || u_writer.coord_pending) begin
      errors++;
      $display("lanes %0d: not idle %s (%b %b %b %b %b %b %b %b %b %b %b %b)", LANES, where, lane_error != '0, array_busy, writer_busy, ref_read,
               query_read, res_valid, cur_coord_read, prev_coord_read, match_we, u_array.load_select != '0, u_writer.check_valid,
               u_writer.coord_pending);
    end
  endtask

  task automatic clear_counters();
    ref_reads = 0;
    query_reads = 0;
    results = 0;
    array_cycles = 0;
    writer_cycles = 0;
    address_edges = 0;
    result_edges = 0;
    check_edges = 0;
    word_edges = 0;
    passing = 0;
  endtask

  task automatic set_case(int index);
    case_index = index;
    base = index * CASE_LINES;
    cur_count = params[index][56:48];
    prev_count = params[index][40:32];
    ratio = params[index][19:16];
    dist_limit = params[index][8:0];
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // reset in mid-run
  task automatic run_reset();
    set_case(0);
    pulse_start();
    repeat (RESET_AFTER) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    clear_counters();
    counting = 1'b1;
    repeat (300) @(negedge clk);
    expect_quiet("after a reset in mid-run", 1'b1);
    counting = 1'b0;
    if (array_busy || writer_busy || ref_reads != 0 || query_reads != 0 || results != 0 || address_edges != 0 || word_edges != 0
        || result_edges != 0 || check_edges != 0) begin
      errors++;
      $display("lanes %0d: activity after reset in mid-run", LANES);
    end
    for (int k = 0; k < LANES; k++) begin
      if (u_array.load_select[k]) begin
        errors++;
      end
    end
  endtask

  task automatic run_case(int index);
    int case_errors;
    int expected_reads;
    int expected_results;
    int expected_matches;
    case_errors = errors;
    set_case(index);
    expected_reads = int'(expected[base][63:48]);
    expected_results = int'(expected[base][47:32]);
    expected_matches = int'(expected[base][31:16]);
    for (int i = 0; i < 256; i++) begin
      u_match.g_256x64.u_macro.mem[i] = fill_word(i);
    end
    clear_counters();
    counting = 1'b1;
    pulse_start();
    while (array_busy || writer_busy) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    expect_quiet("after the frame", 1'b0);
    counting = 1'b0;
    check_gates = 1'b1;
    @(negedge clk);
    check_gates = 1'b0;
    if (lane_error != '0) begin
      errors++;
    end

    // counts and durations
    if (ref_reads != expected_reads || expected_reads != READS || query_reads != int'(cur_count) || results != expected_results
        || result_edges != expected_results || check_edges != expected_results) begin
      errors++;
      $display("lanes %0d %s: %0d reference reads, %0d query reads, %0d results, expected %0d, %0d, %0d", LANES, case_names[index],
               ref_reads, query_reads, results, expected_reads, cur_count, expected_results);
    end
    if (array_cycles != ARRAY_CYCLES || writer_cycles != WRITER_CYCLES) begin
      errors++;
      $display("lanes %0d %s: busy for %0d and %0d cycles, expected %0d and %0d", LANES, case_names[index],
               array_cycles, writer_cycles, ARRAY_CYCLES, WRITER_CYCLES);
    end
    if (int'(match_count) != expected_matches || address_edges != expected_matches || word_edges != expected_matches
        || passing != expected_matches) begin
      errors++;
      $display("lanes %0d %s: match count %0d, address edges %0d, word edges %0d, passing %0d, expected %0d", LANES, case_names[index],
               match_count, address_edges, word_edges, passing, expected_matches);
    end

    // match RAM
    for (int i = 0; i < 256; i++) begin
      logic [63:0] want;
      want = i < expected_matches ? expected[base + 257 + i] : fill_word(i);
      if (u_match.g_256x64.u_macro.mem[i] != want) begin
        errors++;
        if (errors < 20) begin
          $display("lanes %0d %s: match word %0d is %h, expected %h", LANES, case_names[index], i, u_match.g_256x64.u_macro.mem[i], want);
        end
      end
    end

    $display("lanes %0d %s: %0d results, %0d matches, %0d reference reads, %s", LANES, case_names[index], results, match_count,
             ref_reads, errors == case_errors ? "ok" : "FAILED");
  endtask

  initial begin
    done = 1'b0;
    failed = 1'b0;
    errors = 0;
    counting = 1'b0;
    check_gates = 1'b0;
    check_quiet = 1'b0;
    quiet_edges = 1'b0;
    rst = 1'b1;
    start = 1'b0;
    case_index = 0;
    set_case(0);
    u_array.ref_read = 1'b1;
    u_array.query_read = 1'b1;
    u_writer.match_we = 1'b1;
    u_writer.cur_coord_read = 1'b1;
    $readmemh("tests/cases/hamming/descriptors.hex", descriptors);
    $readmemh("tests/cases/hamming/coordinates.hex", coordinates);
    $readmemh("tests/cases/hamming/params.hex", params);
    $readmemh($sformatf("tests/cases/hamming/expect_lanes%0d.hex", LANES), expected);
    for (int i = 0; i < 256; i++) begin
      u_cur_desc.g_256x256.u_macro.mem[i] = descriptors[i];
      u_prev_desc.g_256x256.u_macro.mem[i] = descriptors[256 + i];
      u_cur_coord.g_256x32.u_macro.mem[i] = coordinates[i];
      u_prev_coord.g_256x32.u_macro.mem[i] = coordinates[256 + i];
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    expect_quiet("after reset", 1'b0);

    run_reset();
    for (int c = 0; c < CASES; c++) begin
      run_case(c);
    end

    failed = errors != 0;
    done = 1'b1;
  end

endmodule
