module lg_projector (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pipe_enable,
  input  logic         hyp_load,
  input  logic [63:0]  match_word,
  input  logic [255:0] hyp_word,
  input  logic [11:0]  inlier_t,
  input  logic [15:0]  centre_x,
  input  logic [15:0]  centre_y,
  output logic         inlier,
  output logic         degenerate
);

  localparam int COORD = 17;
  localparam int MANT = 18;
  localparam int DIGITS = 9;
  localparam int PROJ = 36;
  localparam int RESID = 52;
  localparam int HOMOGENEOUS_SHIFT = 14;

  // X' and Y' stay in carry-save form until they join the residual, where
  // they sit 14 bits up, so their rows are kept modulo 2^38 and never extended
  localparam int PROJ_SAVED = RESID - HOMOGENEOUS_SHIFT;

  logic pipe_clk;
  logic hyp_clk;

  lg_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  lg_clock_gate u_hyp_gate (
    .clk       (clk),
    .enable    (hyp_load),
    .scan_en   (scan_en),
    .gated_clk (hyp_clk)
  );

  // hypothesis held while its matches stream, multiplying terms Booth encoded
  logic [2:0][1:0][DIGITS-1:0][2:0] hyp_digits;
  logic [2:0][MANT-1:0] hyp_offset;
  logic hyp_degenerate;
  logic [6:0][2:0] threshold_digits;
  logic [11:0] threshold;

  for (genvar c = 0; c < 3; c++) begin : g_hypothesis
    for (genvar k = 0; k < 2; k++) begin : g_term
      logic [DIGITS-1:0][2:0] digits;

      lg_booth_encode #(
        .BITS (MANT)
      ) u_encode (
        .value  (hyp_word[(3*c+k)*MANT +: MANT]),
        .digits (digits)
      );

      always_ff @(posedge hyp_clk) begin
        hyp_digits[c][k] <= digits;
      end
    end

    always_ff @(posedge hyp_clk) begin
      hyp_offset[c] <= hyp_word[(3*c+2)*MANT +: MANT];
    end
  end

  logic [6:0][2:0] threshold_encoded;

  lg_booth_encode #(
    .BITS (13)
  ) u_threshold_encode (
    .value  ({1'b0, inlier_t}),
    .digits (threshold_encoded)
  );

  always_ff @(posedge hyp_clk) begin
    hyp_degenerate <= hyp_word[lg_pkg::HYP_DEGENERATE_BIT];
    threshold_digits <= threshold_encoded;
    threshold <= inlier_t;
  end

  // the match word is registered as read, since the macro output leaves no time for the centring
  logic [63:0] match;

  always_ff @(posedge pipe_clk) begin
    match <= match_word;
  end

  // centring
  logic [COORD-1:0] source_x;
  logic [COORD-1:0] source_y;
  logic [COORD-1:0] minus_u;
  logic [COORD-1:0] minus_v;

  always_ff @(posedge pipe_clk) begin
    source_x <= {1'b0, match[31:16]} - {1'b0, centre_x};
    source_y <= {1'b0, match[15:0]} - {1'b0, centre_y};
    minus_u <= {1'b0, centre_x} - {1'b0, match[63:48]};
    minus_v <= {1'b0, centre_y} - {1'b0, match[47:32]};
  end

  // X' and Y' to four rows each, W' to two
  logic [1:0][3:0][PROJ_SAVED-1:0] xy_rows;
  logic [1:0][PROJ-1:0] w_rows;

  for (genvar c = 0; c < 3; c++) begin : g_coordinate
    localparam int WIDTH = c < 2 ? PROJ_SAVED : PROJ;
    localparam int OUTPUTS = c < 2 ? 4 : 2;

    logic [DIGITS:0][WIDTH-1:0] rows_x;
    logic [DIGITS:0][WIDTH-1:0] rows_y;
    logic [WIDTH-1:0] row_offset;
    logic [OUTPUTS-1:0][WIDTH-1:0] reduced;

    lg_booth_rows #(
      .DIGITS            (DIGITS),
      .MULTIPLICAND_BITS (COORD),
      .WIDTH             (WIDTH)
    ) u_rows_x (
      .digits       (hyp_digits[c][0]),
      .multiplicand (source_x),
      .rows         (rows_x)
    );

    lg_booth_rows #(
      .DIGITS            (DIGITS),
      .MULTIPLICAND_BITS (COORD),
      .WIDTH             (WIDTH)
    ) u_rows_y (
      .digits       (hyp_digits[c][1]),
      .multiplicand (source_y),
      .rows         (rows_y)
    );

    assign row_offset = WIDTH'(signed'(hyp_offset[c])) << HOMOGENEOUS_SHIFT;

    lg_csa_tree #(
      .INPUTS  (2 * DIGITS + 3),
      .OUTPUTS (OUTPUTS),
      .WIDTH   (WIDTH)
    ) u_tree (
      .rows    ({row_offset, rows_y, rows_x}),
      .reduced (reduced)
    );

    if (c < 2) begin : g_saved
      always_ff @(posedge pipe_clk) begin
        xy_rows[c] <= reduced;
      end
    end else begin : g_weight
      always_ff @(posedge pipe_clk) begin
        w_rows <= reduced;
      end
    end
  end

  logic [COORD-1:0] minus_u_1;
  logic [COORD-1:0] minus_v_1;
  logic degenerate_1;

  always_ff @(posedge pipe_clk) begin
    minus_u_1 <= minus_u;
    minus_v_1 <= minus_v;
    degenerate_1 <= hyp_degenerate;
  end

  // X' and Y' to two rows, W' added out
  logic [1:0][1:0][PROJ_SAVED-1:0] xy_pairs;
  logic [PROJ-1:0] w_prime;

  for (genvar c = 0; c < 2; c++) begin : g_pair
    logic [1:0][PROJ_SAVED-1:0] pair;

    lg_csa_tree #(
      .INPUTS  (4),
      .OUTPUTS (2),
      .WIDTH   (PROJ_SAVED)
    ) u_tree (
      .rows    (xy_rows[c]),
      .reduced (pair)
    );

    always_ff @(posedge pipe_clk) begin
      xy_pairs[c] <= pair;
    end
  end

  logic [COORD-1:0] minus_u_2;
  logic [COORD-1:0] minus_v_2;
  logic degenerate_2;

  always_ff @(posedge pipe_clk) begin
    w_prime <= w_rows[0] + w_rows[1];
    minus_u_2 <= minus_u_1;
    minus_v_2 <= minus_v_1;
    degenerate_2 <= degenerate_1;
  end

  // residuals 2^14 X' - u W' and bound T |W'|, in carry-save form
  logic w_negative;
  logic [PROJ-1:0] w_folded;

  assign w_negative = w_prime[PROJ-1];
  assign w_folded = w_prime ^ {PROJ{w_negative}};

  logic [1:0][1:0][RESID-1:0] residual_rows;
  logic [1:0][RESID-1:0] bound_rows;

  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic [DIGITS-1:0][2:0] digits;
    logic [DIGITS:0][RESID-1:0] rows;
    logic [1:0][RESID-1:0] rows_scaled;
    logic [1:0][RESID-1:0] pair;

    lg_booth_encode #(
      .BITS (COORD)
    ) u_encode (
      .value  (a == 0 ? minus_u_2 : minus_v_2),
      .digits (digits)
    );

    lg_booth_rows #(
      .DIGITS            (DIGITS),
      .MULTIPLICAND_BITS (PROJ),
      .WIDTH             (RESID)
    ) u_rows (
      .digits       (digits),
      .multiplicand (w_prime),
      .rows         (rows)
    );

    logic [1:0][PROJ_SAVED-1:0] saved;

    assign saved = xy_pairs[a];
    assign rows_scaled[0] = {saved[0], {HOMOGENEOUS_SHIFT{1'b0}}};
    assign rows_scaled[1] = {saved[1], {HOMOGENEOUS_SHIFT{1'b0}}};

    lg_csa_tree #(
      .INPUTS  (DIGITS + 3),
      .OUTPUTS (2),
      .WIDTH   (RESID)
    ) u_tree (
      .rows    ({rows_scaled, rows}),
      .reduced (pair)
    );

    always_ff @(posedge pipe_clk) begin
      residual_rows[a] <= pair;
    end
  end

  // |W'| = (W' xor sign) + sign, so the sign term is one more row
  logic [7:0][RESID-1:0] threshold_rows;
  logic [RESID-1:0] row_sign;
  logic [1:0][RESID-1:0] bound_pair;

  lg_booth_rows #(
    .DIGITS            (7),
    .MULTIPLICAND_BITS (PROJ),
    .WIDTH             (RESID)
  ) u_threshold_rows (
    .digits       (threshold_digits),
    .multiplicand (w_folded),
    .rows         (threshold_rows)
  );

  assign row_sign = RESID'(threshold & {12{w_negative}});

  lg_csa_tree #(
    .INPUTS  (9),
    .OUTPUTS (2),
    .WIDTH   (RESID)
  ) u_threshold_tree (
    .rows    ({row_sign, threshold_rows}),
    .reduced (bound_pair)
  );

  logic w_zero_3;
  logic degenerate_3;

  always_ff @(posedge pipe_clk) begin
    bound_rows <= bound_pair;
    w_zero_3 <= w_prime == '0;
    degenerate_3 <= degenerate_2;
  end

  // residual + bound and residual - bound - 1 to two rows each; the +1 that
  // completes the inverted bound rows goes into bit 0 of the carry row, which is zero
  localparam int LOW = 20;
  localparam int HIGH = RESID - LOW;

  logic [1:0][1:0][1:0][HIGH-1:0] sum_high;
  logic [1:0][1:0] sum_carry;

  for (genvar a = 0; a < 2; a++) begin : g_sum
    for (genvar b = 0; b < 2; b++) begin : g_bound
      logic [1:0][RESID-1:0] residual_pair;
      logic [1:0][RESID-1:0] bound_pair_used;
      logic [1:0][RESID-1:0] pair;
      logic [RESID-1:0] carry_row;
      logic [LOW:0] low;

      assign residual_pair = residual_rows[a];
      assign bound_pair_used = b == 0 ? bound_rows : ~bound_rows;

      lg_csa_tree #(
        .INPUTS  (4),
        .OUTPUTS (2),
        .WIDTH   (RESID)
      ) u_tree (
        .rows    ({bound_pair_used, residual_pair}),
        .reduced (pair)
      );

      assign carry_row = b == 0 ? pair[1] : {pair[1][RESID-1:1], 1'b1};
      assign low = {1'b0, pair[0][LOW-1:0]} + {1'b0, carry_row[LOW-1:0]};

      always_ff @(posedge pipe_clk) begin
        sum_high[a][b][0] <= pair[0][RESID-1:LOW];
        sum_high[a][b][1] <= carry_row[RESID-1:LOW];
        sum_carry[a][b] <= low[LOW];
      end
    end
  end

  logic w_zero_4;
  logic degenerate_4;

  always_ff @(posedge pipe_clk) begin
    w_zero_4 <= w_zero_3;
    degenerate_4 <= degenerate_3;
  end

  // inlier when residual + bound >= 0 and residual - bound - 1 < 0 on both axes
  logic [1:0][1:0] negative;

  for (genvar a = 0; a < 2; a++) begin : g_sign
    for (genvar b = 0; b < 2; b++) begin : g_bound
      logic [1:0][HIGH-1:0] high;
      logic [HIGH-1:0] total;

      assign high = sum_high[a][b];
      assign total = high[0] + high[1] + HIGH'(sum_carry[a][b]);
      assign negative[a][b] = total[HIGH-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    inlier <= ~negative[0][0] & negative[0][1] & ~negative[1][0] & negative[1][1] & ~w_zero_4 & ~degenerate_4;
    degenerate <= degenerate_4;
  end

endmodule
