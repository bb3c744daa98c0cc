`timescale 1ps/1ps

module control_tb;
  import lg_pkg::*;

  localparam int LANES = 8;
  localparam int CORE_HALF = 421;
  localparam int APB_HALF = 5000;
  localparam int MATCH_START = 1;
  localparam int GEN_START = MATCH_START + match_slot(LANES);
  localparam int SCORE_START = GEN_START + GEN_SLOT;
  localparam int REFIT_START = SCORE_START + SCORE_SLOT;
  localparam int REFIT_END = REFIT_START + REFIT_SLOT;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #CORE_HALF core_clk = !core_clk;
  always #APB_HALF apb_clk = !apb_clk;

  // ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_sof = 1'b0;
  logic         desc_eof = 1'b0;
  logic [255:0] desc_descriptor = '0;
  logic [15:0]  desc_x = '0;
  logic [15:0]  desc_y = '0;
  logic         xfm_valid;
  logic         xfm_ready = 1'b0;
  logic [63:0]  xfm_data;
  logic         xfm_last;
  logic         psel = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // control side as wired in the top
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
  logic         hyp_read;
  logic [5:0]   hyp_addr;
  logic [255:0] hyp_word;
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

  // unit stand-ins driven by the testbench
  logic         lane_busy = 1'b0;
  logic         writer_busy = 1'b0;
  logic         gen_busy = 1'b0;
  logic         score_busy = 1'b0;
  logic         refit_busy = 1'b0;
  logic [8:0]   match_count = '0;
  logic [5:0]   winner = '0;
  logic         winner_degenerate = 1'b1;
  logic [8:0]   inlier_count = '0;
  logic         refit_solved = 1'b0;
  logic [215:0] refit_mant = '0;
  logic [7:0]   refit_exp = '0;

  lg_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .scan_mode(scan_mode), .rst(rst));
  lg_reset_sync u_core_reset_apb_sync (.clk(apb_clk), .rst_n(core_rst_n), .scan_mode(scan_mode), .rst(core_rst_apb));
  lg_reset_sync u_apb_reset_sync (.clk(apb_clk), .rst_n(apb_rst_n), .scan_mode(scan_mode), .rst(apb_rst));

  lg_west_port u_west_port (
    .clk(core_clk), .rst(rst), .scan_en(scan_en),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_sof(desc_sof), .desc_eof(desc_eof),
    .desc_descriptor(desc_descriptor), .desc_x(desc_x), .desc_y(desc_y),
    .resume(xfm_done), .end_beat(end_beat), .frame_features(frame_features), .frame_open(frame_open),
    .protocol_error(protocol_error), .overflow(overflow),
    .bank_we(bank_we), .bank_addr(bank_addr), .bank_descriptor(bank_descriptor), .bank_coord(bank_coord)
  );

  lg_east_port u_east_port (
    .clk(core_clk), .rst(rst), .scan_en(scan_en), .load(xfm_load), .transform(transform), .done(xfm_done),
    .xfm_valid(xfm_valid), .xfm_ready(xfm_ready), .xfm_data(xfm_data), .xfm_last(xfm_last)
  );

  lg_frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk(core_clk), .rst(rst), .scan_en(scan_en),
    .end_beat(end_beat), .frame_features(frame_features), .xfm_done(xfm_done), .xfm_load(xfm_load),
    .match_start(match_start), .gen_start(gen_start), .score_start(score_start), .refit_start(refit_start),
    .lane_busy(lane_busy), .writer_busy(writer_busy), .gen_busy(gen_busy), .score_busy(score_busy),
    .refit_busy(refit_busy), .current_bank(current_bank), .cur_count(cur_count), .prev_count(prev_count),
    .frame_number(snap_frame), .winner(winner), .winner_degenerate(winner_degenerate),
    .inlier_count(inlier_count), .refit_solved(refit_solved), .refit_mant(refit_mant), .refit_exp(refit_exp),
    .hyp_read(hyp_read), .hyp_addr(hyp_addr), .hyp_word(hyp_word), .result_load(result_load),
    .transform(result_transform), .transform_status(result_status),
    .processing(processing), .prev_valid(prev_valid), .overrun(overrun)
  );

  lg_apb_bridge u_apb_bridge (
    .apb_clk(apb_clk), .apb_rst(apb_rst), .core_rst_apb(core_rst_apb),
    .psel(psel), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata), .pstrb(pstrb),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .clk(core_clk), .rst(rst), .access(reg_access), .write(reg_write), .addr(reg_addr),
    .wdata(reg_wdata), .strobe(reg_strobe), .rdata(reg_rdata), .error(reg_error)
  );

  lg_regs #(.LANES(LANES)) u_regs (
    .clk(core_clk), .rst(rst), .scan_en(scan_en),
    .access(reg_access), .write(reg_write), .addr(reg_addr), .wdata(reg_wdata), .strobe(reg_strobe),
    .rdata(reg_rdata), .error(reg_error),
    .end_beat(end_beat), .frame_features(frame_features), .frame_open(frame_open),
    .processing(processing), .prev_valid(prev_valid),
    .protocol_error(protocol_error), .overflow(overflow), .overrun(overrun),
    .result_load(result_load), .result_transform(result_transform), .result_status(result_status),
    .match_count(match_count), .winner(winner), .winner_degenerate(winner_degenerate),
    .inlier_count(inlier_count),
    .snap_ratio(snap_ratio), .snap_dist_limit(snap_dist_limit), .snap_inlier_t(snap_inlier_t),
    .snap_centre_x(snap_centre_x), .snap_centre_y(snap_centre_y), .snap_seed(snap_seed),
    .snap_frame(snap_frame), .transform(transform)
  );

  lg_sram #(.WORDS(64), .BITS(256)) u_hyp_ram (
    .clk(core_clk), .ce(hyp_read), .we(1'b0), .addr(hyp_addr), .wdata('0), .rdata(hyp_word)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  task automatic expect_eq(input string what, input logic [255:0] got, input logic [255:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got %h want %h", what, got, want));
    end
  endtask

  // random values
  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // unit stand-ins: busy for a set number of cycles after start
  int lane_work = 2000;
  int gen_work = 4000;
  int score_work = 5000;
  int refit_work = 12000;
  int lane_left = 0;
  int gen_left = 0;
  int score_left = 0;
  int refit_left = 0;

  always @(posedge core_clk) begin
    if (rst) begin
      lane_busy <= 1'b0;
      writer_busy <= 1'b0;
      gen_busy <= 1'b0;
      score_busy <= 1'b0;
      refit_busy <= 1'b0;
    end else begin
      if (match_start) begin
        lane_left <= lane_work;
        lane_busy <= 1'b1;
        writer_busy <= 1'b1;
      end else if (lane_busy) begin
        lane_left <= lane_left - 1;
        if (lane_left == 1) begin
          lane_busy <= 1'b0;
          writer_busy <= 1'b0;
        end
      end
      if (gen_start) begin
        gen_left <= gen_work;
        gen_busy <= 1'b1;
      end else if (gen_busy) begin
        gen_left <= gen_left - 1;
        gen_busy <= gen_left != 1;
      end
      if (score_start) begin
        score_left <= score_work;
        score_busy <= 1'b1;
      end else if (score_busy) begin
        score_left <= score_left - 1;
        score_busy <= score_left != 1;
      end
      if (refit_start) begin
        refit_left <= refit_work;
        refit_busy <= 1'b1;
      end else if (refit_busy) begin
        refit_left <= refit_left - 1;
        refit_busy <= refit_left != 1;
      end
    end
  end

  // edge numbers; a sample 1 ps before edge n shows the state after edge n - 1
  longint edge_count = 0;
  longint end_edge = -1;
  longint last_beat_edge = -1;
  logic [63:0] beats [4];
  int beat_count = 0;
  int frames_sent = 0;
  logic [63:0] stalled_data;
  logic stalled = 1'b0;
  bit ready_random = 1'b0;
  bit check_schedule = 1'b1;

  // expected bank writes, with the edge after which each is visible
  typedef struct {
    longint visible;
    logic [7:0] addr;
    logic [255:0] descriptor;
    logic [31:0] coord;
  } bank_write_t;
  bank_write_t writes [$];

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge core_clk) begin
    longint n;
    longint cycle;
    #(CORE_HALF - 1);
    n = edge_count + 1;
    cycle = n - 1 - end_edge;

    // bank write register
    if (bank_we === 1'b1) begin
      if (writes.size() == 0) begin
        fail("unexpected bank write");
      end else begin
        bank_write_t w;
        w = writes.pop_front();
        if (w.visible != n - 1) fail($sformatf("bank write after edge %0d, expected %0d", n - 1, w.visible));
        expect_eq("bank address", bank_addr, w.addr);
        expect_eq("bank descriptor", bank_descriptor, w.descriptor);
        expect_eq("bank coordinates", bank_coord, w.coord);
      end
    end else if (bank_we !== 1'b0) begin
      fail("bank_we unknown");
    end

    // schedule
    if (check_schedule && end_edge >= 0 && !rst) begin
      expect_eq("match_start", match_start, cycle == MATCH_START);
      expect_eq("gen_start", gen_start, cycle == GEN_START);
      expect_eq("score_start", score_start, cycle == SCORE_START);
      expect_eq("refit_start", refit_start, cycle == REFIT_START);
      if (cycle < 65536 || last_beat_edge >= end_edge) begin
        expect_eq("xfm_valid", xfm_valid, 1'b0);
      end
      if (cycle == 65536) begin
        expect_eq("xfm_valid at edge 65536", xfm_valid, 1'b1);
      end
      if (cycle >= 1 && cycle < 65536) begin
        expect_eq("desc_ready while processing", desc_ready, 1'b0);
        expect_eq("processing", processing, 1'b1);
      end
      if (cycle >= 1 && cycle < GEN_START) begin
        expect_eq("current bank", current_bank, (frames_sent - 1) % 2 == 1);
      end
      if (cycle >= GEN_START && cycle < 65536) begin
        expect_eq("current bank after swap", current_bank, (frames_sent - 1) % 2 == 0);
      end
    end

    // east port
    if (xfm_valid && stalled) begin
      expect_eq("data stable", xfm_data, stalled_data);
    end
    if (xfm_valid && xfm_ready) begin
      if (beat_count < 4) begin
        beats[beat_count] = xfm_data;
        expect_eq("xfm_last", xfm_last, beat_count == 3);
      end
      beat_count++;
      if (beat_count == 4) last_beat_edge = n;
      stalled = 1'b0;
    end else if (xfm_valid) begin
      stalled = 1'b1;
      stalled_data = xfm_data;
    end

    // west handshake
    if (desc_valid && desc_ready && desc_eof) begin
      end_edge = n;
      frames_sent++;
    end
  end

  always @(negedge core_clk) begin
    xfm_ready <= ready_random ? 1'($urandom % 3 == 0) : 1'b1;
  end

  // west driver
  task automatic beat(input bit sof, input bit eof, input logic [255:0] descriptor,
                      input logic [15:0] x, input logic [15:0] y, output longint accepted);
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_sof = sof;
    desc_eof = eof;
    desc_descriptor = descriptor;
    desc_x = x;
    desc_y = y;
    forever begin
      #(CORE_HALF - 1);
      if (desc_ready) break;
      @(negedge core_clk);
    end
    accepted = edge_count + 1;
    @(posedge core_clk);
    #1;
    desc_valid = 1'b0;
    desc_descriptor = random_word();
  endtask

  // protocol model of the west port
  bit open = 1'b0;
  int count = 0;
  bit protocol_expected = 1'b0;
  bit overflow_expected = 1'b0;
  int features_last = 0;
  int features_before = 0;
  int frame_count = 0;

  task automatic send(input bit sof, input bit eof, input logic [255:0] descriptor,
                      input logic [15:0] x, input logic [15:0] y);
    longint accepted;
    beat(sof, eof, descriptor, x, y, accepted);
    if (eof) begin
      features_before = features_last;
      features_last = open ? count : 0;
      open = 1'b0;
      count = 0;
      frame_count++;
    end else if (sof || open) begin
      if (sof && open) protocol_expected = 1'b1;
      if (sof) begin
        open = 1'b1;
        count = 0;
      end
      if (count < 256) begin
        writes.push_back('{accepted + 1, 8'(count), descriptor, {x, y}});
        count++;
      end else begin
        overflow_expected = 1'b1;
      end
    end else begin
      protocol_expected = 1'b1;
    end
  endtask

  task automatic send_frame(input int features);
    for (int i = 0; i < features; i++) begin
      send(i == 0, 1'b0, random_word(), 16'($urandom), 16'($urandom));
    end
    send(1'b0, 1'b1, random_word(), '0, '0);
  endtask

  // apb master
  task automatic apb(input bit wr, input logic [11:0] address, input logic [31:0] data,
                     input logic [3:0] strobes, output logic [31:0] rd, output logic err,
                     output int waits);
    @(negedge apb_clk);
    psel = 1'b1;
    pwrite = wr;
    paddr = address;
    pwdata = data;
    pstrb = strobes;
    @(negedge apb_clk);
    waits = 0;
    forever begin
      #(APB_HALF - 1);
      if (pready) break;
      waits++;
      if (waits > 200) begin
        fail("apb transfer hangs");
        break;
      end
      @(negedge apb_clk);
    end
    rd = prdata;
    err = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, input bit want_err);
    logic [31:0] rd;
    logic err;
    int waits;
    apb(1'b1, address, data, strobes, rd, err, waits);
    expect_eq($sformatf("write %h error", address), err, want_err);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] want, input bit want_err);
    logic [31:0] rd;
    logic err;
    int waits;
    apb(1'b0, address, '0, '0, rd, err, waits);
    expect_eq($sformatf("read %h error", address), err, want_err);
    expect_eq($sformatf("read %h data", address), rd, want);
  endtask

  // register file model
  logic [31:0] config_regs [6];
  logic [31:0] config_reset [6] = '{32'd13, 32'd64, 32'd48, 32'd30720, 32'd17280, 32'h1D87_2B41};
  logic [31:0] config_mask [6] = '{32'hF, 32'h1FF, 32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF};
  logic [255:0] last_transform = '0;
  logic [1:0] last_status = '0;
  logic [8:0] last_matches = '0;
  logic [5:0] last_winner = '0;
  logic last_degenerate = 1'b0;
  logic [8:0] last_inliers = '0;
  bit prev_expected = 1'b0;
  bit overrun_expected = 1'b0;

  task automatic model_reset();
    config_regs = config_reset;
    last_transform = '0;
    last_status = '0;
    last_matches = '0;
    last_winner = '0;
    last_degenerate = 1'b0;
    last_inliers = '0;
    prev_expected = 1'b0;
    overrun_expected = 1'b0;
    protocol_expected = 1'b0;
    overflow_expected = 1'b0;
    open = 1'b0;
    count = 0;
    features_last = 0;
    features_before = 0;
    frame_count = 0;
    writes.delete();
  endtask

  task automatic config_write(input int k, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobes[b]}};
    apb_write(12'(ADDR_RATIO + 4 * k), data, strobes, 1'b0);
    config_regs[k] = ((config_regs[k] & ~mask) | (data & mask)) & config_mask[k];
  endtask

  task automatic check_registers();
    apb_check(ADDR_ID, {16'h4C47, 8'h01, 8'(LANES)}, 1'b0);
    apb_check(ADDR_CTRL, '0, 1'b0);
    for (int k = 0; k < 6; k++) apb_check(12'(ADDR_RATIO + 4 * k), config_regs[k], 1'b0);
    apb_check(ADDR_STATUS, {18'd0, last_status, 1'b0, overrun_expected, protocol_expected,
                            overflow_expected, 5'd0, prev_expected, 1'b0, open}, 1'b0);
    apb_check(ADDR_FRAME_COUNT, 32'(frame_count), 1'b0);
    apb_check(ADDR_FEATURES, {7'd0, 9'(features_before), 7'd0, 9'(features_last)}, 1'b0);
    apb_check(ADDR_MATCHES, {23'd0, last_matches}, 1'b0);
    apb_check(ADDR_WINNER, {23'd0, last_degenerate, 2'd0, last_winner}, 1'b0);
    apb_check(ADDR_INLIERS, {23'd0, last_inliers}, 1'b0);
    for (int k = 0; k < 8; k++) apb_check(12'(ADDR_XFM_BASE + 4 * k), last_transform[32*k +: 32], 1'b0);
  endtask

  // expected transform of a frame
  function automatic logic [255:0] expected_transform(input logic [15:0] number, input logic [255:0] hyp,
                                                      output logic [1:0] status);
    logic [255:0] t = '0;
    t[255:240] = number;
    if (winner_degenerate) begin
      status = 2'd2;
      t[23:0] = 24'd4194304;
      t[119:96] = 24'd4194304;
      t[215:192] = 24'd4194304;
      t[223:216] = 8'(-22);
    end else if (!refit_solved) begin
      status = 2'd1;
      for (int k = 0; k < 9; k++) t[24*k +: 24] = 24'($signed(hyp[18*k +: 18]) * 64);
      t[223:216] = 8'(int'(hyp[167:162]) - 6);
      t[234:226] = inlier_count;
    end else begin
      status = 2'd0;
      t[215:0] = refit_mant;
      t[223:216] = refit_exp;
      t[234:226] = inlier_count;
    end
    t[225:224] = status;
    return t;
  endfunction

  // one frame from the first feature to the last transform beat
  task automatic run_frame(input int features, input int scenario);
    logic [255:0] want;
    logic [255:0] hyp;
    logic [1:0] status;
    logic [15:0] number;

    winner = 6'($urandom);
    inlier_count = 9'($urandom);
    match_count = 9'($urandom);
    hyp = random_word();
    refit_mant = hyp[215:0];
    refit_exp = 8'($urandom);
    winner_degenerate = scenario == 2 || !prev_expected;
    refit_solved = scenario == 0;
    hyp = random_word();
    for (int h = 0; h < 64; h++) u_hyp_ram.g_64x256.u_macro.mem[h] = random_word();
    u_hyp_ram.g_64x256.u_macro.mem[winner] = hyp;
    beat_count = 0;
    number = 16'(frame_count);

    send_frame(features);
    want = expected_transform(number, hyp, status);

    fork
      wait (beat_count == 4);
      while (edge_count < end_edge + 70000) @(posedge core_clk);
    join_any
    disable fork;
    if (beat_count != 4) fail($sformatf("%0d transform beats", beat_count));
    expect_eq("transform", {beats[3], beats[2], beats[1], beats[0]}, want);
    if (last_beat_edge - end_edge < 65536 + 3) fail("transform beats too early");
    last_transform = want;
    last_status = status;
    last_matches = match_count;
    last_winner = winner;
    last_degenerate = winner_degenerate;
    last_inliers = inlier_count;
    prev_expected = 1'b1;

    // desc_ready rises after the edge that follows the last beat's handshake
    while (edge_count < last_beat_edge + 1) @(posedge core_clk);
    #1;
    expect_eq("desc_ready after transform", desc_ready, 1'b1);
    expect_eq("processing after transform", processing, 1'b0);
  endtask

  task automatic check_snapshot();
    expect_eq("snapshot ratio", snap_ratio, config_regs[0][3:0]);
    expect_eq("snapshot dist_limit", snap_dist_limit, config_regs[1][8:0]);
    expect_eq("snapshot inlier_t", snap_inlier_t, config_regs[2][11:0]);
    expect_eq("snapshot centre_x", snap_centre_x, config_regs[3][15:0]);
    expect_eq("snapshot centre_y", snap_centre_y, config_regs[4][15:0]);
    expect_eq("snapshot seed", snap_seed, config_regs[5]);
  endtask

  task automatic core_reset(input int delay);
    #(delay);
    core_rst_n = 1'b0;
    #1;
    expect_eq("desc_ready in reset", desc_ready, 1'b0);
    expect_eq("xfm_valid in reset", xfm_valid, 1'b0);
    @(posedge core_clk);
    desc_valid = 1'b0;
    desc_eof = 1'b0;
    repeat (2) @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    model_reset();
    end_edge = -1;
    last_beat_edge = -1;
    beat_count = 0;
    frames_sent = 0;

    // the apb side sees the reset until its second apb_clk edge after the release
    apb_check(ADDR_ID, '0, 1'b1);
  endtask

  initial begin
    #(64'd3_000_000_000);
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] rd;
    logic err;
    int waits;
    longint accepted;

    model_reset();
    #(3 * APB_HALF);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    // defaults, strobes, errors
    check_registers();
    config_write(0, 32'hFFFF_FFF5, 4'b0001);
    config_write(1, 32'h0000_0155, 4'b0010);
    config_write(2, 32'h0000_0ABC, 4'b0011);
    config_write(3, 32'h1234_5678, 4'b1100);
    config_write(4, 32'h0000_4321, 4'b0001);
    config_write(5, 32'hDEAD_BEEF, 4'b1010);
    apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, 1'b0);
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 1'b0);
    apb_write(12'h038, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_check(12'h03C, '0, 1'b1);
    apb_check(12'h060, '0, 1'b1);
    apb_check(12'h800, '0, 1'b1);
    check_registers();

    // first frame after reset has no previous frame
    run_frame(5, 0);
    check_snapshot();
    check_registers();

    // fallback, then estimate, with stalls on the east port
    ready_random = 1'b1;
    run_frame(20, 1);
    check_registers();
    run_frame(256, 0);
    check_registers();
    run_frame(0, 2);
    check_registers();
    ready_random = 1'b0;

    // a write during a frame reaches the next snapshot only
    fork
      run_frame(3, 1);
      begin
        wait (end_edge >= 0 && edge_count > end_edge + 10);
        expect_eq("snapshot before write", snap_seed, config_regs[5]);
        apb_write(ADDR_SEED, 32'h0BAD_CAFE, 4'hF, 1'b0);
        expect_eq("snapshot after write", snap_seed, config_regs[5]);
        config_regs[5] = 32'h0BAD_CAFE;
      end
    join
    run_frame(1, 0);
    check_snapshot();

    // protocol errors, restart, overflow, clear
    send(1'b0, 1'b0, random_word(), 16'd1, 16'd2);
    check_registers();
    apb_write(ADDR_CTRL, 32'h1, 4'h0, 1'b0);
    check_registers();
    apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
    protocol_expected = 1'b0;
    check_registers();
    for (int i = 0; i < 4; i++) send(i == 0, 1'b0, random_word(), 16'($urandom), 16'($urandom));
    check_registers();
    send(1'b1, 1'b0, random_word(), 16'd7, 16'd8);
    send(1'b0, 1'b0, random_word(), 16'd9, 16'd10);
    check_registers();
    run_frame(258, 1);
    check_registers();
    apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
    protocol_expected = 1'b0;
    overflow_expected = 1'b0;
    check_registers();

    // overrun of each slot, with the assertion turned off
    $assertoff(0, u_frame_ctrl);
    for (int unit = 0; unit < 5; unit++) begin
      lane_work = unit == 0 ? match_slot(LANES) : match_slot(LANES) - 1;
      gen_work = unit == 1 ? GEN_SLOT : GEN_SLOT - 1;
      score_work = unit == 2 ? SCORE_SLOT : SCORE_SLOT - 1;
      refit_work = unit == 3 ? REFIT_SLOT : REFIT_SLOT - 1;
      run_frame(2, 0);
      overrun_expected = unit < 4;
      check_registers();
      apb_write(ADDR_CTRL, 32'h1, 4'h1, 1'b0);
      overrun_expected = 1'b0;
      check_registers();
    end
    $asserton(0, u_frame_ctrl);

    // core reset in the middle of a frame and an access in the first cycle after it
    for (int i = 0; i < 6; i++) send(i == 0, 1'b0, random_word(), 16'($urandom), 16'($urandom));
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_eof = 1'b1;
    core_reset(100);
    desc_valid = 1'b0;
    desc_eof = 1'b0;
    check_registers();
    run_frame(4, 0);

    // core reset in the middle of processing
    fork
      send_frame(7);
      begin
        wait (end_edge >= 0 && edge_count > end_edge + GEN_START + 5);
      end
    join
    check_schedule = 1'b0;
    core_reset(300);
    @(posedge core_clk);
    expect_eq("processing after reset", processing, 1'b0);
    check_schedule = 1'b1;
    repeat (70000) @(posedge core_clk);
    if (beat_count != 0) fail("transform after a reset in processing");
    check_registers();

    // core reset during a transfer on the east port
    xfm_ready = 1'b0;
    fork
      begin
        winner_degenerate = 1'b1;
        send_frame(3);
      end
    join
    ready_random = 1'b0;
    force xfm_ready = 1'b0;
    wait (xfm_valid);
    repeat (5) @(posedge core_clk);
    check_schedule = 1'b0;
    core_reset(200);
    release xfm_ready;
    repeat (5) @(posedge core_clk);
    expect_eq("xfm_valid after reset", xfm_valid, 1'b0);
    expect_eq("desc_ready after reset", desc_ready, 1'b1);
    check_schedule = 1'b1;
    if (beat_count != 0) fail("beat accepted across a core reset");

    // first west beat in the first cycle after a core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #2000;
    core_rst_n = 1'b1;
    model_reset();
    end_edge = -1;
    frames_sent = 0;
    wait (!rst);
    run_frame(2, 0);
    check_registers();

    // apb access during a core reset completes at once with an error
    config_write(0, 32'h7, 4'h1);
    core_rst_n = 1'b0;
    apb(1'b0, ADDR_RATIO, '0, '0, rd, err, waits);
    expect_eq("read in core reset error", err, 1'b1);
    expect_eq("read in core reset data", rd, '0);
    expect_eq("read in core reset waits", 32'(waits), 32'd0);
    apb(1'b1, ADDR_RATIO, 32'h3, 4'hF, rd, err, waits);
    expect_eq("write in core reset error", err, 1'b1);
    core_rst_n = 1'b1;
    model_reset();
    end_edge = -1;
    frames_sent = 0;
    // the apb side still sees the reset for two apb_clk edges
    apb(1'b0, ADDR_RATIO, '0, '0, rd, err, waits);
    expect_eq("read after core reset error", err, 1'b1);
    apb_check(ADDR_RATIO, 32'd13, 1'b0);

    // a write in flight when the core reset asserts, early and late
    for (int delay = 1; delay < 30; delay++) begin
      fork
        apb(1'b1, ADDR_RATIO, 32'h5, 4'hF, rd, err, waits);
        begin
          #(delay * 1300);
          core_rst_n = 1'b0;
          #3000;
          core_rst_n = 1'b1;
        end
      join
      if (waits > 200) fail("write across a core reset hangs");
      repeat (3) @(posedge apb_clk);
      apb_check(ADDR_RATIO, 32'd13, 1'b0);
    end
    model_reset();
    frames_sent = 0;
    end_edge = -1;

    // apb reset alone across an end beat leaves the frame and registers alone
    config_write(2, 32'h123, 4'hF);
    for (int i = 0; i < 3; i++) send(i == 0, 1'b0, random_word(), 16'($urandom), 16'($urandom));
    apb_rst_n = 1'b0;
    #1;
    expect_eq("pready in apb reset", pready, 1'b0);
    beat_count = 0;
    winner_degenerate = 1'b1;
    number_check: begin
      logic [1:0] status;
      logic [255:0] want;
      want = expected_transform(16'(frame_count), '0, status);
      send(1'b0, 1'b1, random_word(), '0, '0);
      #20000;
      apb_rst_n = 1'b1;
      wait (beat_count == 4);
      expect_eq("transform across apb reset", {beats[3], beats[2], beats[1], beats[0]}, want);
      last_transform = want;
      last_status = status;
      last_matches = match_count;
      last_winner = winner;
      last_degenerate = 1'b1;
      last_inliers = inlier_count;
      prev_expected = 1'b1;
    end
    repeat (3) @(posedge core_clk);
    check_registers();

    // apb reset in the wait states of a write; the master repeats the transfer
    fork
      apb(1'b1, ADDR_INLIER_T, 32'h321, 4'hF, rd, err, waits);
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        #100;
        apb_rst_n = 1'b0;
        #1;
        expect_eq("pready at apb reset", pready, 1'b0);
        #30000;
        apb_rst_n = 1'b1;
      end
    join
    expect_eq("write after apb reset error", err, 1'b0);
    config_regs[2] = 32'h321;
    check_registers();

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
