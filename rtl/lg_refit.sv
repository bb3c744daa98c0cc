module lg_refit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] inlier_mask,
  input  logic [8:0]   inlier_count,
  input  logic [15:0]  centre_x,
  input  logic [15:0]  centre_y,
  output logic         match_read,
  output logic [7:0]   match_addr,
  input  logic [63:0]  match_word,
  output logic         busy,
  output logic         solved,
  output logic [215:0] h_mant,
  output logic [7:0]   h_exp
);

  typedef enum logic [4:0] {
    IDLE,
    MOMENT,
    SCALE,
    BUILD,
    ELIM_SEEK,
    ELIM_SEARCH,
    ELIM_SWAP,
    ELIM_DIVIDE,
    ELIM_ELEMENT,
    ELIM_RETURN,
    BACK_SEEK_RHS,
    BACK_LOAD,
    BACK_SEEK_COLUMN,
    BACK_MULTIPLY,
    BACK_DRAIN,
    BACK_SEEK_DIAGONAL,
    BACK_DIVIDE,
    OUT_SEEK,
    OUT_READ,
    OUT_EVALUATE,
    OUT_EXPONENT,
    OUT_FINISH
  } state_t;

  // multiplier operand codes
  localparam logic [3:0] A_X = 4'd0;
  localparam logic [3:0] A_Y = 4'd1;
  localparam logic [3:0] A_U = 4'd2;
  localparam logic [3:0] A_V = 4'd3;
  localparam logic [3:0] A_ONE = 4'd4;
  localparam logic [3:0] A_QLOW = 4'd5;
  localparam logic [3:0] A_QHIGH = 4'd6;
  localparam logic [3:0] A_QUOTIENT = 4'd7;
  localparam logic [3:0] A_HEAD_B = 4'd8;

  localparam logic [3:0] B_X = 4'd0;
  localparam logic [3:0] B_Y = 4'd1;
  localparam logic [3:0] B_U = 4'd2;
  localparam logic [3:0] B_V = 4'd3;
  localparam logic [3:0] B_ONE = 4'd4;
  localparam logic [3:0] B_PXX = 4'd5;
  localparam logic [3:0] B_PXY = 4'd6;
  localparam logic [3:0] B_PYY = 4'd7;
  localparam logic [3:0] B_Q = 4'd8;
  localparam logic [3:0] B_HEAD_A = 4'd9;

  localparam logic [2:0] CAPTURE_NONE = 3'd0;
  localparam logic [2:0] CAPTURE_PXX = 3'd1;
  localparam logic [2:0] CAPTURE_PXY = 3'd2;
  localparam logic [2:0] CAPTURE_PYY = 3'd3;
  localparam logic [2:0] CAPTURE_Q = 3'd4;
  localparam logic [2:0] CAPTURE_Q_ADD = 3'd5;

  localparam int DIVIDE_STEPS = 39;
  localparam int MANT_BITS = 24;

  typedef struct packed {
    logic       to_sum;
    logic [4:0] index;
    logic [1:0] shift;
    logic       load;
    logic       subtract;
    logic [2:0] capture;
  } tag_t;

  typedef struct packed {
    logic [3:0] a;
    logic [3:0] b;
    logic [4:0] index;
    logic       high;
    logic       load;
    logic [2:0] capture;
  } moment_op_t;

  typedef struct packed {
    logic       zero;
    logic       negate;
    logic [4:0] index;
  } entry_t;

  // moment program, one multiplication per cycle of an inlier's slot
  function automatic moment_op_t moment_op(input logic [4:0] op);
    case (op)
      5'd0:  return '{A_X, B_X, 5'd0, 1'b0, 1'b1, CAPTURE_PXX};
      5'd1:  return '{A_X, B_Y, 5'd1, 1'b0, 1'b1, CAPTURE_PXY};
      5'd2:  return '{A_Y, B_Y, 5'd2, 1'b0, 1'b1, CAPTURE_PYY};
      5'd3:  return '{A_U, B_U, 5'd3, 1'b0, 1'b1, CAPTURE_Q};
      5'd4:  return '{A_V, B_V, 5'd3, 1'b0, 1'b0, CAPTURE_Q_ADD};
      5'd5:  return '{A_X, B_ONE, 5'd4, 1'b0, 1'b1, CAPTURE_NONE};
      5'd6:  return '{A_Y, B_ONE, 5'd5, 1'b0, 1'b1, CAPTURE_NONE};
      5'd7:  return '{A_ONE, B_ONE, 5'd6, 1'b0, 1'b1, CAPTURE_NONE};
      5'd8:  return '{A_U, B_ONE, 5'd7, 1'b0, 1'b1, CAPTURE_NONE};
      5'd9:  return '{A_V, B_ONE, 5'd8, 1'b0, 1'b1, CAPTURE_NONE};
      5'd10: return '{A_U, B_X, 5'd9, 1'b0, 1'b1, CAPTURE_NONE};
      5'd11: return '{A_U, B_Y, 5'd10, 1'b0, 1'b1, CAPTURE_NONE};
      5'd12: return '{A_V, B_X, 5'd11, 1'b0, 1'b1, CAPTURE_NONE};
      5'd13: return '{A_V, B_Y, 5'd12, 1'b0, 1'b1, CAPTURE_NONE};
      5'd14: return '{A_U, B_PXX, 5'd13, 1'b0, 1'b1, CAPTURE_NONE};
      5'd15: return '{A_U, B_PXY, 5'd14, 1'b0, 1'b1, CAPTURE_NONE};
      5'd16: return '{A_U, B_PYY, 5'd15, 1'b0, 1'b1, CAPTURE_NONE};
      5'd17: return '{A_V, B_PXX, 5'd16, 1'b0, 1'b1, CAPTURE_NONE};
      5'd18: return '{A_V, B_PXY, 5'd17, 1'b0, 1'b1, CAPTURE_NONE};
      5'd19: return '{A_V, B_PYY, 5'd18, 1'b0, 1'b1, CAPTURE_NONE};
      5'd20: return '{A_X, B_Q, 5'd19, 1'b0, 1'b1, CAPTURE_NONE};
      5'd21: return '{A_Y, B_Q, 5'd20, 1'b0, 1'b1, CAPTURE_NONE};
      5'd22: return '{A_QLOW, B_PXX, 5'd21, 1'b0, 1'b1, CAPTURE_NONE};
      5'd23: return '{A_QHIGH, B_PXX, 5'd21, 1'b1, 1'b0, CAPTURE_NONE};
      5'd24: return '{A_QLOW, B_PXY, 5'd22, 1'b0, 1'b1, CAPTURE_NONE};
      5'd25: return '{A_QHIGH, B_PXY, 5'd22, 1'b1, 1'b0, CAPTURE_NONE};
      5'd26: return '{A_QLOW, B_PYY, 5'd23, 1'b0, 1'b1, CAPTURE_NONE};
      default: return '{A_QHIGH, B_PYY, 5'd23, 1'b1, 1'b0, CAPTURE_NONE};
    endcase
  endfunction

  // sums of the normal equations, row r and column c (8 is the right-hand side)
  function automatic entry_t normal_entry(input logic [2:0] r, input logic [3:0] c);
    logic [4:0] index;
    logic       negate;
    logic       zero;
    index = 5'd0;
    negate = 1'b0;
    zero = 1'b0;
    if (r < 3'd6 && c < 4'd6) begin
      zero = (r < 3'd3) != (c < 4'd3);
      case ({r % 3'd3, 2'(c % 4'd3)})
        {3'd0, 2'd0}: index = 5'd0;
        {3'd0, 2'd1}: index = 5'd1;
        {3'd0, 2'd2}: index = 5'd4;
        {3'd1, 2'd0}: index = 5'd1;
        {3'd1, 2'd1}: index = 5'd2;
        {3'd1, 2'd2}: index = 5'd5;
        {3'd2, 2'd0}: index = 5'd4;
        {3'd2, 2'd1}: index = 5'd5;
        default:      index = 5'd6;
      endcase
    end else if (r < 3'd6) begin
      // ux and vx columns and the right-hand side
      case ({r, c})
        {3'd0, 4'd6}: index = 5'd13;
        {3'd0, 4'd7}: index = 5'd14;
        {3'd0, 4'd8}: index = 5'd9;
        {3'd1, 4'd6}: index = 5'd14;
        {3'd1, 4'd7}: index = 5'd15;
        {3'd1, 4'd8}: index = 5'd10;
        {3'd2, 4'd6}: index = 5'd9;
        {3'd2, 4'd7}: index = 5'd10;
        {3'd2, 4'd8}: index = 5'd7;
        {3'd3, 4'd6}: index = 5'd16;
        {3'd3, 4'd7}: index = 5'd17;
        {3'd3, 4'd8}: index = 5'd11;
        {3'd4, 4'd6}: index = 5'd17;
        {3'd4, 4'd7}: index = 5'd18;
        {3'd4, 4'd8}: index = 5'd12;
        {3'd5, 4'd6}: index = 5'd11;
        {3'd5, 4'd7}: index = 5'd12;
        default:      index = 5'd8;
      endcase
      negate = c != 4'd8;
    end else begin
      case ({r[0], c})
        {1'b0, 4'd0}: index = 5'd13;
        {1'b0, 4'd1}: index = 5'd14;
        {1'b0, 4'd2}: index = 5'd9;
        {1'b0, 4'd3}: index = 5'd16;
        {1'b0, 4'd4}: index = 5'd17;
        {1'b0, 4'd5}: index = 5'd11;
        {1'b0, 4'd6}: index = 5'd21;
        {1'b0, 4'd7}: index = 5'd22;
        {1'b0, 4'd8}: index = 5'd19;
        {1'b1, 4'd0}: index = 5'd14;
        {1'b1, 4'd1}: index = 5'd15;
        {1'b1, 4'd2}: index = 5'd10;
        {1'b1, 4'd3}: index = 5'd17;
        {1'b1, 4'd4}: index = 5'd18;
        {1'b1, 4'd5}: index = 5'd12;
        {1'b1, 4'd6}: index = 5'd22;
        {1'b1, 4'd7}: index = 5'd23;
        default:      index = 5'd20;
      endcase
      negate = c < 4'd6 || c == 4'd8;
    end
    return '{zero, negate, index};
  endfunction

  // diagonal sum of each scale: xx, yy, one, qxx, qyy, q
  function automatic logic [4:0] diagonal_sum(input logic [2:0] scale);
    case (scale)
      3'd0:    return 5'd0;
      3'd1:    return 5'd2;
      3'd2:    return 5'd6;
      3'd3:    return 5'd21;
      3'd4:    return 5'd23;
      default: return 5'd3;
    endcase
  endfunction

  function automatic logic [2:0] column_scale(input logic [3:0] c);
    case (c)
      4'd0, 4'd3: return 3'd0;
      4'd1, 4'd4: return 3'd1;
      4'd2, 4'd5: return 3'd2;
      4'd6:       return 3'd3;
      4'd7:       return 3'd4;
      default:    return 3'd5;
    endcase
  endfunction

  // unknown k is h_k scaled by 2^unknown_shift
  function automatic logic signed [7:0] unknown_shift(input logic [2:0] k);
    case (k)
      3'd2, 3'd5: return 8'sd14;
      3'd6, 3'd7: return -8'sd14;
      default:    return 8'sd0;
    endcase
  endfunction

  function automatic logic [6:0] bit_length(input logic [73:0] value);
    logic [6:0] length;
    length = '0;
    for (int b = 0; b < 74; b++) begin
      if (value[b]) begin
        length = 7'(b + 1);
      end
    end
    return length;
  endfunction

  state_t              state;
  logic [7:0]          slot;
  logic [5:0]          step;
  logic [2:0]          k;
  logic [2:0]          i;
  logic [3:0]          j;
  logic [3:0]          column;
  logic                pass;
  logic [2:0]          order [8];
  logic [39:0]         best_magnitude;
  logic [2:0]          best_index;
  logic [12:0]         threshold;
  logic                few;
  logic                singular;
  logic                overflow;
  logic                result_ok;
  logic signed [7:0]   top;
  logic signed [7:0]   exponent;
  logic signed [5:0]   scale [6];
  logic                control_clk;

  logic                inlier;
  logic                slot_active;
  logic                seeking;
  logic [3:0]          seek_target;
  logic                rotate;
  logic [7:0]          row_write;
  logic [2:0]          write_row;
  logic                write_enable;
  logic signed [39:0]  write_value;
  logic [2:0]          row_a;
  logic [2:0]          row_b;
  logic signed [39:0]  head_a;
  logic signed [39:0]  head_b;

  logic                issue;
  logic [3:0]          a_select;
  logic [3:0]          b_select;
  logic [1:0]          piece;
  tag_t                issue_tag;
  logic signed [17:0]  mul_a;
  logic signed [39:0]  mul_b;
  logic                product_valid;
  logic signed [57:0]  product;
  tag_t                product_tag;
  moment_op_t          op;

  logic signed [16:0]  coord_x;
  logic signed [16:0]  coord_y;
  logic signed [16:0]  coord_u;
  logic signed [16:0]  coord_v;
  logic                coord_one;
  logic signed [32:0]  product_xx;
  logic signed [32:0]  product_xy;
  logic signed [32:0]  product_yy;
  logic [33:0]         q;

  logic [4:0]          sum_index;
  logic signed [73:0]  sum_value;
  logic signed [83:0]  accumulator;
  logic signed [83:0]  adder_a;
  logic signed [83:0]  adder_b;
  logic signed [83:0]  adder_out;
  logic                accumulator_load;

  logic                divide_load;
  logic                divide_step;
  logic signed [83:0]  divide_numerator;
  logic signed [39:0]  quotient;
  logic                divide_overflow;

  logic signed [73:0]  shift_in;
  logic signed [7:0]   shift_amount;
  logic                shift_negate;
  logic [2:0]          shift_row;
  logic signed [39:0]  shifted;
  logic signed [39:0]  build_value;
  logic [6:0]          shift_in_length;
  logic signed [46:0]  elim_value;
  logic [39:0]         head_magnitude;
  logic signed [7:0]   unknown_exponent;
  logic signed [7:0]   candidate;
  logic [23:0]         mantissa;

  entry_t              entry;
  logic signed [5:0]   row_scale;
  logic signed [5:0]   col_scale;

  // control clock, open from start to the end of busy
  lg_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (start | busy | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign inlier = inlier_mask[slot];
  assign slot_active = inlier | (slot == 8'd0);

  // match reads, one per active slot
  assign match_read = state == MOMENT && step == 6'd0 && slot_active;
  assign match_addr = slot;

  // column seeks
  always_comb begin
    seeking = 1'b0;
    seek_target = {1'b0, k};
    case (state)
      ELIM_SEEK, ELIM_RETURN, BACK_SEEK_DIAGONAL, OUT_SEEK: seeking = 1'b1;
      BACK_SEEK_RHS: begin
        seeking = 1'b1;
        seek_target = 4'd8;
      end
      BACK_SEEK_COLUMN: begin
        seeking = 1'b1;
        seek_target = j;
      end
      default: seeking = 1'b0;
    endcase
  end

  assign rotate = (seeking && column != seek_target)
               || (state == BUILD && step == 6'd9)
               || (state == ELIM_ELEMENT && step == 6'd0);

  // matrix rows and writes
  assign row_a = order[k];
  assign row_b = (state == BACK_MULTIPLY) ? order[j[2:0]] : order[i];

  always_comb begin
    write_enable = 1'b0;
    write_row = order[i];
    write_value = build_value;
    case (state)
      BUILD: begin
        write_enable = step >= 6'd1 && step <= 6'd8;
        write_row = shift_row;
      end
      ELIM_ELEMENT: begin
        write_enable = step == 6'd7;
        write_value = elim_value[39:0];
      end
      BACK_DIVIDE: begin
        write_enable = step == 6'(DIVIDE_STEPS + 1);
        write_row = order[k];
        write_value = quotient;
      end
      default: write_enable = 1'b0;
    endcase
  end

  always_comb begin
    row_write = '0;
    row_write[write_row] = write_enable;
  end

  lg_refit_matrix u_matrix (
    .clk         (clk),
    .scan_en     (scan_en),
    .rotate      (rotate),
    .write       (row_write),
    .write_value (write_value),
    .row_a       (row_a),
    .row_b       (row_b),
    .head_a      (head_a),
    .head_b      (head_b)
  );

  // multiplier issue
  assign op = moment_op(5'(step - 6'd2));

  always_comb begin
    issue = 1'b0;
    a_select = op.a;
    b_select = op.b;
    piece = '0;
    issue_tag = '{1'b1, op.index, {1'b0, op.high}, op.load && slot == 8'd0, 1'b0, op.capture};
    case (state)
      MOMENT: issue = slot_active && step >= 6'd2 && step <= 6'd29;
      ELIM_ELEMENT: begin
        issue = step >= 6'd1 && step <= 6'd3;
        piece = 2'(step - 6'd1);
        a_select = A_QUOTIENT;
        b_select = B_HEAD_A;
        issue_tag = '{1'b0, 5'd0, piece, piece == 2'd0, 1'b0, CAPTURE_NONE};
      end
      BACK_MULTIPLY: begin
        issue = 1'b1;
        piece = step[1:0];
        a_select = A_HEAD_B;
        b_select = B_HEAD_A;
        issue_tag = '{1'b0, 5'd0, piece, 1'b0, 1'b1, CAPTURE_NONE};
      end
      default: issue = 1'b0;
    endcase
  end

  function automatic logic signed [17:0] word_piece(input logic signed [39:0] value,
                                                    input logic [1:0] index);
    case (index)
      2'd0:    return {1'b0, value[16:0]};
      2'd1:    return {1'b0, value[33:17]};
      default: return 18'($signed(value[39:34]));
    endcase
  endfunction

  always_comb begin
    case (a_select)
      A_X:        mul_a = 18'(coord_x);
      A_Y:        mul_a = 18'(coord_y);
      A_U:        mul_a = 18'(coord_u);
      A_V:        mul_a = 18'(coord_v);
      A_ONE:      mul_a = {17'd0, coord_one};
      A_QLOW:     mul_a = {1'b0, q[16:0]};
      A_QHIGH:    mul_a = {1'b0, q[33:17]};
      A_QUOTIENT: mul_a = word_piece(quotient, piece);
      default:    mul_a = word_piece(head_b, piece);
    endcase
    case (b_select)
      B_X:     mul_b = 40'(coord_x);
      B_Y:     mul_b = 40'(coord_y);
      B_U:     mul_b = 40'(coord_u);
      B_V:     mul_b = 40'(coord_v);
      B_ONE:   mul_b = {39'd0, coord_one};
      B_PXX:   mul_b = 40'(product_xx);
      B_PXY:   mul_b = 40'(product_xy);
      B_PYY:   mul_b = 40'(product_yy);
      B_Q:     mul_b = {6'd0, q};
      default: mul_b = head_a;
    endcase
  end

  lg_refit_multiplier #(
    .TAG_BITS ($bits(tag_t))
  ) u_multiplier (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .a         (mul_a),
    .b         (mul_b),
    .in_tag    (issue_tag),
    .out_valid (product_valid),
    .product   (product),
    .out_tag   (product_tag)
  );

  // accumulation into a sum or the accumulator
  assign sum_index = product_valid ? product_tag.index
                   : (state == BUILD) ? entry.index
                   : diagonal_sum(3'(step - 6'd4));

  lg_refit_sums u_sums (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_index  (sum_index),
    .read_value  (sum_value),
    .write       (product_valid && product_tag.to_sum),
    .write_index (product_tag.index),
    .write_value (adder_out)
  );

  always_comb begin
    if (product_tag.load) begin
      adder_a = '0;
    end else if (product_tag.to_sum) begin
      adder_a = 84'(sum_value);
    end else begin
      adder_a = accumulator;
    end
    adder_b = 84'(product) <<< (17 * product_tag.shift);
    adder_out = product_tag.subtract ? adder_a - adder_b : adder_a + adder_b;
  end

  assign accumulator_load = state == BACK_LOAD;

  logic accumulator_clk;

  lg_clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    ((product_valid && !product_tag.to_sum) || accumulator_load),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (accumulator_load) begin
      accumulator <= 84'(head_a) <<< 32;
    end else begin
      accumulator <= adder_out;
    end
  end

  // coordinates and products of the current inlier
  logic coord_clk;
  logic capture_clk;

  lg_clock_gate u_gate_coord (
    .clk       (clk),
    .enable    (state == MOMENT && step == 6'd1 && slot_active),
    .scan_en   (scan_en),
    .gated_clk (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    coord_x <= inlier ? $signed({1'b0, match_word[31:16]}) - $signed({1'b0, centre_x}) : '0;
    coord_y <= inlier ? $signed({1'b0, match_word[15:0]}) - $signed({1'b0, centre_y}) : '0;
    coord_u <= inlier ? $signed({1'b0, match_word[63:48]}) - $signed({1'b0, centre_x}) : '0;
    coord_v <= inlier ? $signed({1'b0, match_word[47:32]}) - $signed({1'b0, centre_y}) : '0;
    coord_one <= inlier;
  end

  lg_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (product_valid && product_tag.capture != CAPTURE_NONE),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    case (product_tag.capture)
      CAPTURE_PXX:   product_xx <= product[32:0];
      CAPTURE_PXY:   product_xy <= product[32:0];
      CAPTURE_PYY:   product_yy <= product[32:0];
      CAPTURE_Q:     q <= product[33:0];
      CAPTURE_Q_ADD: q <= q + product[33:0];
      default:       q <= q;
    endcase
  end

  // restoring divider
  assign divide_load = (state == ELIM_DIVIDE || state == BACK_DIVIDE) && step == 6'd0;
  assign divide_step = (state == ELIM_DIVIDE || state == BACK_DIVIDE)
                    && step >= 6'd1 && step <= 6'(DIVIDE_STEPS);
  assign divide_numerator = (state == ELIM_DIVIDE) ? 84'(head_b) <<< 38 : accumulator;

  lg_refit_divider u_divider (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (divide_load),
    .step      (divide_step),
    .numerator (divide_numerator),
    .divisor   (head_a),
    .quotient  (quotient),
    .overflow  (divide_overflow)
  );

  // elimination update
  assign elim_value = 47'(head_b) - 47'(accumulator >>> 38);

  // shifter for equilibration and output scaling
  assign entry = normal_entry(3'(step), j);
  assign row_scale = scale[column_scale({1'b0, 3'(step)})];
  assign col_scale = scale[column_scale(j)];
  assign head_magnitude = head_a[39] ? -head_a : head_a;
  assign unknown_exponent = 8'(scale[column_scale({1'b0, k})]) - 8'(scale[5]) - 8'sd32
                          - unknown_shift(k);
  assign shift_in_length = bit_length(shift_in);
  assign candidate = 8'(shift_in_length) + unknown_exponent;

  always_comb begin
    if (shift_amount >= 0) begin
      shifted = 40'(shift_in[39:0] << shift_amount[5:0]);
    end else begin
      shifted = 40'(shift_in >>> (-shift_amount));
    end
  end

  assign build_value = shift_negate ? -shifted : shifted;
  assign mantissa = shift_negate ? -shifted[23:0] : shifted[23:0];

  logic shift_clk;

  lg_clock_gate u_gate_shift (
    .clk       (clk),
    .enable    (state == SCALE || state == BUILD || state == OUT_READ),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (state == OUT_READ) begin
      shift_in <= 74'(head_magnitude);
      shift_negate <= head_a[39];
      shift_amount <= unknown_exponent - exponent;
    end else begin
      shift_in <= (state == BUILD && entry.zero) ? '0 : sum_value;
      shift_negate <= entry.negate;
      shift_amount <= 8'(row_scale) + 8'(col_scale);
      shift_row <= 3'(step);
    end
  end

  // result registers
  logic result_clk;

  lg_clock_gate u_gate_result (
    .clk       (clk),
    .enable    ((state == OUT_EVALUATE && pass) || state == OUT_FINISH),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == OUT_FINISH) begin
      h_mant <= {result_ok ? MANT_BITS'(1) << (-exponent) : '0, h_mant[215:24]};
      h_exp <= result_ok ? exponent : '0;
    end else begin
      h_mant <= {result_ok ? mantissa : '0, h_mant[215:24]};
    end
  end

  // microprogram
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      solved <= 1'b0;
    end else begin
      if (rotate) begin
        column <= (column == 4'd8) ? 4'd0 : column + 4'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= MOMENT;
            busy <= 1'b1;
            slot <= '0;
            step <= '0;
          end
        end

        MOMENT: begin
          step <= step + 6'd1;
          if (step == 6'd31) begin
            step <= '0;
            slot <= slot + 8'd1;
            if (slot == 8'd255) begin
              state <= SCALE;
            end
          end
        end

        SCALE: begin
          step <= step + 6'd1;
          if (step >= 6'd5 && step <= 6'd10) begin
            scale[step - 6'd5] <= 6'((7'sd37 - $signed({1'b0, shift_in_length})) >>> 1);
          end
          if (step == 6'd7) begin
            few <= shift_in < 74'sd4;
          end
          if (step == 6'd10) begin
            state <= BUILD;
            step <= '0;
            j <= '0;
            column <= '0;
            threshold <= '0;
          end
        end

        BUILD: begin
          step <= step + 6'd1;
          if (write_enable && {1'b0, shift_row} == j && build_value[36:24] > threshold) begin
            threshold <= build_value[36:24];
          end
          if (step == 6'd9) begin
            step <= '0;
            j <= j + 4'd1;
            if (j == 4'd8) begin
              state <= ELIM_SEEK;
              k <= '0;
              singular <= 1'b0;
              overflow <= 1'b0;
              for (int r = 0; r < 8; r++) begin
                order[r] <= 3'(r);
              end
            end
          end
        end

        ELIM_SEEK: begin
          if (column == seek_target) begin
            state <= ELIM_SEARCH;
            i <= k;
          end
        end

        ELIM_SEARCH: begin
          if (i == k || (head_b[39] ? -head_b : head_b) > best_magnitude) begin
            best_magnitude <= head_b[39] ? -head_b : head_b;
            best_index <= i;
          end
          i <= i + 3'd1;
          if (i == 3'd7) begin
            state <= ELIM_SWAP;
          end
        end

        ELIM_SWAP: begin
          order[k] <= order[best_index];
          order[best_index] <= order[k];
          if (best_magnitude < {27'd0, threshold}) begin
            singular <= 1'b1;
          end
          i <= k + 3'd1;
          step <= '0;
          state <= (k == 3'd7) ? BACK_SEEK_RHS : ELIM_DIVIDE;
        end

        ELIM_DIVIDE: begin
          step <= step + 6'd1;
          if (step == 6'(DIVIDE_STEPS)) begin
            overflow <= overflow | divide_overflow;
            state <= ELIM_ELEMENT;
            step <= '0;
            j <= {1'b0, k} + 4'd1;
          end
        end

        ELIM_ELEMENT: begin
          step <= step + 6'd1;
          if (step == 6'd7) begin
            if (elim_value[46:39] != {8{elim_value[39]}}) begin
              overflow <= 1'b1;
            end
            step <= '0;
            j <= j + 4'd1;
            if (j == 4'd8) begin
              state <= ELIM_RETURN;
            end
          end
        end

        ELIM_RETURN: begin
          if (column == seek_target) begin
            step <= '0;
            if (i == 3'd7) begin
              state <= ELIM_SEEK;
              k <= k + 3'd1;
            end else begin
              state <= ELIM_DIVIDE;
              i <= i + 3'd1;
            end
          end
        end

        BACK_SEEK_RHS: begin
          if (column == seek_target) begin
            state <= BACK_LOAD;
          end
        end

        BACK_LOAD: begin
          step <= '0;
          j <= {1'b0, k} + 4'd1;
          state <= (k == 3'd7) ? BACK_DRAIN : BACK_SEEK_COLUMN;
        end

        BACK_SEEK_COLUMN: begin
          if (column == seek_target) begin
            state <= BACK_MULTIPLY;
            step <= '0;
          end
        end

        BACK_MULTIPLY: begin
          step <= step + 6'd1;
          if (step == 6'd2) begin
            step <= '0;
            j <= j + 4'd1;
            state <= (j == 4'd7) ? BACK_DRAIN : BACK_SEEK_COLUMN;
          end
        end

        BACK_DRAIN: begin
          step <= step + 6'd1;
          if (step == 6'd3) begin
            state <= BACK_SEEK_DIAGONAL;
          end
        end

        BACK_SEEK_DIAGONAL: begin
          if (column == seek_target) begin
            state <= BACK_DIVIDE;
            step <= '0;
          end
        end

        BACK_DIVIDE: begin
          step <= step + 6'd1;
          if (step == 6'(DIVIDE_STEPS + 1)) begin
            overflow <= overflow | divide_overflow;
            if (k == 3'd0) begin
              state <= OUT_SEEK;
              pass <= 1'b0;
              top <= 8'sd1;
            end else begin
              state <= BACK_SEEK_RHS;
              k <= k - 3'd1;
            end
          end
        end

        OUT_SEEK: begin
          if (column == seek_target) begin
            state <= OUT_READ;
          end
        end

        OUT_READ: begin
          state <= OUT_EVALUATE;
        end

        OUT_EVALUATE: begin
          if (!pass && shift_in != '0 && candidate > top) begin
            top <= candidate;
          end
          k <= k + 3'd1;
          state <= OUT_SEEK;
          if (k == 3'd7) begin
            state <= pass ? OUT_FINISH : OUT_EXPONENT;
          end
        end

        OUT_EXPONENT: begin
          exponent <= top - 8'sd23;
          result_ok <= !(few || singular || overflow || top > 8'sd23);
          pass <= 1'b1;
          state <= OUT_SEEK;
        end

        OUT_FINISH: begin
          solved <= result_ok;
          busy <= 1'b0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
