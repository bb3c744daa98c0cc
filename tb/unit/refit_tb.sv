module refit_tb;

  localparam int BUSY_CYCLES = 12080;
  localparam int CASES = 10;
  localparam string NAMES [CASES] = '{
    "exact_256", "four_inliers", "three_inliers", "noisy",
    "collinear", "extreme", "shift", "empty", "outliers", "small_cluster"
  };

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [255:0] inlier_mask = '0;
  logic [8:0]   inlier_count = '0;
  logic [15:0]  centre_x = '0;
  logic [15:0]  centre_y = '0;
  logic         match_read;
  logic [7:0]   match_addr;
  logic [63:0]  match_word;
  logic         busy;
  logic         solved;
  logic [215:0] h_mant;
  logic [7:0]   h_exp;

  logic         load_we = 1'b0;
  logic [7:0]   load_addr = '0;
  logic [63:0]  load_data = '0;

  logic [255:0] vector [260];
  int           errors = 0;
  int           busy_cycles;
  int           first_busy_cycles = -1;

  always #5 clk = ~clk;

  lg_sram #(
    .WORDS (256),
    .BITS  (64)
  ) u_match_ram (
    .clk   (clk),
    .ce    (load_we | match_read),
    .we    (load_we),
    .addr  (load_we ? load_addr : match_addr),
    .wdata (load_data),
    .rdata (match_word)
  );

  lg_refit u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .inlier_mask  (inlier_mask),
    .inlier_count (inlier_count),
    .centre_x     (centre_x),
    .centre_y     (centre_y),
    .match_read   (match_read),
    .match_addr   (match_addr),
    .match_word   (match_word),
    .busy         (busy),
    .solved       (solved),
    .h_mant       (h_mant),
    .h_exp        (h_exp)
  );

  // the refit never reads while the testbench loads the ram
  always @(posedge clk) begin
    if (load_we && match_read) begin
      $display("FAIL match read during load");
      $finish;
    end
  end

  task automatic run_case(input string name);
    logic [224:0] expected;
    $readmemh($sformatf("tests/cases/refit/%s.hex", name), vector);

    // matches into the ram
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      load_we = 1'b1;
      load_addr = 8'(a);
      load_data = vector[a][63:0];
    end
    @(negedge clk);
    load_we = 1'b0;
    inlier_mask = vector[256];
    centre_x = vector[257][31:16];
    centre_y = vector[257][15:0];
    inlier_count = vector[258][8:0];
    expected = vector[259][224:0];

    // one refit
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    busy_cycles = 0;
    while (busy) begin
      busy_cycles++;
      @(negedge clk);
      if (busy_cycles > 20000) begin
        $display("FAIL %s: busy does not fall", name);
        $finish;
      end
    end

    if (first_busy_cycles < 0) begin
      first_busy_cycles = busy_cycles;
    end
    if (busy_cycles != first_busy_cycles || (BUSY_CYCLES != 0 && busy_cycles != BUSY_CYCLES)) begin
      $display("%s: busy for %0d cycles, expected %0d", name, busy_cycles,
               BUSY_CYCLES != 0 ? BUSY_CYCLES : first_busy_cycles);
      errors++;
    end
    if (solved !== expected[224] || h_exp !== expected[223:216] || h_mant !== expected[215:0]) begin
      $display("%s: solved %0d exp %0d, expected solved %0d exp %0d", name, solved,
               $signed(h_exp), expected[224], $signed(expected[223:216]));
      for (int m = 0; m < 9; m++) begin
        $display("  m%0d %0d expected %0d", m, $signed(h_mant[24*m +: 24]),
                 $signed(expected[24*m +: 24]));
      end
      errors++;
    end else begin
      $display("%s: solved %0d exp %0d, busy %0d cycles", name, solved, $signed(h_exp), busy_cycles);
    end

    // results hold until the next start
    repeat (20) @(negedge clk);
    if (solved !== expected[224] || h_exp !== expected[223:216] || h_mant !== expected[215:0]) begin
      $display("%s: result changed after busy fell", name);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || solved !== 1'b0) begin
      $display("busy or solved not clear after reset");
      errors++;
    end
    for (int c = 0; c < CASES; c++) begin
      run_case(NAMES[c]);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
