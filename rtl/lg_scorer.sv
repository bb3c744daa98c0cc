module lg_scorer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [8:0]   match_count,
  input  logic [11:0]  inlier_t,
  input  logic [15:0]  centre_x,
  input  logic [15:0]  centre_y,
  output logic         match_read,
  output logic [7:0]   match_addr,
  input  logic [63:0]  match_word,
  output logic         hyp_read,
  output logic [5:0]   hyp_addr,
  input  logic [255:0] hyp_word,
  output logic         busy,
  output logic [5:0]   winner,
  output logic         winner_degenerate,
  output logic [255:0] inlier_mask,
  output logic [8:0]   inlier_count
);

  localparam int STAGES = 8;
  localparam int BLOCKS = 6;

  typedef enum logic [2:0] {
    SCORE,
    SCORE_DRAIN,
    RANK,
    MARK,
    MARK_DRAIN
  } mode_t;

  function automatic logic [5:0] lowest_set(input logic [63:0] mask);
    logic [5:0] index;
    index = '0;
    for (int i = 63; i >= 0; i--) begin
      if (mask[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  logic ctrl_clk;

  lg_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (rst | start | busy),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  // configuration held for the run
  logic [8:0] run_match_count;
  logic [11:0] run_inlier_t;
  logic [15:0] run_centre_x;
  logic [15:0] run_centre_y;

  always_ff @(posedge ctrl_clk) begin
    if (start) begin
      run_match_count <= match_count;
      run_inlier_t <= inlier_t;
      run_centre_x <= centre_x;
      run_centre_y <= centre_y;
    end
  end

  mode_t mode;
  logic [2:0] block;
  logic [7:0] slot;
  logic [5:0] hyp_left;
  logic [3:0] drain_left;
  logic [5:0] current;
  logic [63:0] pending;
  logic rank_done;
  logic [63:0] rank_kept;

  // issue
  logic scoring;
  logic issue_valid;
  logic issue_first;
  logic issue_second;
  logic issue_last;
  logic [7:0] issue_addr;
  logic issue_counted;
  logic [5:0] next_index;
  logic [5:0] issue_index;

  assign scoring = mode == SCORE;
  assign issue_valid = busy & (scoring | mode == MARK);
  assign issue_first = scoring ? slot[4:0] == 5'd0 : slot == 8'd0;
  assign issue_second = scoring ? slot[4:0] == 5'd1 : slot == 8'd1;
  assign issue_last = scoring ? slot[4:0] == 5'd31 : slot == 8'd255;
  assign issue_addr = scoring ? {block[2:0], slot[4:0]} : slot;
  assign issue_counted = {1'b0, issue_addr} < run_match_count;
  assign next_index = lowest_set(pending);
  assign issue_index = issue_first ? next_index : current;

  assign match_read = issue_valid & issue_counted;
  assign match_addr = issue_addr;
  // the hypothesis is read with the second match, to be loaded as the first is centred
  assign hyp_read = issue_valid & issue_second;
  assign hyp_addr = scoring ? current : winner;

  // sequence
  logic rank_start;

  assign rank_start = busy & mode == SCORE_DRAIN & drain_left == '0;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      busy <= 1'b0;
      mode <= SCORE;
      block <= '0;
      slot <= '0;
      current <= '0;
    end else if (start) begin
      busy <= 1'b1;
      mode <= SCORE;
      block <= '0;
      slot <= '0;
      hyp_left <= 6'd63;
    end else if (busy) begin
      case (mode)
        SCORE: begin
          slot <= {3'd0, slot[4:0] + 5'd1};
          if (issue_first) begin
            current <= next_index;
          end
          if (issue_last) begin
            hyp_left <= hyp_left - 6'd1;
            if (hyp_left == '0) begin
              mode <= SCORE_DRAIN;
              drain_left <= 4'(STAGES);
            end
          end
        end
        SCORE_DRAIN: begin
          drain_left <= drain_left - 4'd1;
          if (drain_left == '0) begin
            mode <= RANK;
          end
        end
        RANK: begin
          if (rank_done) begin
            slot <= '0;
            if (block == 3'(BLOCKS - 1)) begin
              mode <= MARK;
            end else begin
              mode <= SCORE;
              block <= block + 3'd1;
              hyp_left <= 6'((32 >> block) - 1);
            end
          end
        end
        MARK: begin
          slot <= slot + 8'd1;
          if (issue_last) begin
            mode <= MARK_DRAIN;
            drain_left <= 4'(STAGES - 1);
          end
        end
        default: begin
          drain_left <= drain_left - 4'd1;
          if (drain_left == '0) begin
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // survivors
  logic survivor_clk;
  logic survivor_enable;

  assign survivor_enable = start | rank_done | (issue_valid & scoring & issue_first);

  lg_clock_gate u_survivor_gate (
    .clk       (clk),
    .enable    (survivor_enable),
    .scan_en   (scan_en),
    .gated_clk (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    if (start) begin
      pending <= '1;
    end else if (rank_done) begin
      pending <= rank_kept;
    end else begin
      pending[next_index] <= 1'b0;
    end
  end

  // tags travel with the match through the projector
  logic [STAGES-1:0] tag_valid;
  logic [STAGES-1:0] tag_first;
  logic [STAGES-1:0] tag_last;
  logic [STAGES-1:0] tag_counted;
  logic [STAGES-1:0] tag_mark;
  logic [STAGES-1:0][5:0] tag_index;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge ctrl_clk) begin
    tag_first <= {tag_first[STAGES-2:0], issue_first};
    tag_last <= {tag_last[STAGES-2:0], issue_last};
    tag_counted <= {tag_counted[STAGES-2:0], issue_counted};
    tag_mark <= {tag_mark[STAGES-2:0], ~scoring};
    tag_index <= {tag_index[STAGES-2:0], issue_index};
  end

  logic projected_inlier;
  logic projected_degenerate;

  lg_projector u_projector (
    .clk         (clk),
    .scan_en     (scan_en),
    .pipe_enable (|tag_valid[STAGES-2:0]),
    .hyp_load    (tag_valid[1] & tag_first[1]),
    .match_word  (match_word),
    .hyp_word    (hyp_word),
    .inlier_t    (run_inlier_t),
    .centre_x    (run_centre_x),
    .centre_y    (run_centre_y),
    .inlier      (projected_inlier),
    .degenerate  (projected_degenerate)
  );

  // result of one match
  logic out_valid;
  logic out_inlier;
  logic out_mark;
  logic out_first;
  logic out_last;
  logic [5:0] out_index;

  assign out_valid = tag_valid[STAGES-1];
  assign out_inlier = projected_inlier & tag_counted[STAGES-1];
  assign out_mark = tag_mark[STAGES-1];
  assign out_first = tag_first[STAGES-1];
  assign out_last = tag_last[STAGES-1];
  assign out_index = tag_index[STAGES-1];

  // cumulative keys, one clock gate per hypothesis. A key is the score plus
  // one, and zero for a degenerate hypothesis, so it ranks below every valid one.
  logic [63:0][7:0] keys;
  logic [7:0] key_before;
  logic [7:0] key_running;
  logic key_write;
  logic [5:0] key_index;
  logic key_degenerate;

  // read a cycle early, the key of the hypothesis in the output stage is not written meanwhile
  always_ff @(posedge ctrl_clk) begin
    key_before <= block == '0 ? 8'd1 : keys[tag_index[STAGES-2]];
  end

  // written a cycle after the last match of the hypothesis
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      key_write <= 1'b0;
    end else begin
      key_write <= out_valid & ~out_mark & out_last;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (out_valid & ~out_mark) begin
      key_running <= (out_first ? key_before : key_running) + 8'(out_inlier);
      key_index <= out_index;
      key_degenerate <= projected_degenerate;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_key
    logic key_clk;
    logic [7:0] key;

    lg_clock_gate u_gate (
      .clk       (clk),
      .enable    (key_write & key_index == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= key_degenerate ? 8'd0 : key_running;
    end

    assign keys[i] = key;
  end

  // halving; the survivors of a block are those kept by the ranking before it
  lg_rank u_rank (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (rank_start),
    .candidates (block == '0 ? '1 : rank_kept),
    .keys       (keys),
    .need       (7'(32 >> block)),
    .done       (rank_done),
    .kept       (rank_kept)
  );

  // results
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      winner <= '0;
      winner_degenerate <= 1'b0;
      inlier_count <= '0;
    end else begin
      if (start) begin
        inlier_count <= '0;
      end else if (out_valid & out_mark) begin
        inlier_count <= inlier_count + 9'(out_inlier);
      end
      if (rank_done & block == 3'(BLOCKS - 1)) begin
        winner <= lowest_set(rank_kept);
      end
      if (out_valid & out_mark & out_last) begin
        winner_degenerate <= projected_degenerate;
      end
    end
  end

  logic mask_clk;

  lg_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (out_valid & out_mark),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  // match j reaches bit j after the 256 shifts of the marking pass
  always_ff @(posedge mask_clk) begin
    inlier_mask <= {out_inlier, inlier_mask[255:1]};
  end

endmodule
