module lg_west_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_sof,
  input  logic         desc_eof,
  input  logic [255:0] desc_descriptor,
  input  logic [15:0]  desc_x,
  input  logic [15:0]  desc_y,

  // frame control
  input  logic         resume,
  output logic         end_beat,
  output logic [8:0]   frame_features,
  output logic         frame_open,
  output logic         protocol_error,
  output logic         overflow,

  // current bank write
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [255:0] bank_descriptor,
  output logic [31:0]  bank_coord
);

  logic         ready_q;
  logic         handshake;
  logic         input_clk;
  logic         beat_q;
  logic         sof_q;
  logic         eof_q;
  logic [255:0] descriptor_q;
  logic [15:0]  x_q;
  logic [15:0]  y_q;

  logic         open_q;
  logic [8:0]   count_q;
  logic         feature;
  logic         restart;
  logic         stray;
  logic         append;
  logic         store;
  logic         write_clk;

  // ready from a flop, low at once when the reset asserts
  assign desc_ready = ready_q & !rst;
  assign handshake = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else if (handshake && desc_eof) begin
      ready_q <= 1'b0;
    end else if (resume) begin
      ready_q <= 1'b1;
    end
  end

  // input registers at the port
  lg_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (handshake),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= handshake;
    end
  end

  always_ff @(posedge input_clk) begin
    sof_q <= desc_sof;
    eof_q <= desc_eof;
    descriptor_q <= desc_descriptor;
    x_q <= desc_x;
    y_q <= desc_y;
  end

  // beat classification
  assign feature = beat_q & !eof_q;
  assign end_beat = beat_q & eof_q;
  assign restart = feature & sof_q;
  assign stray = feature & !sof_q & !open_q;
  assign append = feature & !sof_q & open_q;
  assign store = restart | (append & !count_q[8]);

  assign protocol_error = (restart & open_q) | stray;
  assign overflow = append & count_q[8];
  assign frame_open = open_q;

  // count is zero whenever no frame is open
  assign frame_features = count_q;

  always_ff @(posedge clk) begin
    if (rst || end_beat) begin
      open_q <= 1'b0;
      count_q <= '0;
    end else if (restart) begin
      open_q <= 1'b1;
      count_q <= 9'd1;
    end else if (store) begin
      count_q <= count_q + 9'd1;
    end
  end

  // bank write register
  lg_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_we <= 1'b0;
    end else begin
      bank_we <= store;
    end
  end

  always_ff @(posedge write_clk) begin
    bank_addr <= restart ? 8'd0 : count_q[7:0];
    bank_descriptor <= descriptor_q;
    bank_coord <= {x_q, y_q};
  end

endmodule
