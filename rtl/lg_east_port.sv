module lg_east_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // transform from the register file
  input  logic         load,
  input  logic [255:0] transform,
  output logic         done,

  // port
  output logic         xfm_valid,
  input  logic         xfm_ready,
  output logic [63:0]  xfm_data,
  output logic         xfm_last
);

  logic        valid_q;
  logic [1:0]  beat_q;
  logic        accept;
  logic        advance;
  logic [1:0]  next_beat;
  logic        data_clk;

  assign xfm_valid = valid_q & !rst;
  assign accept = xfm_valid & xfm_ready;
  assign advance = load | (accept & !xfm_last);
  assign next_beat = load ? 2'd0 : beat_q + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      xfm_last <= 1'b0;
      beat_q <= '0;
      done <= 1'b0;
    end else begin
      done <= accept & xfm_last;
      if (load) begin
        valid_q <= 1'b1;
      end else if (accept && xfm_last) begin
        valid_q <= 1'b0;
      end
      if (advance) begin
        beat_q <= next_beat;
        xfm_last <= next_beat == 2'd3;
      end else if (accept) begin
        xfm_last <= 1'b0;
      end
    end
  end

  // output data register
  lg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    xfm_data <= transform[64 * next_beat +: 64];
  end

endmodule
