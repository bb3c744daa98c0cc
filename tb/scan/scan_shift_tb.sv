`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WALK_PERIOD = 17;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         desc_ready;
  logic         xfm_valid;
  logic [63:0]  xfm_data;
  logic         xfm_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // shift at 100 MHz on both clock ports
  always #5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

  lucerne_gme dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .apb_clk         (apb_clk),
    .apb_rst_n       (1'b1),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_sof        (1'b0),
    .desc_eof        (1'b0),
    .desc_descriptor (256'd0),
    .desc_x          (16'd0),
    .desc_y          (16'd0),
    .xfm_valid       (xfm_valid),
    .xfm_ready       (1'b0),
    .xfm_data        (xfm_data),
    .xfm_last        (xfm_last),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'd0),
    .apb_pprot       (3'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // An alternating pattern, then a lone one every WALK_PERIOD bits at an offset of its own in each chain,
  // so that a stuck bit, a lost transition and two exchanged chains all show.
  int span;

  function automatic logic pattern(int chain, int bit_index);
    if (bit_index < span) begin
      return bit_index[0];
    end
    return ((bit_index - span) % WALK_PERIOD) == chain;
  endfunction

  int length [CHAINS];
  logic inverts [CHAINS];
  int mismatches [CHAINS];
  int failed;
  int longest;
  int cycles;
  int total;
  int checked;
  int file;
  int chain;
  int parity;
  int fields;
  string rest;
  string chain_file;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift_tb: FAIL no +chains file given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift_tb: FAIL cannot open %s", chain_file);
      $finish;
    end

    // chain table: index, length (-1 when the chain does not reach its output), inversion, rest of the line
    longest = 0;
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %d", chain, length[line], parity);
      if (fields != 3 || chain != line) begin
        $display("scan_shift_tb: FAIL chain table line %0d unreadable", line);
        $finish;
      end
      void'($fgets(rest, file));
      inverts[line] = parity[0];
      mismatches[line] = 0;
      if (length[line] > longest) begin
        longest = length[line];
      end
    end
    $fclose(file);

    span = longest + 1;
    total = 2 * span + longest;
    checked = 0;

    // compare before each rising edge, then present the next bit
    for (cycles = 0; cycles < total; cycles++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] >= 0 && cycles >= length[k] && cycles - length[k] < 2 * span) begin
          expected = pattern(k, cycles - length[k]) ^ inverts[k];
          checked++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3) begin
              $display("scan_shift_tb: scan_out[%0d] cycle %0d is %b, expected %b", k, cycles, scan_out[k], expected);
            end
            mismatches[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = cycles < 2 * span ? pattern(k, cycles) : 1'b0;
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] > 0) begin
        $display("scan_shift_tb: chain %0d has %0d mismatches", k, mismatches[k]);
        failed += mismatches[k];
      end
    end
    $display("scan_shift_tb: cycles %0d checked %0d mismatches %0d", total, checked, failed);
    $finish;
  end

endmodule
