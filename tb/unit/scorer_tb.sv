module scorer_tb;

  localparam int MAX_CASES = 64;
  localparam int CYCLES = 4614;
  localparam int CYCLE_LIMIT = 5000;
  localparam int HYP_READS = 127;
  localparam string DIR = "tests/cases/scorer/";

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [8:0] match_count = '0;
  logic [11:0] inlier_t = '0;
  logic [15:0] centre_x = '0;
  logic [15:0] centre_y = '0;

  always #1 clk = ~clk;

  logic match_read;
  logic [7:0] match_addr;
  logic [63:0] match_word;
  logic hyp_read;
  logic [5:0] hyp_addr;
  logic [255:0] hyp_word;
  logic busy;
  logic [5:0] winner;
  logic winner_degenerate;
  logic [255:0] inlier_mask;
  logic [8:0] inlier_count;

  lg_scorer dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .start             (start),
    .match_count       (match_count),
    .inlier_t          (inlier_t),
    .centre_x          (centre_x),
    .centre_y          (centre_y),
    .match_read        (match_read),
    .match_addr        (match_addr),
    .match_word        (match_word),
    .hyp_read          (hyp_read),
    .hyp_addr          (hyp_addr),
    .hyp_word          (hyp_word),
    .busy              (busy),
    .winner            (winner),
    .winner_degenerate (winner_degenerate),
    .inlier_mask       (inlier_mask),
    .inlier_count      (inlier_count)
  );

  // memories, filled through their ports while the scorer is idle
  logic fill_match;
  logic fill_hyp;
  logic [7:0] fill_addr;
  logic [63:0] fill_match_word;
  logic [255:0] fill_hyp_word;

  logic [63:0] match_rdata;
  logic [255:0] hyp_rdata;

  lg_sram #(.WORDS(256), .BITS(64)) u_match_ram (
    .clk   (clk),
    .ce    (fill_match | match_read),
    .we    (fill_match),
    .addr  (fill_match ? fill_addr : match_addr),
    .wdata (fill_match_word),
    .rdata (match_rdata)
  );

  lg_sram #(.WORDS(64), .BITS(256)) u_hyp_ram (
    .clk   (clk),
    .ce    (fill_hyp | hyp_read),
    .we    (fill_hyp),
    .addr  (fill_hyp ? fill_addr[5:0] : hyp_addr),
    .wdata (fill_hyp_word),
    .rdata (hyp_rdata)
  );

  // a word not read in the cycle before is stale or random, so using it shows up
  logic match_read_last;
  logic hyp_read_last;
  logic [63:0] match_stale;
  logic [255:0] hyp_stale;

  always @(posedge clk) begin
    match_read_last <= match_read;
    hyp_read_last <= hyp_read;
    if (match_read_last) begin
      match_stale <= match_rdata;
    end else if ($urandom_range(3) == 0) begin
      match_stale <= {$urandom, $urandom};
    end
    if (hyp_read_last) begin
      hyp_stale <= hyp_rdata;
    end else if ($urandom_range(3) == 0) begin
      hyp_stale <= {8{$urandom}};
    end
  end

  assign match_word = match_read_last ? match_rdata : match_stale;
  assign hyp_word = hyp_read_last ? hyp_rdata : hyp_stale;

  // vectors
  logic [56:0] config_line [MAX_CASES];
  logic [255:0] hyp_lines [MAX_CASES*64];
  logic [63:0] match_lines [MAX_CASES*256];
  logic [39:0] result_lines [MAX_CASES];
  logic [255:0] mask_lines [MAX_CASES];
  logic [7:0] key_lines [MAX_CASES*6*64];
  logic [63:0] kept_lines [MAX_CASES*6];

  int errors = 0;
  int case_index;
  int block_seen;
  int busy_cycles;
  int match_reads;
  int hyp_reads;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL case %0d: %s", case_index, text);
    end
  endtask

  task automatic fill(input int c);
    @(negedge clk);
    fill_match = 1'b1;
    for (int j = 0; j < 256; j++) begin
      fill_addr = 8'(j);
      fill_match_word = match_lines[c*256+j];
      @(negedge clk);
    end
    fill_match = 1'b0;
    fill_hyp = 1'b1;
    for (int h = 0; h < 64; h++) begin
      fill_addr = 8'(h);
      fill_hyp_word = hyp_lines[c*64+h];
      @(negedge clk);
    end
    fill_hyp = 1'b0;
    {match_count, inlier_t, centre_x, centre_y} = config_line[c][52:0];
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      fail("busy not raised after start");
    end
  endtask

  // survivors and cumulative keys after every block
  always @(posedge clk) begin
    if (!rst && dut.rank_done) begin
      for (int i = 0; i < 64; i++) begin
        if (dut.keys[i] !== key_lines[(case_index*6+block_seen)*64+i]) begin
          fail($sformatf("block %0d key %0d is %02x, model %02x", block_seen, i,
                         dut.keys[i], key_lines[(case_index*6+block_seen)*64+i]));
        end
      end
      if (dut.rank_kept !== kept_lines[case_index*6+block_seen]) begin
        fail($sformatf("block %0d kept %016x, model %016x", block_seen, dut.rank_kept,
                       kept_lines[case_index*6+block_seen]));
      end
      block_seen++;
    end
  end

  // read order: slots of each block for every survivor in index order, then all slots for the winner
  int match_order[$];
  int hyp_order[$];

  task automatic expect_reads(input int c);
    int count;
    logic [63:0] survivors;
    count = int'(config_line[c][52:44]);
    match_order.delete();
    hyp_order.delete();
    survivors = '1;
    for (int b = 0; b < 6; b++) begin
      for (int h = 0; h < 64; h++) begin
        if (survivors[h]) begin
          hyp_order.push_back(h);
          for (int k = 0; k < 32; k++) begin
            if (32 * b + k < count) begin
              match_order.push_back(32 * b + k);
            end
          end
        end
      end
      survivors = kept_lines[c*6+b];
    end
    for (int h = 0; h < 64; h++) begin
      if (survivors[h]) begin
        hyp_order.push_back(h);
      end
    end
    for (int j = 0; j < count; j++) begin
      match_order.push_back(j);
    end
  endtask

  // work counted while busy, nothing read while idle
  always @(posedge clk) begin
    if (!rst) begin
      if (busy) begin
        busy_cycles++;
      end
      if (match_read) begin
        if (match_reads < match_order.size() && int'(match_addr) != match_order[match_reads]) begin
          fail($sformatf("match read %0d at %0d, expected %0d", match_reads, match_addr,
                         match_order[match_reads]));
        end
        match_reads++;
      end
      if (hyp_read) begin
        if (hyp_reads < hyp_order.size() && int'(hyp_addr) != hyp_order[hyp_reads]) begin
          fail($sformatf("hypothesis read %0d at %0d, expected %0d", hyp_reads, hyp_addr,
                         hyp_order[hyp_reads]));
        end
        hyp_reads++;
      end
      if (!busy && (match_read || hyp_read)) begin
        fail("memory read while idle");
      end
    end
  end

  task automatic run_case(input int c);
    logic [39:0] expected;
    case_index = c;
    block_seen = 0;
    busy_cycles = 0;
    match_reads = 0;
    hyp_reads = 0;
    expect_reads(c);
    fill(c);
    pulse_start();

    // the configuration is taken at start, so it may change during the run
    {match_count, inlier_t, centre_x, centre_y} = {$urandom, $urandom};
    while (busy) begin
      @(negedge clk);
    end
    expected = result_lines[c];
    if (busy_cycles != CYCLES || busy_cycles > CYCLE_LIMIT) begin
      fail($sformatf("busy for %0d cycles, expected %0d", busy_cycles, CYCLES));
    end
    if (block_seen != 6) begin
      fail($sformatf("%0d blocks ranked", block_seen));
    end
    if (hyp_reads != HYP_READS || match_reads != int'(expected[39:24])) begin
      fail($sformatf("%0d hypothesis and %0d match reads, expected %0d and %0d",
                     hyp_reads, match_reads, HYP_READS, expected[39:24]));
    end

    // results hold until the next start
    for (int k = 0; k < 8; k++) begin
      if (winner !== expected[5:0] || winner_degenerate !== expected[8]
          || inlier_count !== expected[20:12] || inlier_mask !== mask_lines[c] || busy !== 1'b0) begin
        fail($sformatf("result winner %0d deg %0b count %0d mask %064x, model %0d %0b %0d %064x",
                       winner, winner_degenerate, inlier_count, inlier_mask,
                       expected[5:0], expected[8], expected[20:12], mask_lines[c]));
        break;
      end
      @(negedge clk);
    end
  endtask

  int cases;
  int limit;

  initial begin
    fill_match = 1'b0;
    fill_hyp = 1'b0;
    fill_addr = '0;
    fill_match_word = '0;
    fill_hyp_word = '0;
    for (int c = 0; c < MAX_CASES; c++) begin
      config_line[c] = '0;
    end
    $readmemh({DIR, "config.hex"}, config_line);
    $readmemh({DIR, "hyp.hex"}, hyp_lines);
    $readmemh({DIR, "match.hex"}, match_lines);
    $readmemh({DIR, "result.hex"}, result_lines);
    $readmemh({DIR, "mask.hex"}, mask_lines);
    $readmemh({DIR, "keys.hex"}, key_lines);
    $readmemh({DIR, "kept.hex"}, kept_lines);
    cases = 0;
    while (cases < MAX_CASES && config_line[cases][56]) begin
      cases++;
    end
    if ($value$plusargs("cases=%d", limit) && limit < cases) begin
      cases = limit;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (busy !== 1'b0 || match_read !== 1'b0 || hyp_read !== 1'b0 || match_addr !== '0 || hyp_addr !== '0
        || winner !== '0 || winner_degenerate !== 1'b0 || inlier_count !== '0) begin
      fail("outputs not cleared by reset");
    end
    if ($test$plusargs("reset_only")) begin
      cases = 0;
      $finish;
    end

    // reset in mid-run, then the same case from the start
    case_index = 0;
    fill(0);
    pulse_start();
    repeat (2000) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    if (busy !== 1'b0 || match_read !== 1'b0 || hyp_read !== 1'b0) begin
      fail("scorer still active after reset");
    end
    repeat (20) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      run_case(c);
      $display("case %0d: winner %0d, degenerate %0b, inliers %0d, %0d cycles",
               c, winner, winner_degenerate, inlier_count, busy_cycles);
    end

    if (cases == 0) begin
      fail("no cases read");
    end
    $finish;
  end

  // the verdict comes last, after the simulator's own message on $finish
  final begin
    $display("%0d cases", cases);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
  end

endmodule
