module lg_generator
  import lg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [31:0]  seed,
  input  logic [8:0]   match_count,
  input  logic [15:0]  centre_x,
  input  logic [15:0]  centre_y,

  output logic         match_read,
  output logic [7:0]   match_addr,
  input  logic [63:0]  match_word,

  output logic         hyp_we,
  output logic [5:0]   hyp_addr,
  output logic [255:0] hyp_wdata,
  output logic         busy
);

  localparam int PERIOD = 64;
  localparam int ACC_BITS = 54;
  localparam int MANT_BITS = 17;
  localparam int FLOAT_BITS = 1 + 6 + MANT_BITS;

  // cycles within a period, as decoded; a pass enters the operand stage one cycle later
  localparam int CYCLE_DET_SOURCE = 0;
  localparam int CYCLE_ENTRY_SOURCE = 6;
  localparam int CYCLE_DET_DEST = 16;
  localparam int CYCLE_ENTRY_DEST = 22;
  localparam int CYCLE_ADJ = 32;
  localparam int CYCLE_DRAW = 41;
  localparam int CYCLE_IDLE = 45;
  localparam int CYCLE_PRODUCT = 46;
  localparam int CYCLE_CONVERT = 5;
  localparam int CYCLE_WRITE = 15;

  // period 0 draws for hypothesis 0, period p computes hypothesis p-1, period 65 writes the last
  localparam int LAST_PERIOD = HYPOTHESES + 1;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_DET = 3'd1;
  localparam logic [2:0] KIND_ENTRY = 3'd2;
  localparam logic [2:0] KIND_ADJ = 3'd3;
  localparam logic [2:0] KIND_PRODUCT = 3'd4;
  localparam logic [2:0] KIND_DRAW = 3'd5;

  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_DET = 3'd1;
  localparam logic [2:0] DEST_SOURCE = 3'd2;
  localparam logic [2:0] DEST_DEST = 3'd3;
  localparam logic [2:0] DEST_ADJ = 3'd4;
  localparam logic [2:0] DEST_PRODUCT = 3'd5;
  localparam logic [2:0] DEST_INDEX = 3'd6;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_DIFF = 2'd1;
  localparam logic [1:0] SOURCE_FLOAT = 2'd2;
  localparam logic [1:0] SOURCE_OTHER = 2'd3;

  // sequencer
  logic       ctrl_clk;
  logic [5:0] cycle;
  logic [6:0] period;

  lg_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (busy | start | rst),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  logic period_end;
  logic last_write;

  assign period_end = (cycle == 6'(PERIOD - 1));
  assign last_write = (period == 7'(LAST_PERIOD)) && (cycle == 6'(CYCLE_WRITE + 1));

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= '0;
      period <= '0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= 6'(CYCLE_DRAW);
      period <= '0;
    end else if (busy) begin
      if (last_write) begin
        busy <= 1'b0;
      end
      cycle <= cycle + 6'd1;
      if (period_end) begin
        period <= period + 7'd1;
      end
    end
  end

  logic compute_period;
  logic draw_period;
  logic write_period;

  assign compute_period = busy && (period >= 7'd1) && (period <= 7'(HYPOTHESES));
  assign draw_period = busy && (period < 7'(HYPOTHESES));
  assign write_period = busy && (period >= 7'd2);

  logic       pipe_clk;

  lg_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (busy | start),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // frame constants
  logic [8:0] count;
  logic       few_matches;

  always_ff @(posedge pipe_clk) begin
    if (start) begin
      count <= match_count;
    end
  end

  assign few_matches = (count < 9'd4);

  // schedule
  logic [2:0]  kind;
  logic [4:0]  step;
  logic        dest_quad;
  logic        issue_valid;

  always_comb begin
    kind = KIND_NONE;
    step = '0;
    dest_quad = 1'b0;
    if (cycle < 6'(CYCLE_ENTRY_SOURCE)) begin
      kind = KIND_DET;
      step = 5'(cycle - 6'(CYCLE_DET_SOURCE));
    end else if (cycle < 6'(CYCLE_DET_DEST)) begin
      kind = KIND_ENTRY;
      step = 5'(cycle - 6'(CYCLE_ENTRY_SOURCE));
    end else if (cycle < 6'(CYCLE_ENTRY_DEST)) begin
      kind = KIND_DET;
      step = 5'(cycle - 6'(CYCLE_DET_DEST));
      dest_quad = 1'b1;
    end else if (cycle < 6'(CYCLE_ADJ)) begin
      kind = KIND_ENTRY;
      step = 5'(cycle - 6'(CYCLE_ENTRY_DEST));
      dest_quad = 1'b1;
    end else if (cycle < 6'(CYCLE_DRAW)) begin
      kind = KIND_ADJ;
      step = 5'(cycle - 6'(CYCLE_ADJ));
    end else if (cycle < 6'(CYCLE_IDLE)) begin
      kind = KIND_DRAW;
      step = 5'(cycle - 6'(CYCLE_DRAW));
    end else if (cycle >= 6'(CYCLE_PRODUCT)) begin
      kind = KIND_PRODUCT;
      step = 5'(cycle - 6'(CYCLE_PRODUCT));
    end
    if (kind == KIND_DRAW) begin
      issue_valid = draw_period;
    end else begin
      issue_valid = compute_period && (kind != KIND_NONE);
    end
  end

  // operand selection
  typedef struct packed {
    logic       last;
    logic       row3;
    logic       use_den;
    logic       zero_check;
    logic [2:0] dest_group;
    logic [3:0] dest_index;
  } control_t;

  typedef struct packed {
    logic [1:0] a0_source;
    logic [1:0] a1_source;
    logic [1:0] b0_source;
    logic [1:0] b1_source;
    logic [7:0] a_minuend;
    logic [7:0] a_subtrahend;
    logic [7:0] b0_point;
    logic [7:0] b1_point;
    logic [7:0] b_subtrahend;
    logic       b_centre;
    logic       b0_use_y;
    logic       b1_use_y;
    logic [1:0] a0_det;
    logic       a0_high;
    logic       a1_high;
    logic [17:0] a0_choice;
    logic [17:0] a1_choice;
    logic [17:0] b0_choice;
    logic [17:0] b1_choice;
    logic       read_source;
    logic       draw;
    logic       negate0;
    logic       negate1;
    logic       first;
    control_t   control;
  } select_t;

  logic [1:0]  a0_source;
  logic [1:0]  a1_source;
  logic [1:0]  b0_source;
  logic [1:0]  b1_source;
  logic [1:0]  a_minuend;
  logic [1:0]  a_subtrahend;
  logic [1:0]  b0_point;
  logic [1:0]  b1_point;
  logic [1:0]  b_subtrahend;
  logic        b_centre;
  logic        b0_use_y;
  logic        b1_use_y;
  logic [1:0]  a0_det;
  logic        a0_high;
  logic        a1_high;
  logic [3:0]  a0_index;
  logic [3:0]  a1_index;
  logic [3:0]  b0_index;
  logic [3:0]  b1_index;
  logic        negate0;
  logic        negate1;
  logic        first;
  logic        last;
  logic        row3;
  logic        use_den;
  logic        zero_check;
  logic [2:0]  dest_group;
  logic [3:0]  dest_index;

  // entry of the product pass
  logic [3:0] product_row;
  logic [3:0] product_column;

  assign product_row = (step[4:1] / 4'd3) * 4'd3;
  assign product_column = step[4:1] % 4'd3;

  always_comb begin
    a0_source = SOURCE_ZERO;
    a1_source = SOURCE_ZERO;
    b0_source = SOURCE_ZERO;
    b1_source = SOURCE_ZERO;
    a_minuend = 2'd0;
    a_subtrahend = 2'd0;
    b0_point = 2'd0;
    b1_point = 2'd0;
    b_subtrahend = 2'd0;
    b_centre = 1'b0;
    b0_use_y = 1'b0;
    b1_use_y = 1'b0;
    a0_det = 2'd0;
    a0_high = 1'b0;
    a1_high = 1'b0;
    a0_index = '0;
    a1_index = '0;
    b0_index = '0;
    b1_index = '0;
    negate0 = 1'b0;
    negate1 = 1'b1;
    first = 1'b1;
    last = 1'b1;
    row3 = 1'b0;
    use_den = 1'b0;
    zero_check = 1'b0;
    dest_group = DEST_NONE;
    dest_index = '0;

    case (kind)

      // cross product u x v = ux vy - uy vx of corner differences
      KIND_DET: begin
        a0_source = SOURCE_DIFF;
        a1_source = SOURCE_DIFF;
        b0_source = SOURCE_DIFF;
        b1_source = SOURCE_DIFF;
        b0_use_y = 1'b1;
        case (step)
          5'd0: begin
            a_minuend = 2'd1;
            a_subtrahend = 2'd2;
            b0_point = 2'd3;
            b_subtrahend = 2'd2;
          end
          5'd1: begin
            a_minuend = 2'd0;
            a_subtrahend = 2'd2;
            b0_point = 2'd3;
            b_subtrahend = 2'd2;
          end
          5'd2: begin
            a_minuend = 2'd1;
            a_subtrahend = 2'd2;
            b0_point = 2'd0;
            b_subtrahend = 2'd2;
          end
          5'd3: begin
            a_minuend = 2'd0;
            a_subtrahend = 2'd1;
            b0_point = 2'd0;
            b_subtrahend = 2'd3;
          end
          5'd4: begin
            a_minuend = 2'd0;
            a_subtrahend = 2'd1;
            b0_point = 2'd3;
            b_subtrahend = 2'd2;
          end
          default: begin
            a_minuend = 2'd1;
            a_subtrahend = 2'd2;
            b0_point = 2'd0;
            b_subtrahend = 2'd3;
          end
        endcase
        b1_point = b0_point;
        zero_check = (step <= 5'd3);
        row3 = (step >= 5'd4);
        if (step <= 5'd2) begin
          dest_group = DEST_DET;
          dest_index = 4'(step);
        end else if (step >= 5'd4) begin
          dest_group = dest_quad ? DEST_DEST : DEST_SOURCE;
          dest_index = 4'(step + 5'd2);
        end
      end

      // A = Ta x1 - den x0, B = Tb x3 - den x0, C = den x0, D, E, F likewise in y
      KIND_ENTRY: begin
        a0_source = SOURCE_OTHER;
        a1_source = SOURCE_OTHER;
        b0_source = SOURCE_DIFF;
        b1_source = SOURCE_DIFF;
        b_centre = 1'b1;
        b0_use_y = (step >= 5'd5);
        b1_use_y = b0_use_y;
        dest_group = dest_quad ? DEST_DEST : DEST_SOURCE;
        case (step)
          5'd0, 5'd5: begin
            a0_det = 2'd0;
            b0_point = 2'd0;
            a1_high = 1'b1;
            negate1 = 1'b0;
            dest_index = (step == 5'd0) ? 4'd2 : 4'd5;
          end
          5'd1, 5'd6: begin
            a0_det = 2'd1;
            b0_point = 2'd1;
            last = 1'b0;
            use_den = (step == 5'd1);
            dest_index = 4'd8;
          end
          5'd2, 5'd7: begin
            a0_det = 2'd1;
            b0_point = 2'd1;
            a0_high = 1'b1;
            a1_high = 1'b1;
            first = 1'b0;
            dest_index = (step == 5'd2) ? 4'd0 : 4'd3;
          end
          5'd3, 5'd8: begin
            a0_det = 2'd2;
            b0_point = 2'd3;
            last = 1'b0;
          end
          default: begin
            a0_det = 2'd2;
            b0_point = 2'd3;
            a0_high = 1'b1;
            a1_high = 1'b1;
            first = 1'b0;
            dest_index = (step == 5'd4) ? 4'd1 : 4'd4;
          end
        endcase
      end

      // cofactors of the normalized source map
      KIND_ADJ: begin
        a0_source = SOURCE_FLOAT;
        a1_source = SOURCE_FLOAT;
        b0_source = SOURCE_FLOAT;
        b1_source = SOURCE_FLOAT;
        dest_group = DEST_ADJ;
        dest_index = 4'(step);
        case (step)
          5'd0: {a0_index, b0_index, a1_index, b1_index} = {4'd4, 4'd8, 4'd5, 4'd7};
          5'd1: {a0_index, b0_index, a1_index, b1_index} = {4'd2, 4'd7, 4'd1, 4'd8};
          5'd2: {a0_index, b0_index, a1_index, b1_index} = {4'd1, 4'd5, 4'd2, 4'd4};
          5'd3: {a0_index, b0_index, a1_index, b1_index} = {4'd5, 4'd6, 4'd3, 4'd8};
          5'd4: {a0_index, b0_index, a1_index, b1_index} = {4'd0, 4'd8, 4'd2, 4'd6};
          5'd5: {a0_index, b0_index, a1_index, b1_index} = {4'd2, 4'd3, 4'd0, 4'd5};
          5'd6: {a0_index, b0_index, a1_index, b1_index} = {4'd3, 4'd7, 4'd4, 4'd6};
          5'd7: {a0_index, b0_index, a1_index, b1_index} = {4'd1, 4'd6, 4'd0, 4'd7};
          default: {a0_index, b0_index, a1_index, b1_index} = {4'd0, 4'd4, 4'd1, 4'd3};
        endcase
      end

      // row i of the destination map times column j of the adjugate, in two passes
      KIND_PRODUCT: begin
        a0_source = SOURCE_FLOAT;
        b0_source = SOURCE_FLOAT;
        negate1 = 1'b0;
        dest_group = DEST_PRODUCT;
        dest_index = step[4:1];
        if (!step[0]) begin
          a1_source = SOURCE_FLOAT;
          b1_source = SOURCE_FLOAT;
          a0_index = product_row;
          b0_index = product_column;
          a1_index = product_row + 4'd1;
          b1_index = product_column + 4'd3;
          last = 1'b0;
        end else begin
          a0_index = product_row + 4'd2;
          b0_index = product_column + 4'd6;
          first = 1'b0;
        end
      end

      // (16 lfsr bits x match count) >> 16
      KIND_DRAW: begin
        a0_source = SOURCE_OTHER;
        b0_source = SOURCE_OTHER;
        negate1 = 1'b0;
        dest_group = DEST_INDEX;
        dest_index = 4'(step);
      end

      default: begin
        negate1 = 1'b0;
      end

    endcase
  end

  // corners are selected one-hot, source quad in the low four bits
  function automatic logic [7:0] corner(input logic [1:0] index, input logic dest);
    logic [3:0] point;
    point = 4'(1) << index;
    return dest ? {point, 4'd0} : {4'd0, point};
  endfunction

  // entries are selected one-hot, source matrix in the low nine bits
  function automatic logic [17:0] choice(input logic [3:0] index, input logic source);
    logic [8:0] entry;
    entry = 9'(1) << index;
    return source ? {9'd0, entry} : {entry, 9'd0};
  endfunction

  // decoded one cycle ahead of the operand stage
  select_t select;
  logic    select_valid;

  always_ff @(posedge pipe_clk) begin
    select <= '{a0_source, a1_source, b0_source, b1_source, corner(a_minuend, dest_quad),
                corner(a_subtrahend, dest_quad), corner(b0_point, dest_quad), corner(b1_point, dest_quad),
                corner(b_subtrahend, dest_quad), b_centre, b0_use_y, b1_use_y, a0_det, a0_high, a1_high,
                choice(a0_index, kind == KIND_ADJ), choice(a1_index, kind == KIND_ADJ),
                choice(b0_index, kind == KIND_ADJ), choice(b1_index, kind == KIND_ADJ),
                kind == KIND_ADJ, kind == KIND_DRAW,
                negate0, negate1, first, '{last, row3, use_den, zero_check, dest_group, dest_index}};
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
    end
  end

  // sample draws
  logic [31:0] lfsr_state;
  logic [31:0] lfsr_ahead;
  logic [31:0] seed_value;

  // an lfsr at zero never leaves it
  assign seed_value = (seed == 32'd0) ? SEED_ZERO_SUBSTITUTE : seed;

  lg_lfsr u_lfsr (
    .clk     (pipe_clk),
    .load    (start),
    .seed    (seed_value),
    .advance (select_valid && select.draw),
    .state   (lfsr_state),
    .ahead   (lfsr_ahead)
  );

  // sampled matches, the reference position for the source quad and the query position for the destination
  logic [63:0] point [4];

  function automatic logic [15:0] pick_x(input logic [7:0] choice, input logic [255:0] points);
    logic [15:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) begin
      value = value | (points[64*k+16 +: 16] & {16{choice[k]}}) | (points[64*k+48 +: 16] & {16{choice[4+k]}});
    end
    return value;
  endfunction

  function automatic logic [15:0] pick_y(input logic [7:0] choice, input logic [255:0] points);
    logic [15:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) begin
      value = value | (points[64*k +: 16] & {16{choice[k]}}) | (points[64*k+32 +: 16] & {16{choice[4+k]}});
    end
    return value;
  endfunction

  // stored values
  logic [35:0]           det [3];
  logic [FLOAT_BITS-1:0] source_m [9];
  logic [FLOAT_BITS-1:0] dest_m [9];
  logic [FLOAT_BITS-1:0] adj_m [9];
  logic [FLOAT_BITS-1:0] product_m [9];
  logic [5:0]            source_shift;
  logic [5:0]            dest_shift;
  logic [5:0]            adj_shift;
  logic [5:0]            product_shift;

  // both differences are formed, so the sign only selects
  function automatic logic [17:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [16:0] forward;
    logic [16:0] backward;
    forward = {1'b0, minuend} - {1'b0, subtrahend};
    backward = {1'b0, subtrahend} - {1'b0, minuend};
    return {forward[16], forward[16] ? backward : forward};
  endfunction

  // sign and magnitude of m >> (shift - exponent), truncated toward zero
  function automatic logic [17:0] mantissa(input logic [FLOAT_BITS-1:0] value, input logic [5:0] shift);
    logic [5:0] distance;
    distance = shift - value[22:17];
    return {value[23], (distance >= 6'(MANT_BITS)) ? 17'd0 : value[16:0] >> distance};
  endfunction

  // operand values, sign and magnitude
  logic [17:0] a0_choice;
  logic [17:0] a1_choice;
  logic [17:0] b0_choice;
  logic [17:0] b1_choice;

  assign a0_choice = select.a0_choice;
  assign a1_choice = select.a1_choice;
  assign b0_choice = select.b0_choice;
  assign b1_choice = select.b1_choice;

  logic [17:0] a0_diff;
  logic [17:0] a1_diff;
  logic [17:0] b0_diff;
  logic [17:0] b1_diff;
  logic [17:0] a0_float;
  logic [17:0] a1_float;
  logic [17:0] b0_float;
  logic [17:0] b1_float;
  logic [18:0] a0_chunk;
  logic [18:0] a1_chunk;
  logic [18:0] a0_value;
  logic [18:0] a1_value;
  logic [17:0] b0_value;
  logic [17:0] b1_value;

  always_comb begin
    logic [15:0] b0_minuend;
    logic [15:0] b1_minuend;
    logic [15:0] b0_subtrahend;
    logic [15:0] b1_subtrahend;
    logic [15:0] centre_value;
    logic [FLOAT_BITS-1:0] a0_entry;
    logic [FLOAT_BITS-1:0] a1_entry;
    logic [FLOAT_BITS-1:0] b0_entry;
    logic [FLOAT_BITS-1:0] b1_entry;
    logic [5:0]  a_shift;
    logic [5:0]  b_shift;

    logic [255:0] points;

    points = {point[3], point[2], point[1], point[0]};
    a0_diff = difference(pick_x(select.a_minuend, points), pick_x(select.a_subtrahend, points));
    a1_diff = difference(pick_y(select.a_minuend, points), pick_y(select.a_subtrahend, points));

    b0_minuend = select.b0_use_y ? pick_y(select.b0_point, points) : pick_x(select.b0_point, points);
    b1_minuend = select.b1_use_y ? pick_y(select.b1_point, points) : pick_x(select.b1_point, points);
    centre_value = select.b0_use_y ? centre_y : centre_x;
    b0_subtrahend = select.b_centre ? centre_value : pick_y(select.b_subtrahend, points);
    b1_subtrahend = select.b_centre ? centre_value : pick_x(select.b_subtrahend, points);
    b0_diff = difference(b0_minuend, b0_subtrahend);
    b1_diff = difference(b1_minuend, b1_subtrahend);

    // one shifter per operand, after the entry is selected
    a0_entry = '0;
    a1_entry = '0;
    b0_entry = '0;
    b1_entry = '0;
    for (int k = 0; k < 9; k++) begin
      a0_entry = a0_entry | (source_m[k] & {FLOAT_BITS{a0_choice[k]}}) | (dest_m[k] & {FLOAT_BITS{a0_choice[9+k]}});
      a1_entry = a1_entry | (source_m[k] & {FLOAT_BITS{a1_choice[k]}}) | (dest_m[k] & {FLOAT_BITS{a1_choice[9+k]}});
      b0_entry = b0_entry | (source_m[k] & {FLOAT_BITS{b0_choice[k]}}) | (adj_m[k] & {FLOAT_BITS{b0_choice[9+k]}});
      b1_entry = b1_entry | (source_m[k] & {FLOAT_BITS{b1_choice[k]}}) | (adj_m[k] & {FLOAT_BITS{b1_choice[9+k]}});
    end
    a_shift = select.read_source ? source_shift : dest_shift;
    b_shift = select.read_source ? source_shift : adj_shift;
    a0_float = mantissa(a0_entry, a_shift);
    a1_float = mantissa(a1_entry, a_shift);
    b0_float = mantissa(b0_entry, b_shift);
    b1_float = mantissa(b1_entry, b_shift);

    // 35-bit determinant magnitudes split into 18-bit chunks
    a0_chunk = {det[select.a0_det][35], select.a0_high ? {1'b0, det[select.a0_det][34:18]} : det[select.a0_det][17:0]};
    a1_chunk = {det[0][35], select.a1_high ? {1'b0, det[0][34:18]} : det[0][17:0]};

    case (select.a0_source)
      SOURCE_DIFF: a0_value = {a0_diff[17], 1'b0, a0_diff[16:0]};
      SOURCE_FLOAT: a0_value = {a0_float[17], 1'b0, a0_float[16:0]};
      SOURCE_OTHER: a0_value = select.draw ? {3'b000, lfsr_ahead[15:0]} : a0_chunk;
      default: a0_value = '0;
    endcase

    case (select.a1_source)
      SOURCE_DIFF: a1_value = {a1_diff[17], 1'b0, a1_diff[16:0]};
      SOURCE_FLOAT: a1_value = {a1_float[17], 1'b0, a1_float[16:0]};
      SOURCE_OTHER: a1_value = a1_chunk;
      default: a1_value = '0;
    endcase

    case (select.b0_source)
      SOURCE_DIFF: b0_value = b0_diff;
      SOURCE_FLOAT: b0_value = b0_float;
      SOURCE_OTHER: b0_value = {9'd0, count};
      default: b0_value = '0;
    endcase

    case (select.b1_source)
      SOURCE_DIFF: b1_value = b1_diff;
      SOURCE_FLOAT: b1_value = b1_float;
      default: b1_value = '0;
    endcase
  end

  // operand registers
  logic [17:0] operand_a0;
  logic [16:0] operand_b0;
  logic [17:0] operand_a1;
  logic [16:0] operand_b1;
  logic        operand_negate0;
  logic        operand_negate1;
  logic        operand_high0;
  logic        operand_high1;
  logic        operand_first;

  always_ff @(posedge pipe_clk) begin
    operand_a0 <= a0_value[17:0];
    operand_b0 <= b0_value[16:0];
    operand_a1 <= a1_value[17:0];
    operand_b1 <= b1_value[16:0];
    operand_negate0 <= a0_value[18] ^ b0_value[17] ^ select.negate0;
    operand_negate1 <= a1_value[18] ^ b1_value[17] ^ select.negate1;
    operand_high0 <= select.a0_high;
    operand_high1 <= select.a1_high;
    operand_first <= select.first;
  end

  // products, accumulator and its magnitude
  logic [ACC_BITS-1:0] result_magnitude;
  logic                result_negative;

  lg_gen_mac u_mac (
    .clk       (pipe_clk),
    .a0        (operand_a0),
    .b0        (operand_b0),
    .negate0   (operand_negate0),
    .high0     (operand_high0),
    .a1        (operand_a1),
    .b1        (operand_b1),
    .negate1   (operand_negate1),
    .high1     (operand_high1),
    .first     (operand_first),
    .magnitude (result_magnitude),
    .negative  (result_negative)
  );

  // control travelling with the operands
  control_t   control_1;
  control_t   control_2;
  control_t   control_3;
  control_t   control_4;
  logic [4:1] valid;

  always_ff @(posedge pipe_clk) begin
    control_1 <= select.control;
    control_2 <= control_1;
    control_3 <= control_2;
    control_4 <= control_3;
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], select_valid};
    end
  end

  // result of the accumulator
  logic result_valid;
  logic den_valid;
  logic draw_valid;

  assign result_valid = valid[4] && control_4.last;
  assign den_valid = valid[4] && control_4.use_den;
  assign draw_valid = result_valid && (control_4.dest_group == DEST_INDEX);

  // the four determinants relative to corner 2, den first
  for (genvar k = 0; k < 3; k++) begin : g_det
    logic gated;

    lg_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid && (control_4.dest_group == DEST_DET) && (control_4.dest_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    logic [35:0] value;

    always_ff @(posedge gated) begin
      value <= {result_negative, result_magnitude[34:0]};
    end

    assign det[k] = value;
  end

  // sample indices and match reads
  logic [7:0] index [4];
  logic       capture;
  logic [1:0] capture_point;

  assign match_read = draw_valid;
  assign match_addr = result_magnitude[23:16] & {8{draw_valid}};

  for (genvar k = 0; k < 4; k++) begin : g_index
    logic index_clk;
    logic point_clk;

    lg_clock_gate u_index_gate (
      .clk       (clk),
      .enable    (draw_valid && (control_4.dest_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (index_clk)
    );

    logic [7:0] index_value;
    logic [63:0] point_value;

    always_ff @(posedge index_clk) begin
      index_value <= result_magnitude[23:16];
    end

    assign index[k] = index_value;

    lg_clock_gate u_point_gate (
      .clk       (clk),
      .enable    (capture && (capture_point == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (point_clk)
    );

    always_ff @(posedge point_clk) begin
      point_value <= match_word;
    end

    assign point[k] = point_value;
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= draw_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    capture_point <= control_4.dest_index[1:0];
  end

  // degenerate samples
  logic repeated;
  logic degenerate;
  logic write_degenerate;

  assign repeated = (index[0] == index[1]) || (index[0] == index[2]) || (index[0] == index[3])
                 || (index[1] == index[2]) || (index[1] == index[3]) || (index[2] == index[3]);

  always_ff @(posedge pipe_clk) begin
    if (cycle == 6'd0) begin
      write_degenerate <= degenerate;
      degenerate <= few_matches || repeated;
    end else if (valid[4] && control_4.zero_check && (result_magnitude == '0)) begin
      degenerate <= 1'b1;
    end
  end

  // shift of each value on its own, registered ahead of the shifter
  logic                 normal_sign;
  logic [ACC_BITS-1:0]  normal_magnitude;
  logic [5:0]           normal_shift;
  logic                 store_valid;
  logic [2:0]           store_group;
  logic [3:0]           store_index;
  logic                 store_sign;
  logic [ACC_BITS-1:0]  store_magnitude;
  logic [5:0]           store_shift;

  always_comb begin
    normal_sign = result_negative;
    normal_magnitude = result_magnitude;
    if (den_valid) begin
      normal_sign = det[0][35];
      normal_magnitude = ACC_BITS'(det[0][34:0]) << 14;
    end else if (control_4.row3) begin
      normal_magnitude = result_magnitude << 14;
    end
  end

  lg_normalize #(
    .IN_BITS    (ACC_BITS),
    .OUT_BITS   (MANT_BITS),
    .SHIFT_BITS (6)
  ) u_normalize (
    .magnitude (normal_magnitude),
    .mantissa  (),
    .shift     (normal_shift)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= (result_valid || den_valid)
                  && (control_4.dest_group >= DEST_SOURCE) && (control_4.dest_group <= DEST_PRODUCT);
    end
  end

  always_ff @(posedge pipe_clk) begin
    store_group <= control_4.dest_group;
    store_index <= control_4.dest_index;
    store_sign <= normal_sign;
    store_magnitude <= normal_magnitude;
    store_shift <= normal_shift;
  end

  // shifter and store
  logic [ACC_BITS-1:0]   store_shifted;
  logic [FLOAT_BITS-1:0] store_value;

  assign store_shifted = store_magnitude >> store_shift;
  assign store_value = {store_sign, store_shift, store_shifted[MANT_BITS-1:0]};

  // shared exponents are the largest shift of each matrix
  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge pipe_clk) begin
    if (cycle == 6'd0) begin
      source_shift <= '0;
      dest_shift <= '0;
      adj_shift <= '0;
    end else if (store_valid) begin
      if (store_group == DEST_SOURCE) begin
        source_shift <= larger(source_shift, store_shift);
      end
      if (store_group == DEST_DEST) begin
        dest_shift <= larger(dest_shift, store_shift);
      end
      if (store_group == DEST_ADJ) begin
        adj_shift <= larger(adj_shift, store_shift);
      end
    end
    if (cycle == 6'(CYCLE_PRODUCT)) begin
      product_shift <= '0;
    end else if (store_valid && (store_group == DEST_PRODUCT)) begin
      product_shift <= larger(product_shift, store_shift);
    end
  end

  // final mantissas of the previous hypothesis, read and shifted, then negated and written back
  logic        convert_read;
  logic [3:0]  convert_index;
  logic        convert_write;
  logic [3:0]  convert_slot;
  logic [17:0] convert_mantissa;
  logic [17:0] convert_value;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      convert_read <= 1'b0;
      convert_write <= 1'b0;
    end else begin
      convert_read <= write_period && (cycle >= 6'(CYCLE_CONVERT)) && (cycle < 6'(CYCLE_CONVERT + 9));
      convert_write <= convert_read;
    end
  end

  always_ff @(posedge pipe_clk) begin
    convert_index <= 4'(cycle - 6'(CYCLE_CONVERT));
    convert_slot <= convert_index;
    convert_mantissa <= mantissa(product_m[convert_index], product_shift);
  end

  always_comb begin
    convert_value = convert_mantissa[17] ? -{1'b0, convert_mantissa[16:0]} : {1'b0, convert_mantissa[16:0]};
    if (write_degenerate) begin
      convert_value = '0;
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_store
    logic source_clk;
    logic dest_clk;
    logic adj_clk;
    logic product_clk;
    logic product_convert;

    lg_clock_gate u_source_gate (
      .clk       (clk),
      .enable    (store_valid && (store_group == DEST_SOURCE) && (store_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (source_clk)
    );

    lg_clock_gate u_dest_gate (
      .clk       (clk),
      .enable    (store_valid && (store_group == DEST_DEST) && (store_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (dest_clk)
    );

    lg_clock_gate u_adj_gate (
      .clk       (clk),
      .enable    (store_valid && (store_group == DEST_ADJ) && (store_index == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (adj_clk)
    );

    assign product_convert = convert_write && (convert_slot == 4'(k));

    lg_clock_gate u_product_gate (
      .clk       (clk),
      .enable    ((store_valid && (store_group == DEST_PRODUCT) && (store_index == 4'(k))) || product_convert),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    logic [FLOAT_BITS-1:0] source_value;
    logic [FLOAT_BITS-1:0] dest_value;
    logic [FLOAT_BITS-1:0] adj_value;
    logic [FLOAT_BITS-1:0] product_value;

    always_ff @(posedge source_clk) begin
      source_value <= store_value;
    end

    always_ff @(posedge dest_clk) begin
      dest_value <= store_value;
    end

    always_ff @(posedge adj_clk) begin
      adj_value <= store_value;
    end

    always_ff @(posedge product_clk) begin
      product_value <= product_convert ? FLOAT_BITS'(convert_value) : store_value;
    end

    assign source_m[k] = source_value;
    assign dest_m[k] = dest_value;
    assign adj_m[k] = adj_value;
    assign product_m[k] = product_value;
  end

  // hypothesis word
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      hyp_we <= 1'b0;
    end else begin
      hyp_we <= write_period && (cycle == 6'(CYCLE_WRITE));
    end
  end

  always_ff @(posedge pipe_clk) begin
    hyp_addr <= 6'(period - 7'd2);
  end

  always_comb begin
    hyp_wdata = '0;
    for (int k = 0; k < 9; k++) begin
      hyp_wdata[HYP_MANT_BITS*k +: HYP_MANT_BITS] = product_m[k][HYP_MANT_BITS-1:0];
    end
    hyp_wdata[HYP_EXP_LSB +: HYP_EXP_BITS] = write_degenerate ? '0 : product_shift;
    hyp_wdata[HYP_DEGENERATE_BIT] = write_degenerate;
  end

endmodule
