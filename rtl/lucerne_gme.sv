module lucerne_gme #(
  parameter int LANES = 6
) (
  // south: clocks, resets, scan
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // west: descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_sof,
  input  logic         desc_eof,
  input  logic [255:0] desc_descriptor,
  input  logic [15:0]  desc_x,
  input  logic [15:0]  desc_y,

  // east: transform
  output logic         xfm_valid,
  input  logic         xfm_ready,
  output logic [63:0]  xfm_data,
  output logic         xfm_last,

  // north: APB4 completer
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic         rst;
  logic         apb_rst;
  logic         core_rst_apb;

  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [255:0] bank_descriptor;
  logic [31:0]  bank_coord;
  logic         end_beat;
  logic [8:0]   frame_features;
  logic         frame_open;
  logic         protocol_error;
  logic         overflow;
  logic         xfm_done;
  logic         xfm_load;

  logic         match_start;
  logic         gen_start;
  logic         score_start;
  logic         refit_start;
  logic         current_bank;
  logic [8:0]   cur_count;
  logic [8:0]   prev_count;
  logic         processing;
  logic         prev_valid;
  logic         overrun;
  logic         result_load;
  logic [255:0] result_transform;
  logic [1:0]   result_status;
  logic [255:0] transform;
  logic         ctrl_hyp_read;
  logic [5:0]   ctrl_hyp_addr;

  logic         reg_access;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_strobe;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic [3:0]   snap_ratio;
  logic [8:0]   snap_dist_limit;
  logic [11:0]  snap_inlier_t;
  logic [15:0]  snap_centre_x;
  logic [15:0]  snap_centre_y;
  logic [31:0]  snap_seed;
  logic [15:0]  snap_frame;

  logic         lane_busy;
  logic         query_read;
  logic [7:0]   query_addr;
  logic [255:0] query_word;
  logic         ref_read;
  logic [7:0]   ref_addr;
  logic [255:0] ref_word;
  logic         res_valid;
  logic [7:0]   res_query;
  logic [8:0]   res_best_dist;
  logic [7:0]   res_best_index;
  logic [8:0]   res_second_dist;

  logic         writer_busy;
  logic         cur_coord_read;
  logic [7:0]   cur_coord_addr;
  logic [31:0]  cur_coord_word;
  logic         prev_coord_read;
  logic [7:0]   prev_coord_addr;
  logic [31:0]  prev_coord_word;
  logic         match_we;
  logic [7:0]   writer_match_addr;
  logic [63:0]  match_wdata;
  logic [8:0]   match_count;

  logic         gen_busy;
  logic         gen_match_read;
  logic [7:0]   gen_match_addr;
  logic         hyp_we;
  logic [5:0]   gen_hyp_addr;
  logic [255:0] hyp_wdata;

  logic         score_busy;
  logic         score_match_read;
  logic [7:0]   score_match_addr;
  logic         score_hyp_read;
  logic [5:0]   score_hyp_addr;
  logic [5:0]   winner;
  logic         winner_degenerate;
  logic [255:0] inlier_mask;
  logic [8:0]   inlier_count;

  logic         refit_busy;
  logic         refit_match_read;
  logic [7:0]   refit_match_addr;
  logic         refit_solved;
  logic [215:0] refit_mant;
  logic [7:0]   refit_exp;

  logic         desc_ce [2];
  logic         desc_we [2];
  logic [7:0]   desc_addr [2];
  logic [255:0] desc_rdata [2];
  logic         coord_ce [2];
  logic         coord_we [2];
  logic [7:0]   coord_addr [2];
  logic [31:0]  coord_rdata [2];
  logic         match_ce;
  logic [7:0]   match_addr;
  logic [63:0]  match_word;
  logic         hyp_ce;
  logic [5:0]   hyp_addr;
  logic [255:0] hyp_word;

  // resets
  lg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  lg_reset_sync u_core_reset_apb_sync (
    .clk       (apb_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_apb)
  );

  lg_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // west and east ports
  lg_west_port u_west_port (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_sof        (desc_sof),
    .desc_eof        (desc_eof),
    .desc_descriptor (desc_descriptor),
    .desc_x          (desc_x),
    .desc_y          (desc_y),
    .resume          (xfm_done),
    .end_beat        (end_beat),
    .frame_features  (frame_features),
    .frame_open      (frame_open),
    .protocol_error  (protocol_error),
    .overflow        (overflow),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_descriptor (bank_descriptor),
    .bank_coord      (bank_coord)
  );

  lg_east_port u_east_port (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (xfm_load),
    .transform (transform),
    .done      (xfm_done),
    .xfm_valid (xfm_valid),
    .xfm_ready (xfm_ready),
    .xfm_data  (xfm_data),
    .xfm_last  (xfm_last)
  );

  // frame control
  lg_frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .end_beat          (end_beat),
    .frame_features    (frame_features),
    .xfm_done          (xfm_done),
    .xfm_load          (xfm_load),
    .match_start       (match_start),
    .gen_start         (gen_start),
    .score_start       (score_start),
    .refit_start       (refit_start),
    .lane_busy         (lane_busy),
    .writer_busy       (writer_busy),
    .gen_busy          (gen_busy),
    .score_busy        (score_busy),
    .refit_busy        (refit_busy),
    .current_bank      (current_bank),
    .cur_count         (cur_count),
    .prev_count        (prev_count),
    .frame_number      (snap_frame),
    .winner            (winner),
    .winner_degenerate (winner_degenerate),
    .inlier_count      (inlier_count),
    .refit_solved      (refit_solved),
    .refit_mant        (refit_mant),
    .refit_exp         (refit_exp),
    .hyp_read          (ctrl_hyp_read),
    .hyp_addr          (ctrl_hyp_addr),
    .hyp_word          (hyp_word),
    .result_load       (result_load),
    .transform         (result_transform),
    .transform_status  (result_status),
    .processing        (processing),
    .prev_valid        (prev_valid),
    .overrun           (overrun)
  );

  // registers and apb
  lg_apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_rst      (apb_rst),
    .core_rst_apb (core_rst_apb),
    .psel         (apb_psel),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .pstrb        (apb_pstrb),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .clk          (core_clk),
    .rst          (rst),
    .access       (reg_access),
    .write        (reg_write),
    .addr         (reg_addr),
    .wdata        (reg_wdata),
    .strobe       (reg_strobe),
    .rdata        (reg_rdata),
    .error        (reg_error)
  );

  lg_regs #(.LANES(LANES)) u_regs (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access            (reg_access),
    .write             (reg_write),
    .addr              (reg_addr),
    .wdata             (reg_wdata),
    .strobe            (reg_strobe),
    .rdata             (reg_rdata),
    .error             (reg_error),
    .end_beat          (end_beat),
    .frame_features    (frame_features),
    .frame_open        (frame_open),
    .processing        (processing),
    .prev_valid        (prev_valid),
    .protocol_error    (protocol_error),
    .overflow          (overflow),
    .overrun           (overrun),
    .result_load       (result_load),
    .result_transform  (result_transform),
    .result_status     (result_status),
    .match_count       (match_count),
    .winner            (winner),
    .winner_degenerate (winner_degenerate),
    .inlier_count      (inlier_count),
    .snap_ratio        (snap_ratio),
    .snap_dist_limit   (snap_dist_limit),
    .snap_inlier_t     (snap_inlier_t),
    .snap_centre_x     (snap_centre_x),
    .snap_centre_y     (snap_centre_y),
    .snap_seed         (snap_seed),
    .snap_frame        (snap_frame),
    .transform         (transform)
  );

  // processing units
  lg_lane_array #(.LANES(LANES)) u_lane_array (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (match_start),
    .cur_count       (cur_count),
    .prev_count      (prev_count),
    .busy            (lane_busy),
    .query_read      (query_read),
    .query_addr      (query_addr),
    .query_word      (query_word),
    .ref_read        (ref_read),
    .ref_addr        (ref_addr),
    .ref_word        (ref_word),
    .res_valid       (res_valid),
    .res_query       (res_query),
    .res_best_dist   (res_best_dist),
    .res_best_index  (res_best_index),
    .res_second_dist (res_second_dist)
  );

  lg_match_writer #(.LANES(LANES)) u_match_writer (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (match_start),
    .ratio           (snap_ratio),
    .dist_limit      (snap_dist_limit),
    .res_valid       (res_valid),
    .res_query       (res_query),
    .res_best_dist   (res_best_dist),
    .res_best_index  (res_best_index),
    .res_second_dist (res_second_dist),
    .cur_coord_read  (cur_coord_read),
    .cur_coord_addr  (cur_coord_addr),
    .cur_coord_word  (cur_coord_word),
    .prev_coord_read (prev_coord_read),
    .prev_coord_addr (prev_coord_addr),
    .prev_coord_word (prev_coord_word),
    .match_we        (match_we),
    .match_addr      (writer_match_addr),
    .match_wdata     (match_wdata),
    .match_count     (match_count),
    .busy            (writer_busy)
  );

  lg_generator u_generator (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (gen_start),
    .seed        (snap_seed),
    .match_count (match_count),
    .centre_x    (snap_centre_x),
    .centre_y    (snap_centre_y),
    .match_read  (gen_match_read),
    .match_addr  (gen_match_addr),
    .match_word  (match_word),
    .hyp_we      (hyp_we),
    .hyp_addr    (gen_hyp_addr),
    .hyp_wdata   (hyp_wdata),
    .busy        (gen_busy)
  );

  lg_scorer u_scorer (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (score_start),
    .match_count       (match_count),
    .inlier_t          (snap_inlier_t),
    .centre_x          (snap_centre_x),
    .centre_y          (snap_centre_y),
    .match_read        (score_match_read),
    .match_addr        (score_match_addr),
    .match_word        (match_word),
    .hyp_read          (score_hyp_read),
    .hyp_addr          (score_hyp_addr),
    .hyp_word          (hyp_word),
    .busy              (score_busy),
    .winner            (winner),
    .winner_degenerate (winner_degenerate),
    .inlier_mask       (inlier_mask),
    .inlier_count      (inlier_count)
  );

  lg_refit u_refit (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (refit_start),
    .inlier_mask  (inlier_mask),
    .inlier_count (inlier_count),
    .centre_x     (snap_centre_x),
    .centre_y     (snap_centre_y),
    .match_read   (refit_match_read),
    .match_addr   (refit_match_addr),
    .match_word   (match_word),
    .busy         (refit_busy),
    .solved       (refit_solved),
    .h_mant       (refit_mant),
    .h_exp        (refit_exp)
  );

  // bank access by role: the current pair is written by the west port and
  // read for queries and query coordinates, the previous pair for references
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic current;

    assign current = current_bank == 1'(b);

    always_comb begin
      desc_we[b] = current & bank_we;
      desc_ce[b] = current ? (bank_we | query_read) : ref_read;
      if (!current) begin
        desc_addr[b] = ref_addr;
      end else if (query_read) begin
        desc_addr[b] = query_addr;
      end else begin
        desc_addr[b] = bank_addr;
      end

      coord_we[b] = current & bank_we;
      coord_ce[b] = current ? (bank_we | cur_coord_read) : prev_coord_read;
      if (!current) begin
        coord_addr[b] = prev_coord_addr;
      end else if (cur_coord_read) begin
        coord_addr[b] = cur_coord_addr;
      end else begin
        coord_addr[b] = bank_addr;
      end
    end
  end

  assign query_word = current_bank ? desc_rdata[1] : desc_rdata[0];
  assign ref_word = current_bank ? desc_rdata[0] : desc_rdata[1];
  assign cur_coord_word = current_bank ? coord_rdata[1] : coord_rdata[0];
  assign prev_coord_word = current_bank ? coord_rdata[0] : coord_rdata[1];

  // match and hypothesis rams, one user a phase
  assign match_ce = match_we | gen_match_read | score_match_read | refit_match_read;
  assign match_addr = ({8{match_we}} & writer_match_addr)
                    | ({8{gen_match_read}} & gen_match_addr)
                    | ({8{score_match_read}} & score_match_addr)
                    | ({8{refit_match_read}} & refit_match_addr);

  assign hyp_ce = hyp_we | score_hyp_read | ctrl_hyp_read;
  assign hyp_addr = ({6{hyp_we}} & gen_hyp_addr)
                  | ({6{score_hyp_read}} & score_hyp_addr)
                  | ({6{ctrl_hyp_read}} & ctrl_hyp_addr);

  lg_sram #(.WORDS(256), .BITS(256)) u_desc_bank0 (
    .clk   (core_clk),
    .ce    (desc_ce[0]),
    .we    (desc_we[0]),
    .addr  (desc_addr[0]),
    .wdata (bank_descriptor),
    .rdata (desc_rdata[0])
  );

  lg_sram #(.WORDS(256), .BITS(256)) u_desc_bank1 (
    .clk   (core_clk),
    .ce    (desc_ce[1]),
    .we    (desc_we[1]),
    .addr  (desc_addr[1]),
    .wdata (bank_descriptor),
    .rdata (desc_rdata[1])
  );

  lg_sram #(.WORDS(256), .BITS(32)) u_coord_bank0 (
    .clk   (core_clk),
    .ce    (coord_ce[0]),
    .we    (coord_we[0]),
    .addr  (coord_addr[0]),
    .wdata (bank_coord),
    .rdata (coord_rdata[0])
  );

  lg_sram #(.WORDS(256), .BITS(32)) u_coord_bank1 (
    .clk   (core_clk),
    .ce    (coord_ce[1]),
    .we    (coord_we[1]),
    .addr  (coord_addr[1]),
    .wdata (bank_coord),
    .rdata (coord_rdata[1])
  );

  lg_sram #(.WORDS(256), .BITS(64)) u_match_ram (
    .clk   (core_clk),
    .ce    (match_ce),
    .we    (match_we),
    .addr  (match_addr),
    .wdata (match_wdata),
    .rdata (match_word)
  );

  lg_sram #(.WORDS(64), .BITS(256)) u_hyp_ram (
    .clk   (core_clk),
    .ce    (hyp_ce),
    .we    (hyp_we),
    .addr  (hyp_addr),
    .wdata (hyp_wdata),
    .rdata (hyp_word)
  );

endmodule
