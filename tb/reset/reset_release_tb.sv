`timescale 1ns / 1ps

module reset_release_tb;

  localparam int FEATURES_SENT = 4;
  localparam logic [11:0] STATUS_ADDR = 12'h020;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h024;
  localparam logic [11:0] FEATURES_ADDR = 12'h028;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_sof = 1'b0;
  logic         desc_eof = 1'b0;
  logic [255:0] desc_descriptor = '0;
  logic [15:0]  desc_x = '0;
  logic [15:0]  desc_y = '0;

  logic         xfm_valid;
  logic [63:0]  xfm_data;
  logic         xfm_last;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  int           errors = 0;
  string        reasons = "";
  string        late_name = "";
  int           reset_end_edge = 2;
  logic         reset_fell = 1'b0;
  int           edges_after_rise = 0;
  int           start_edge = 0;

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
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_sof        (desc_sof),
    .desc_eof        (desc_eof),
    .desc_descriptor (desc_descriptor),
    .desc_x          (desc_x),
    .desc_y          (desc_y),
    .xfm_valid       (xfm_valid),
    .xfm_ready       (1'b1),
    .xfm_data        (xfm_data),
    .xfm_last        (xfm_last),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'h0),
    .apb_pprot       (3'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  task automatic fail(input string message);
    errors = errors + 1;
    $display("reset_release: error at %0t ps: %s", $time, message);
    if (reasons == "") begin
      reasons = message;
    end else if (errors <= 4) begin
      reasons = {reasons, "; ", message};
    end
  endtask

  // the core synchronizer's late model ends the core reset one edge later
  function automatic logic names_core_sync(input string name);
    string suffix = "u_core_reset_sync";
    if (name.len() < suffix.len()) begin
      return 1'b0;
    end
    if (name.substr(name.len() - suffix.len(), name.len() - 1) != suffix) begin
      return 1'b0;
    end
    return name.len() == suffix.len() || name.substr(name.len() - suffix.len() - 1, name.len() - suffix.len() - 1) == ".";
  endfunction

  // ports at every core edge
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edges_after_rise = 0;
      if (reset_fell && desc_ready !== 1'b0) begin
        fail($sformatf("desc_ready %b with core_rst_n low", desc_ready));
      end
    end else if (reset_fell) begin
      edges_after_rise = edges_after_rise + 1;
      if (edges_after_rise <= reset_end_edge && desc_ready !== 1'b0) begin
        fail($sformatf("desc_ready %b at edge %0d after the rise, while the core is in reset up to edge %0d", desc_ready, edges_after_rise, reset_end_edge));
      end
      if (edges_after_rise == reset_end_edge + 1 && desc_ready !== 1'b1) begin
        fail($sformatf("desc_ready %b at edge %0d, the first edge after the core reset ends", desc_ready, edges_after_rise));
      end
      if (start_edge == 0 && desc_valid && desc_sof && desc_ready === 1'b1) begin
        start_edge = edges_after_rise;
      end
    end
    if (reset_fell && xfm_valid !== 1'b0) begin
      fail($sformatf("xfm_valid %b with no transform due", xfm_valid));
    end
  end

  // one west beat, held until the edge that accepts it
  task automatic send_beat(input logic sof, input logic eof, input int index);
    int waited;
    desc_valid <= 1'b1;
    desc_sof <= sof;
    desc_eof <= eof;
    desc_descriptor <= {8{32'hC0DE_0000 | index}};
    desc_x <= 16'(100 + 16 * index);
    desc_y <= 16'(200 + 32 * index);
    waited = 0;
    do begin
      @(posedge core_clk);
      waited = waited + 1;
    end while (!(desc_valid && desc_ready === 1'b1) && waited < 1000);
    if (waited >= 1000) begin
      fail($sformatf("beat %0d never accepted", index));
    end
    desc_valid <= 1'b0;
    desc_sof <= 1'b0;
    desc_eof <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited = waited + 1;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (waited >= 100) begin
      fail($sformatf("read of 0x%03h not completed in 100 apb_clk cycles", address));
    end
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    #20000;
    $display("reset_release: FAIL time-out");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] frame_count;
    logic [31:0] features;
    logic status_error;
    logic count_error;
    logic features_error;

    if ($value$plusargs("late_reset_sync=%s", late_name) && names_core_sync(late_name)) begin
      reset_end_edge = 3;
    end
    $display("reset_release: core reset expected to end at edge %0d after the pin rises", reset_end_edge);

    // power-on reset of both domains
    #20;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    if (desc_ready !== 1'b1) begin
      fail($sformatf("desc_ready %b when idle before the core reset", desc_ready));
    end

    // core reset between edges, then a start beat waits through it
    #0.3;
    core_rst_n = 1'b0;
    reset_fell = 1'b1;
    @(posedge core_clk);
    desc_valid <= 1'b1;
    desc_sof <= 1'b1;
    desc_eof <= 1'b0;
    desc_descriptor <= {8{32'hC0DE_0000}};
    desc_x <= 16'd100;
    desc_y <= 16'd200;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    send_beat(1'b1, 1'b0, 0);
    if (start_edge != reset_end_edge + 1) begin
      fail($sformatf("start beat accepted at edge %0d after the rise, expected at edge %0d", start_edge, reset_end_edge + 1));
    end
    for (int index = 1; index < FEATURES_SENT; index++) begin
      send_beat(1'b0, 1'b0, index);
    end
    send_beat(1'b0, 1'b1, FEATURES_SENT);

    // the APB side sees the core reset end two apb_clk edges after the rise
    repeat (3) @(posedge apb_clk);
    apb_read(STATUS_ADDR, status, status_error);
    apb_read(FRAME_COUNT_ADDR, frame_count, count_error);
    apb_read(FEATURES_ADDR, features, features_error);
    if (status_error || count_error || features_error) begin
      fail("PSLVERR on a register read after the core reset");
    end
    if (features[8:0] !== 9'(FEATURES_SENT) || status[9] !== 1'b0) begin
      fail($sformatf("start beat lost (FEATURES reads %0d of %0d features sent, PROTOCOL %b)", features[8:0], FEATURES_SENT, status[9]));
    end
    if (features[24:16] !== 9'd0) begin
      fail($sformatf("FEATURES[24:16] reads %0d with no frame before", features[24:16]));
    end
    if (frame_count[15:0] !== 16'd1) begin
      fail($sformatf("FRAME_COUNT reads %0d after one end beat", frame_count[15:0]));
    end
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[8] !== 1'b0 || status[10] !== 1'b0) begin
      fail($sformatf("STATUS reads 0x%08h, expected frame closed, processing, no OVERFLOW or OVERRUN", status));
    end

    if (errors == 0) begin
      $display("reset_release: PASS (start beat accepted at edge %0d after the rise, %0d features, no PROTOCOL)", start_edge, features[8:0]);
    end else begin
      $display("reset_release: FAIL %s", reasons);
    end
    $finish;
  end

endmodule
