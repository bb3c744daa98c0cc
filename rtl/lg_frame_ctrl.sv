module lg_frame_ctrl
  import lg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // west and east ports
  input  logic         end_beat,
  input  logic [8:0]   frame_features,
  input  logic         xfm_done,
  output logic         xfm_load,

  // unit schedule
  output logic         match_start,
  output logic         gen_start,
  output logic         score_start,
  output logic         refit_start,
  input  logic         lane_busy,
  input  logic         writer_busy,
  input  logic         gen_busy,
  input  logic         score_busy,
  input  logic         refit_busy,

  // bank roles
  output logic         current_bank,
  output logic [8:0]   cur_count,
  output logic [8:0]   prev_count,

  // results
  input  logic [15:0]  frame_number,
  input  logic [5:0]   winner,
  input  logic         winner_degenerate,
  input  logic [8:0]   inlier_count,
  input  logic         refit_solved,
  input  logic [215:0] refit_mant,
  input  logic [7:0]   refit_exp,
  output logic         hyp_read,
  output logic [5:0]   hyp_addr,
  input  logic [255:0] hyp_word,
  output logic         result_load,
  output logic [255:0] transform,
  output logic [1:0]   transform_status,

  // status
  output logic         processing,
  output logic         prev_valid,
  output logic         overrun
);

  localparam int MATCH_START = 1;
  localparam int GEN_START = MATCH_START + match_slot(LANES);
  localparam int SCORE_START = GEN_START + GEN_SLOT;
  localparam int REFIT_START = SCORE_START + SCORE_SLOT;
  localparam int REFIT_END = REFIT_START + REFIT_SLOT;
  localparam int HYP_READ = XFM_LATENCY - 4;
  localparam int RESULT_LOAD = XFM_LATENCY - 2;
  localparam int XFM_LOAD = XFM_LATENCY - 1;

  if (REFIT_END > HYP_READ) begin : g_schedule_check
    $error("lg_frame_ctrl: schedule of %0d cycles does not fit", REFIT_END);
  end

  logic        running_q;
  logic [15:0] timer_q;
  logic        refit_check_q;
  logic        hyp_capture_q;
  logic        hyp_clk;
  logic [HYP_EXP_LSB+HYP_EXP_BITS-1:0] hyp_q;

  logic        swap;
  logic        busy_late;
  logic [215:0] fallback_mant;
  logic [7:0]  fallback_exp;

  // fixed schedule timer, cycle k of a frame has timer k
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      timer_q <= '0;
    end else if (end_beat) begin
      running_q <= 1'b1;
      timer_q <= 16'd1;
    end else if (running_q) begin
      if (timer_q == 16'(XFM_LATENCY - 1)) begin
        running_q <= 1'b0;
      end
      timer_q <= timer_q + 16'd1;
    end
  end

  // start pulses and checks
  assign swap = running_q & (timer_q == 16'(GEN_START - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      match_start <= 1'b0;
      gen_start <= 1'b0;
      score_start <= 1'b0;
      refit_start <= 1'b0;
      refit_check_q <= 1'b0;
      hyp_read <= 1'b0;
      hyp_capture_q <= 1'b0;
      result_load <= 1'b0;
      xfm_load <= 1'b0;
    end else begin
      match_start <= end_beat;
      gen_start <= swap;
      score_start <= running_q & (timer_q == 16'(SCORE_START - 1));
      refit_start <= running_q & (timer_q == 16'(REFIT_START - 1));
      refit_check_q <= running_q & (timer_q == 16'(REFIT_END - 1));
      hyp_read <= running_q & (timer_q == 16'(HYP_READ - 1));
      hyp_capture_q <= hyp_read;
      result_load <= running_q & (timer_q == 16'(RESULT_LOAD - 1));
      xfm_load <= running_q & (timer_q == 16'(XFM_LOAD - 1));
    end
  end

  // a unit still busy when the next slot begins
  assign busy_late = (gen_start & (lane_busy | writer_busy))
                   | (score_start & gen_busy)
                   | (refit_start & score_busy)
                   | (refit_check_q & refit_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= busy_late;
    end
  end

  // sampled on the falling edge, so a random start before the first reset edge is not judged
  always @(negedge clk) begin
    if (!rst) begin
      assert (!busy_late)
        else $error("lg_frame_ctrl: unit busy at the end of its slot");
    end
  end

  // bank roles and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      current_bank <= 1'b0;
      cur_count <= '0;
      prev_count <= '0;
      prev_valid <= 1'b0;
    end else begin
      if (end_beat) begin
        cur_count <= frame_features;
      end
      if (swap) begin
        current_bank <= !current_bank;
        prev_count <= cur_count;
        prev_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      processing <= 1'b0;
    end else if (end_beat) begin
      processing <= 1'b1;
    end else if (xfm_done) begin
      processing <= 1'b0;
    end
  end

  // winner hypothesis for the fallback, registered off the ram
  assign hyp_addr = winner;

  lg_clock_gate u_hyp_gate (
    .clk       (clk),
    .enable    (hyp_capture_q),
    .scan_en   (scan_en),
    .gated_clk (hyp_clk)
  );

  always_ff @(posedge hyp_clk) begin
    hyp_q <= hyp_word[HYP_EXP_LSB+HYP_EXP_BITS-1:0];
  end

  for (genvar k = 0; k < 9; k++) begin : g_fallback
    assign fallback_mant[24*k +: 24] = {hyp_q[18*k +: 18], 6'd0};
  end

  assign fallback_exp = {2'b00, hyp_q[HYP_EXP_LSB +: HYP_EXP_BITS]} - 8'd6;

  // transform word
  always_comb begin
    transform = '0;
    transform[XFM_FRAME_LSB +: 16] = frame_number;
    if (winner_degenerate) begin
      transform_status = STATUS_NO_ESTIMATE;
      transform[0 +: 24] = 24'h40_0000;
      transform[96 +: 24] = 24'h40_0000;
      transform[192 +: 24] = 24'h40_0000;
      transform[XFM_EXP_LSB +: 8] = 8'hEA;
    end else if (!refit_solved) begin
      transform_status = STATUS_FALLBACK;
      transform[0 +: XFM_EXP_LSB] = fallback_mant;
      transform[XFM_EXP_LSB +: 8] = fallback_exp;
      transform[XFM_INLIERS_LSB +: 9] = inlier_count;
    end else begin
      transform_status = STATUS_ESTIMATE;
      transform[0 +: XFM_EXP_LSB] = refit_mant;
      transform[XFM_EXP_LSB +: 8] = refit_exp;
      transform[XFM_INLIERS_LSB +: 9] = inlier_count;
    end
    transform[XFM_STATUS_LSB +: 2] = transform_status;
  end

endmodule
