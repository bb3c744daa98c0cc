`timescale 1ns / 1ps

module xcheck_tb;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         desc_ready;
  logic         xfm_valid;
  logic [63:0]  xfm_data;
  logic         xfm_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;
  integer       errors = 0;
  integer       checks = 0;
  logic         judge = 1'b0;

  always #0.421 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

  lucerne_gme dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_sof        (1'b0),
    .desc_eof        (1'b0),
    .desc_descriptor (256'd0),
    .desc_x          (16'd0),
    .desc_y          (16'd0),
    .xfm_valid       (xfm_valid),
    .xfm_ready       (1'b1),
    .xfm_data        (xfm_data),
    .xfm_last        (xfm_last),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h000),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'h0),
    .apb_pprot       (3'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // control outputs, sampled on both clocks once the reset has acted
  always @(negedge core_clk) begin
    if (judge) begin
      checks = checks + 1;
      if (^{desc_ready, xfm_valid, xfm_last, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("unknown core output at %0t ns: desc_ready %b xfm_valid %b xfm_last %b", $time, desc_ready, xfm_valid, xfm_last);
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (judge) begin
      checks = checks + 1;
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("unknown APB output at %0t ns: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
        end
      end
    end
  end

  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end
    #25;
    judge = 1'b1;
    #10;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #400;
    if (errors == 0 && checks > 0) begin
      $display("xcheck: PASS (%0d samples)", checks);
    end else begin
      $display("xcheck: FAIL (%0d of %0d samples unknown)", errors, checks);
    end
    $finish;
  end

endmodule
