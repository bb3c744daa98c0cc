module lg_regs
  import lg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // access from the bridge
  input  logic         access,
  input  logic         write,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  input  logic [3:0]   strobe,
  output logic [31:0]  rdata,
  output logic         error,

  // frame events and status
  input  logic         end_beat,
  input  logic [8:0]   frame_features,
  input  logic         frame_open,
  input  logic         processing,
  input  logic         prev_valid,
  input  logic         protocol_error,
  input  logic         overflow,
  input  logic         overrun,

  // results of the frame
  input  logic         result_load,
  input  logic [255:0] result_transform,
  input  logic [1:0]   result_status,
  input  logic [8:0]   match_count,
  input  logic [5:0]   winner,
  input  logic         winner_degenerate,
  input  logic [8:0]   inlier_count,

  // snapshot for the frame in process
  output logic [3:0]   snap_ratio,
  output logic [8:0]   snap_dist_limit,
  output logic [11:0]  snap_inlier_t,
  output logic [15:0]  snap_centre_x,
  output logic [15:0]  snap_centre_y,
  output logic [31:0]  snap_seed,
  output logic [15:0]  snap_frame,

  // last transform
  output logic [255:0] transform
);

  logic [3:0]  ratio_q;
  logic [8:0]  dist_limit_q;
  logic [11:0] inlier_t_q;
  logic [15:0] centre_x_q;
  logic [15:0] centre_y_q;
  logic [31:0] seed_q;

  logic        overflow_q;
  logic        protocol_q;
  logic        overrun_q;
  logic [1:0]  status_q;
  logic [15:0] frame_count_q;
  logic [8:0]  features_last_q;
  logic [8:0]  features_before_q;
  logic [8:0]  matches_q;
  logic [5:0]  winner_q;
  logic        degenerate_q;
  logic [8:0]  inliers_q;

  logic [9:0]  word;
  logic        write_access;
  logic        config_write;
  logic        clear;
  logic        config_clk;
  logic        snap_clk;
  logic        transform_clk;
  logic [31:0] strobe_mask;
  logic [31:0] merged;

  assign word = addr[11:2];
  assign write_access = access & write;
  assign config_write = write_access & (word >= ADDR_RATIO[11:2]) & (word <= ADDR_SEED[11:2]);
  assign clear = write_access & (word == ADDR_CTRL[11:2]) & strobe[0] & wdata[0];

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[8*b +: 8] = {8{strobe[b]}};
  end

  // configuration registers
  lg_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_comb begin
    case (word)
      ADDR_RATIO[11:2]:      merged = {28'd0, ratio_q};
      ADDR_DIST_LIMIT[11:2]: merged = {23'd0, dist_limit_q};
      ADDR_INLIER_T[11:2]:   merged = {20'd0, inlier_t_q};
      ADDR_CENTRE_X[11:2]:   merged = {16'd0, centre_x_q};
      ADDR_CENTRE_Y[11:2]:   merged = {16'd0, centre_y_q};
      default:               merged = seed_q;
    endcase
    merged = (merged & ~strobe_mask) | (wdata & strobe_mask);
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ratio_q <= RATIO_RESET;
      dist_limit_q <= DIST_LIMIT_RESET;
      inlier_t_q <= INLIER_T_RESET;
      centre_x_q <= CENTRE_X_RESET;
      centre_y_q <= CENTRE_Y_RESET;
      seed_q <= SEED_RESET;
    end else begin
      case (word)
        ADDR_RATIO[11:2]:      ratio_q <= merged[3:0];
        ADDR_DIST_LIMIT[11:2]: dist_limit_q <= merged[8:0];
        ADDR_INLIER_T[11:2]:   inlier_t_q <= merged[11:0];
        ADDR_CENTRE_X[11:2]:   centre_x_q <= merged[15:0];
        ADDR_CENTRE_Y[11:2]:   centre_y_q <= merged[15:0];
        ADDR_SEED[11:2]:       seed_q <= merged;
        default:               ;
      endcase
    end
  end

  // snapshot at the end beat
  lg_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (end_beat),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_ratio <= ratio_q;
    snap_dist_limit <= dist_limit_q;
    snap_inlier_t <= inlier_t_q;
    snap_centre_x <= centre_x_q;
    snap_centre_y <= centre_y_q;
    snap_seed <= seed_q;
    snap_frame <= frame_count_q;
  end

  // counts and sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count_q <= '0;
      features_last_q <= '0;
      features_before_q <= '0;
      overflow_q <= 1'b0;
      protocol_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      if (end_beat) begin
        frame_count_q <= frame_count_q + 16'd1;
        features_last_q <= frame_features;
        features_before_q <= features_last_q;
      end
      overflow_q <= overflow | (overflow_q & !clear);
      protocol_q <= protocol_error | (protocol_q & !clear);
      overrun_q <= overrun | (overrun_q & !clear);
    end
  end

  // results, updated one cycle before the first transform beat
  lg_clock_gate u_transform_gate (
    .clk       (clk),
    .enable    (result_load | rst),
    .scan_en   (scan_en),
    .gated_clk (transform_clk)
  );

  always_ff @(posedge transform_clk) begin
    if (rst) begin
      transform <= '0;
      status_q <= '0;
      matches_q <= '0;
      winner_q <= '0;
      degenerate_q <= 1'b0;
      inliers_q <= '0;
    end else begin
      transform <= result_transform;
      status_q <= result_status;
      matches_q <= match_count;
      winner_q <= winner;
      degenerate_q <= winner_degenerate;
      inliers_q <= inlier_count;
    end
  end

  // read data and decode
  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (word)
      ADDR_ID[11:2]:          rdata = {ID_MAGIC, ID_VERSION, 8'(LANES)};
      ADDR_CTRL[11:2]:        rdata = '0;
      ADDR_RATIO[11:2]:       rdata[3:0] = ratio_q;
      ADDR_DIST_LIMIT[11:2]:  rdata[8:0] = dist_limit_q;
      ADDR_INLIER_T[11:2]:    rdata[11:0] = inlier_t_q;
      ADDR_CENTRE_X[11:2]:    rdata[15:0] = centre_x_q;
      ADDR_CENTRE_Y[11:2]:    rdata[15:0] = centre_y_q;
      ADDR_SEED[11:2]:        rdata = seed_q;
      ADDR_STATUS[11:2]:      rdata = {18'd0, status_q, 1'b0, overrun_q, protocol_q, overflow_q,
                                       5'd0, prev_valid, processing, frame_open};
      ADDR_FRAME_COUNT[11:2]: rdata[15:0] = frame_count_q;
      ADDR_FEATURES[11:2]:    rdata = {7'd0, features_before_q, 7'd0, features_last_q};
      ADDR_MATCHES[11:2]:     rdata[8:0] = matches_q;
      ADDR_WINNER[11:2]:      rdata[8:0] = {degenerate_q, 2'd0, winner_q};
      ADDR_INLIERS[11:2]:     rdata[8:0] = inliers_q;
      default: begin
        if (word[9:3] == ADDR_XFM_BASE[11:5]) begin
          rdata = transform[32 * word[2:0] +: 32];
        end else begin
          error = 1'b1;
        end
      end
    endcase
  end

endmodule
