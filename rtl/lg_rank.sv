module lg_rank (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [63:0]      candidates,
  input  logic [63:0][7:0] keys,
  input  logic [6:0]       need,
  output logic             done,
  output logic [63:0]      kept
);

  localparam int KEY_BITS = 14;

  typedef enum logic [1:0] {
    COUNT_GROUPS,
    COUNT_TOTAL,
    SPLIT,
    FINISH
  } phase_t;

  logic running;
  phase_t phase;
  logic [3:0] bit_index;
  logic [63:0] remaining;
  logic [7:0][3:0] group_count;
  logic [6:0] ones_count;
  logic [6:0] need_left;
  logic rank_clk;

  lg_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | start | running | done),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  // bit of each hypothesis key {key, ~index}, most significant first
  logic [63:0] key_bit;
  logic [63:0] ones;

  for (genvar i = 0; i < 64; i++) begin : g_key_bit
    localparam logic [5:0] INDEX_INVERTED = ~6'(i);
    logic [7:0] key;

    assign key = keys[i];
    assign key_bit[i] = bit_index >= 4'd6 ? key[3'(bit_index - 4'd6)] : INDEX_INVERTED[bit_index[2:0]];
  end

  assign ones = remaining & key_bit;

  always_ff @(posedge rank_clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && phase == FINISH;
      if (start) begin
        running <= 1'b1;
      end else if (phase == FINISH) begin
        running <= 1'b0;
      end
    end
  end

  // radix selection: the ones of a key bit are counted, then kept whole when
  // they cover what is still needed, or taken and the rest searched further.
  // The count needed never reaches zero, and one candidate is left at the end.
  // The phase is reset although start sets it, because synthesis recodes it
  // and a reset gives the recoded register a known start.
  always_ff @(posedge rank_clk) begin
    if (rst) begin
      phase <= COUNT_GROUPS;
    end else if (start) begin
      remaining <= candidates;
      kept <= '0;
      need_left <= need;
      bit_index <= 4'(KEY_BITS - 1);
      phase <= COUNT_GROUPS;
    end else if (running) begin
      case (phase)
        COUNT_GROUPS: begin
          for (int g = 0; g < 8; g++) begin
            group_count[g] <= 4'($countones(ones[8*g +: 8]));
          end
          phase <= COUNT_TOTAL;
        end
        COUNT_TOTAL: begin
          ones_count <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2])
                        + 7'(group_count[3]) + 7'(group_count[4]) + 7'(group_count[5])
                        + 7'(group_count[6]) + 7'(group_count[7]);
          phase <= SPLIT;
        end
        SPLIT: begin
          if (ones_count >= need_left) begin
            remaining <= ones;
          end else begin
            remaining <= remaining & ~ones;
            kept <= kept | ones;
            need_left <= need_left - ones_count;
          end
          bit_index <= bit_index - 4'd1;
          if (bit_index == 4'd0) begin
            phase <= FINISH;
          end else begin
            phase <= COUNT_GROUPS;
          end
        end
        default: begin
          kept <= kept | remaining;
        end
      endcase
    end
  end

endmodule
