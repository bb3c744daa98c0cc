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
    ELIM_DRAIN,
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
    OUT_ABSOLUTE,
    OUT_SHIFT,
    OUT_NEGATE,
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
  localparam logic [2:0] CAPTURE_UU = 3'd4;
  localparam logic [2:0] CAPTURE_VV = 3'd5;

  localparam int DIVIDE_STEPS = 39;
  localparam int DIVIDE_LAST = DIVIDE_STEPS + 1;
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

  // moment program, one multiplication per cycle of an inlier's slot. a sum is read one
  // cycle before its addend arrives, so two products into one sum are never adjacent
  function automatic moment_op_t moment_op(input logic [4:0] op);
    case (op)
      5'd0:  return '{A_X, B_X, 5'd0, 1'b0, 1'b1, CAPTURE_PXX};
      5'd1:  return '{A_X, B_Y, 5'd1, 1'b0, 1'b1, CAPTURE_PXY};
      5'd2:  return '{A_Y, B_Y, 5'd2, 1'b0, 1'b1, CAPTURE_PYY};
      5'd3:  return '{A_U, B_U, 5'd3, 1'b0, 1'b1, CAPTURE_UU};
      5'd4:  return '{A_X, B_ONE, 5'd4, 1'b0, 1'b1, CAPTURE_NONE};
      5'd5:  return '{A_V, B_V, 5'd3, 1'b0, 1'b0, CAPTURE_VV};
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
      5'd23: return '{A_QLOW, B_PXY, 5'd22, 1'b0, 1'b1, CAPTURE_NONE};
      5'd24: return '{A_QLOW, B_PYY, 5'd23, 1'b0, 1'b1, CAPTURE_NONE};
      5'd25: return '{A_QHIGH, B_PXX, 5'd21, 1'b1, 1'b0, CAPTURE_NONE};
      5'd26: return '{A_QHIGH, B_PXY, 5'd22, 1'b1, 1'b0, CAPTURE_NONE};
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

  // bit length by a tree of found flags and positions, seven levels deep
  function automatic logic [6:0] bit_length(input logic [73:0] value);
    logic [127:0] found;
    logic [6:0]   position [128];
    found = {54'd0, value};
    for (int n = 0; n < 128; n++) begin
      position[n] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        position[n] = found[2*n+1] ? (position[2*n+1] | 7'(1 << level)) : position[2*n];
        found[n] = found[2*n+1] | found[2*n];
      end
    end
    return found[0] ? position[0] + 7'd1 : 7'd0;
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
  logic                search_valid;
  logic                search_compare;
  logic signed [39:0]  search_word;
  logic [2:0]          search_index;
  logic [39:0]         search_magnitude;
  logic [2:0]          compare_index;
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
  logic                addend_valid;
  tag_t                addend_tag;
  logic signed [83:0]  addend;
  logic signed [83:0]  addend_next;
  logic signed [58:0]  product_negated;
  logic signed [57:0]  product;
  tag_t                product_tag;
  moment_op_t          op;

  logic [63:0]         match_value;
  logic signed [16:0]  coord_x;
  logic signed [16:0]  coord_y;
  logic signed [16:0]  coord_u;
  logic signed [16:0]  coord_v;
  logic                coord_one;
  logic signed [32:0]  product_xx;
  logic signed [32:0]  product_xy;
  logic signed [32:0]  product_yy;
  logic [33:0]         square_u;
  logic [33:0]         square_v;
  logic                q_update;
  logic [33:0]         q;

  logic [4:0]          sum_index_next;
  logic [23:0]         sum_select;
  logic                pending_valid;
  tag_t                pending_tag;
  logic [2:0]          entry_row_next;
  logic [3:0]          entry_column_next;
  entry_t              entry_next;
  logic signed [73:0]  sum_value;
  logic signed [73:0]  operand;
  logic signed [83:0]  accumulator;
  logic signed [83:0]  adder_a;
  logic signed [83:0]  adder_out;
  logic                accumulator_load;
  logic signed [83:0]  accumulator_value;

  logic                divide_load;
  logic                divide_prepare;
  logic                divide_step;
  logic signed [83:0]  divide_numerator;
  logic signed [39:0]  quotient;
  logic                divide_overflow;

  entry_t              entry;
  logic signed [7:0]   build_amount;
  logic signed [7:0]   out_amount;
  logic signed [7:0]   amount;
  logic                entry_zero;
  logic                entry_negate;
  logic [2:0]          entry_row;
  logic                build_negate;
  logic [2:0]          shift_row;
  logic [2:0]          build_row;
  logic                shift_left;
  logic [5:0]          left_amount;
  logic [7:0]          right_amount;
  logic signed [39:0]  shifted;
  logic signed [39:0]  build_value;
  logic [6:0]          length;
  logic                out_negative;
  logic [39:0]         operand_magnitude;
  logic signed [7:0]   unknown_exponent;
  logic signed [7:0]   candidate;
  logic [23:0]         mantissa;
  logic [23:0]         unity_mantissa;

  // control clock, open from start to the end of busy
  lg_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (start | busy | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign slot_active = inlier | (slot == 8'd0);

  // match reads, one per slot; the mask lookup stays off the RAM address path
  assign match_read = state == MOMENT && step == 6'd0;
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
               || (state == BUILD && step == 6'd11)
               || (state == ELIM_ELEMENT && step == 6'd0);

  // matrix writes. row_a and row_b are registered copies of order[k] and order[i] (order[j]
  // in back substitution), kept by the microprogram so that the read ports start at a flop
  always_comb begin
    write_enable = 1'b0;
    write_row = row_b;
    write_value = build_value;
    case (state)
      BUILD: begin
        write_enable = step >= 6'd3 && step <= 6'd10;
        write_row = build_row;
      end
      ELIM_ELEMENT: begin
        write_enable = step == 6'd9;
        write_value = accumulator[77:38];
      end
      BACK_DIVIDE: begin
        write_enable = step == 6'(DIVIDE_LAST + 1);
        write_row = row_a;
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

  assign operand_magnitude = operand[39] ? 40'(-operand[39:0]) : operand[39:0];

  // multiplier issue
  assign op = moment_op(5'(step - 6'd3));

  always_comb begin
    issue = 1'b0;
    a_select = op.a;
    b_select = op.b;
    piece = '0;
    issue_tag = '{1'b1, op.index, {1'b0, op.high}, op.load && slot == 8'd0, 1'b0, op.capture};
    case (state)
      MOMENT: issue = slot_active && step >= 6'd3 && step <= 6'd30;
      ELIM_ELEMENT: begin
        issue = step >= 6'd1 && step <= 6'd3;
        piece = 2'(step - 6'd1);
        a_select = A_QUOTIENT;
        b_select = B_HEAD_A;
        issue_tag = '{1'b0, 5'd0, piece, 1'b0, 1'b1, CAPTURE_NONE};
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
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (issue),
    .a             (mul_a),
    .b             (mul_b),
    .in_tag        (issue_tag),
    .out_valid     (product_valid),
    .product       (product),
    .out_tag       (product_tag),
    .pending_valid (pending_valid),
    .pending_tag   (pending_tag)
  );

  // sum reads: the sum of the addend one stage ahead, or the entries and diagonals. the
  // select is decoded a cycle early from the next product's tag and the next step
  assign entry = normal_entry(3'(step), j);

  always_comb begin
    entry_row_next = 3'(step + 6'd1);
    entry_column_next = j;
    if (state == SCALE) begin
      entry_row_next = '0;
      entry_column_next = '0;
    end else if (step == 6'd11) begin
      entry_row_next = '0;
      entry_column_next = j + 4'd1;
    end
  end

  assign entry_next = normal_entry(entry_row_next, entry_column_next);
  assign sum_index_next = pending_valid ? pending_tag.index
                        : (state == BUILD || (state == SCALE && step == 6'd10)) ? entry_next.index
                        : diagonal_sum(3'(step - 6'd2));

  always_ff @(posedge control_clk) begin
    sum_select <= 24'(1) << sum_index_next;
  end

  lg_refit_sums u_sums (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_select (sum_select),
    .read_value  (sum_value),
    .write       (addend_valid && addend_tag.to_sum),
    .write_index (addend_tag.index),
    .write_value (adder_out)
  );

  logic operand_clk;

  lg_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    ((product_valid && product_tag.to_sum) || state == SCALE || state == BUILD
                || state == OUT_READ || state == OUT_ABSOLUTE),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (state == OUT_READ) begin
      operand <= 74'(head_a);
    end else if (state == OUT_ABSOLUTE) begin
      operand <= 74'(operand_magnitude);
    end else begin
      operand <= sum_value;
    end
  end

  // addend stage: the product shifted by 0, 17 or 34 bits and negated for a subtraction
  assign product_negated = -59'(product);

  always_comb begin
    case ({product_tag.subtract, product_tag.shift})
      3'b000:  addend_next = 84'(product);
      3'b001:  addend_next = 84'(product) <<< 17;
      3'b010:  addend_next = 84'(product) <<< 34;
      3'b100:  addend_next = 84'(product_negated);
      3'b101:  addend_next = 84'(product_negated) <<< 17;
      default: addend_next = 84'(product_negated) <<< 34;
    endcase
  end

  logic addend_clk;
  logic addend_valid_clk;

  lg_clock_gate u_gate_addend_valid (
    .clk       (clk),
    .enable    (product_valid | addend_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (addend_valid_clk)
  );

  always_ff @(posedge addend_valid_clk) begin
    if (rst) begin
      addend_valid <= 1'b0;
    end else begin
      addend_valid <= product_valid;
    end
  end

  lg_clock_gate u_gate_addend (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= addend_next;
    addend_tag <= product_tag;
  end

  // accumulation into a sum or the accumulator
  always_comb begin
    if (addend_tag.load) begin
      adder_a = '0;
    end else if (addend_tag.to_sum) begin
      adder_a = 84'(operand);
    end else begin
      adder_a = accumulator;
    end
    adder_out = adder_a + addend;
  end

  // the elimination update a - floor(f b / 2^38) is formed as
  // floor((a 2^38 + 2^38 - 1 - f b) / 2^38), so the result is a slice of the accumulator
  assign accumulator_load = state == BACK_LOAD || (state == ELIM_ELEMENT && step == 6'd1);
  assign accumulator_value = (state == BACK_LOAD) ? 84'(head_a) <<< 32
                           : {{6{head_b[39]}}, head_b, {38{1'b1}}};

  logic accumulator_clk;

  lg_clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    ((addend_valid && !addend_tag.to_sum) || accumulator_load),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (accumulator_load) begin
      accumulator <= accumulator_value;
    end else begin
      accumulator <= adder_out;
    end
  end

  // match word, then coordinates and products of the current inlier
  logic match_clk;
  logic coord_clk;
  logic capture_clk;

  lg_clock_gate u_gate_match (
    .clk       (clk),
    .enable    (state == MOMENT && step == 6'd1 && slot_active),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_value <= match_word;
  end

  lg_clock_gate u_gate_coord (
    .clk       (clk),
    .enable    (state == MOMENT && step == 6'd2 && slot_active),
    .scan_en   (scan_en),
    .gated_clk (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    coord_x <= inlier ? $signed({1'b0, match_value[31:16]}) - $signed({1'b0, centre_x}) : '0;
    coord_y <= inlier ? $signed({1'b0, match_value[15:0]}) - $signed({1'b0, centre_y}) : '0;
    coord_u <= inlier ? $signed({1'b0, match_value[63:48]}) - $signed({1'b0, centre_x}) : '0;
    coord_v <= inlier ? $signed({1'b0, match_value[47:32]}) - $signed({1'b0, centre_y}) : '0;
    coord_one <= inlier;
  end

  lg_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (addend_valid && addend_tag.capture != CAPTURE_NONE),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    case (addend_tag.capture)
      CAPTURE_PXX:   product_xx <= addend[32:0];
      CAPTURE_PXY:   product_xy <= addend[32:0];
      CAPTURE_PYY:   product_yy <= addend[32:0];
      CAPTURE_UU:    square_u <= addend[33:0];
      CAPTURE_VV:    square_v <= addend[33:0];
      default:       square_u <= square_u;
    endcase
  end

  // q in the cycle after its second square
  logic q_clk;

  lg_clock_gate u_gate_q (
    .clk       (clk),
    .enable    (q_update),
    .scan_en   (scan_en),
    .gated_clk (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q <= square_u + square_v;
  end

  // restoring divider
  assign divide_load = (state == ELIM_DIVIDE || state == BACK_DIVIDE) && step == 6'd0;
  assign divide_prepare = (state == ELIM_DIVIDE || state == BACK_DIVIDE) && step == 6'd1;
  assign divide_step = (state == ELIM_DIVIDE || state == BACK_DIVIDE)
                    && step >= 6'd2 && step <= 6'(DIVIDE_LAST);
  assign divide_numerator = (state == ELIM_DIVIDE) ? 84'(head_b) <<< 38 : accumulator;

  lg_refit_divider u_divider (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (divide_load),
    .prepare   (divide_prepare),
    .step      (divide_step),
    .numerator (divide_numerator),
    .divisor   (head_a),
    .quotient  (quotient),
    .overflow  (divide_overflow)
  );

  // shifter for equilibration and output scaling, one stage for the amount, one for the shift
  assign build_amount = 8'(scale[column_scale({1'b0, 3'(step)})]) + 8'(scale[column_scale(j)]);
  assign out_amount = unknown_exponent - exponent;
  assign amount = (state == BUILD) ? build_amount : out_amount;
  assign candidate = 8'(length) + unknown_exponent;

  logic shift_clk;

  lg_clock_gate u_gate_shift (
    .clk       (clk),
    .enable    (state == SCALE || state == BUILD || state == OUT_SEEK || state == OUT_READ
                || state == OUT_SHIFT || state == OUT_NEGATE),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (state == BUILD || state == OUT_READ) begin
      shift_left <= !amount[7];
      left_amount <= amount[5:0];
      right_amount <= 8'(-amount);
    end

    if (state == BUILD) begin
      entry_zero <= entry.zero;
      entry_negate <= entry.negate;
      entry_row <= 3'(step);
      build_negate <= entry_negate;
      shift_row <= entry_row;
      build_row <= shift_row;
      build_value <= build_negate ? -shifted : shifted;
    end

    if (state == OUT_READ) begin
      out_negative <= head_a[39];
    end

    if (state == OUT_SEEK) begin
      unknown_exponent <= 8'(scale[column_scale({1'b0, k})]) - 8'(scale[5]) - 8'sd32
                        - unknown_shift(k);
    end

    if (state == BUILD && entry_zero) begin
      shifted <= '0;
    end else if (state == BUILD || state == OUT_SHIFT) begin
      shifted <= shift_left ? 40'(operand[39:0] << left_amount) : 40'(operand >>> right_amount);
    end

    if (state == SCALE || state == OUT_SHIFT) begin
      length <= bit_length(operand);
    end

    // signed mantissas for the result, meaningful in the second pass
    if (state == OUT_NEGATE) begin
      mantissa <= !result_ok ? '0 : out_negative ? -shifted[23:0] : shifted[23:0];
      unity_mantissa <= result_ok ? MANT_BITS'(1) << (-exponent) : '0;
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
      h_mant <= {unity_mantissa, h_mant[215:24]};
      h_exp <= result_ok ? exponent : '0;
    end else begin
      h_mant <= {mantissa, h_mant[215:24]};
    end
  end

  // pivot search: the head, its magnitude, then the compare
  logic search_clk;

  lg_clock_gate u_gate_search (
    .clk       (clk),
    .enable    (state == ELIM_SEARCH || search_valid),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_word <= head_b;
    search_index <= i;
    search_magnitude <= search_word[39] ? 40'(-search_word) : search_word;
    compare_index <= search_index;
  end

  // microprogram
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      solved <= 1'b0;
      search_valid <= 1'b0;
      search_compare <= 1'b0;
      q_update <= 1'b0;
    end else begin
      q_update <= addend_valid && addend_tag.capture == CAPTURE_VV;

      if (rotate) begin
        column <= (column == 4'd8) ? 4'd0 : column + 4'd1;
      end

      search_valid <= state == ELIM_SEARCH;
      search_compare <= search_valid;
      if (search_compare && (compare_index == k || search_magnitude > best_magnitude)) begin
        best_magnitude <= search_magnitude;
        best_index <= compare_index;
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

        // the mask bit is looked up while the match word is read
        MOMENT: begin
          step <= step + 6'd1;
          if (step == 6'd0) begin
            inlier <= inlier_mask[slot];
          end
          if (step == 6'd31) begin
            step <= '0;
            slot <= slot + 8'd1;
            if (slot == 8'd255) begin
              state <= SCALE;
            end
          end
        end

        // diagonal sums read in steps 3 to 8, bit lengths in 4 to 9, scales in 5 to 10
        SCALE: begin
          step <= step + 6'd1;
          if (step >= 6'd5 && step <= 6'd10) begin
            scale[step - 6'd5] <= 6'((7'sd37 - $signed({1'b0, length})) >>> 1);
          end
          if (step == 6'd6) begin
            few <= operand < 74'sd4;
          end
          if (step == 6'd10) begin
            state <= BUILD;
            step <= '0;
            j <= '0;
            column <= '0;
            threshold <= '0;
          end
        end

        // entries read in steps 0 to 7, shifted in 1 to 8, negated in 2 to 9, written in 3 to 10
        BUILD: begin
          step <= step + 6'd1;
          if (write_enable && {1'b0, build_row} == j && build_value[36:24] > threshold) begin
            threshold <= build_value[36:24];
          end
          if (step == 6'd11) begin
            step <= '0;
            j <= j + 4'd1;
            if (j == 4'd8) begin
              state <= ELIM_SEEK;
              k <= '0;
              row_a <= '0;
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
            row_b <= row_a;
          end
        end

        ELIM_SEARCH: begin
          i <= i + 3'd1;
          row_b <= order[3'(i + 3'd1)];
          if (i == 3'd7) begin
            state <= ELIM_DRAIN;
            step <= '0;
          end
        end

        ELIM_DRAIN: begin
          step <= step + 6'd1;
          if (step == 6'd1) begin
            state <= ELIM_SWAP;
          end
        end

        ELIM_SWAP: begin
          order[k] <= order[best_index];
          order[best_index] <= order[k];
          row_a <= order[best_index];
          row_b <= (best_index == 3'(k + 3'd1)) ? order[k] : order[3'(k + 3'd1)];
          if (best_magnitude < {27'd0, threshold}) begin
            singular <= 1'b1;
          end
          i <= k + 3'd1;
          step <= '0;
          if (k == 3'd7) begin
            state <= BACK_SEEK_RHS;
          end else begin
            state <= ELIM_DIVIDE;
          end
        end

        ELIM_DIVIDE: begin
          step <= step + 6'd1;
          if (step == 6'(DIVIDE_LAST)) begin
            overflow <= overflow | divide_overflow;
            state <= ELIM_ELEMENT;
            step <= '0;
            j <= {1'b0, k} + 4'd1;
          end
        end

        ELIM_ELEMENT: begin
          step <= step + 6'd1;
          if (step == 6'd9) begin
            if (accumulator[83:77] != {7{accumulator[77]}}) begin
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
              row_a <= order[3'(k + 3'd1)];
            end else begin
              state <= ELIM_DIVIDE;
              i <= i + 3'd1;
              row_b <= order[3'(i + 3'd1)];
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
          row_b <= order[3'(k + 3'd1)];
          if (k == 3'd7) begin
            state <= BACK_DRAIN;
          end else begin
            state <= BACK_SEEK_COLUMN;
          end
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
            row_b <= order[3'(j + 4'd1)];
            if (j == 4'd7) begin
              state <= BACK_DRAIN;
            end else begin
              state <= BACK_SEEK_COLUMN;
            end
          end
        end

        BACK_DRAIN: begin
          step <= step + 6'd1;
          if (step == 6'd4) begin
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
          if (step == 6'(DIVIDE_LAST + 1)) begin
            overflow <= overflow | divide_overflow;
            if (k == 3'd0) begin
              state <= OUT_SEEK;
              pass <= 1'b0;
              top <= 8'sd1;
            end else begin
              state <= BACK_SEEK_RHS;
              k <= k - 3'd1;
              row_a <= order[3'(k - 3'd1)];
            end
          end
        end

        OUT_SEEK: begin
          if (column == seek_target) begin
            state <= OUT_READ;
          end
        end

        OUT_READ: begin
          state <= OUT_ABSOLUTE;
        end

        OUT_ABSOLUTE: begin
          state <= OUT_SHIFT;
        end

        OUT_SHIFT: begin
          state <= OUT_NEGATE;
        end

        OUT_NEGATE: begin
          state <= OUT_EVALUATE;
        end

        OUT_EVALUATE: begin
          if (!pass && length != '0 && candidate > top) begin
            top <= candidate;
          end
          k <= k + 3'd1;
          row_a <= order[3'(k + 3'd1)];
          state <= OUT_SEEK;
          if (k == 3'd7) begin
            if (pass) begin
              state <= OUT_FINISH;
            end else begin
              state <= OUT_EXPONENT;
            end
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
