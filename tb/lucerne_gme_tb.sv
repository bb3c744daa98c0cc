`timescale 1ns/1ps

module lucerne_gme_tb;

  localparam int SCRIPT_WORDS = 8192;
  localparam int XFM_LATENCY = 65536;
  localparam logic [31:0] SCRIPT_MAGIC = 32'h4C47_4245;

  // vector file commands
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_BEAT = 8'h02;
  localparam logic [7:0] OP_EXPECT = 8'h03;
  localparam logic [7:0] OP_WAIT_XFM = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_APB_RESET = 8'h09;
  localparam logic [7:0] OP_XFM_READY = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_WRITE_CORE_RESET = 8'h0C;
  localparam logic [7:0] OP_WRITE_APB_RESET = 8'h0D;
  localparam logic [7:0] OP_TEST_MODE = 8'h0E;

  // reset modes
  localparam int RESET_PULSE_XFM = 1;
  localparam int RESET_ASSERT = 2;
  localparam int RESET_RELEASE = 3;
  localparam int RESET_RELEASE_APB = 4;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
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
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  lucerne_gme dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_sof        (desc_sof),
    .desc_eof        (desc_eof),
    .desc_descriptor (desc_descriptor),
    .desc_x          (desc_x),
    .desc_y          (desc_y),
    .xfm_valid       (xfm_valid),
    .xfm_ready       (xfm_ready),
    .xfm_data        (xfm_data),
    .xfm_last        (xfm_last),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // clocks
  real core_period_ns = 0.842;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.842;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      apb_clk = !apb_clk;
    end
  end

  // error reporting
  int errors = 0;
  int max_errors = 10;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0s at %0.3f ns: %0s", test_name, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // core side monitor
  event core_tick;
  longint cycle = 0;
  bit checking = 1'b0;
  bit west_fire = 1'b0;
  longint west_beats = 0;
  longint core_release_cycle = 0;
  int core_release_edges = 2;
  longint first_feature_cycle = 0;
  longint last_end_cycle = 0;
  real last_end_ns = 0.0;
  longint last_accept_cycles = 0;
  longint last_latency = 0;
  longint last_xfm_cycle = -8;
  bit frame_open = 1'b0;
  bit processing = 1'b0;
  longint end_beats [$];
  logic [255:0] expected [$];
  bit xfm_busy = 1'b0;
  int xfm_beat = 0;
  bit xfm_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  longint transforms = 0;

  // east ready pattern
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_hold = 0;
  int ready_count = 0;
  bit [31:0] ready_lfsr = 32'h1;

  function automatic bit [31:0] lfsr_step(input bit [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'h0);
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    west_fire = desc_valid && desc_ready;

    if (checking && !core_rst_n) begin
      if (desc_ready) fail("desc_ready high during core reset");
      if (xfm_valid) fail("xfm_valid high during core reset");
    end

    if (!core_rst_n) begin
      end_beats.delete();
      frame_open = 1'b0;
      processing = 1'b0;
      xfm_busy = 1'b0;
      xfm_held = 1'b0;
      xfm_beat = 0;
    end else if (checking) begin

      // west port
      // desc_ready returns at the second edge after the reset pin rises, or with the pin in test mode, and
      // at edge L + 1 after the last transform beat was accepted at edge L
      if (desc_ready && (processing || cycle <= core_release_cycle + core_release_edges
                         || cycle == last_xfm_cycle + 1)) begin
        fail("desc_ready high while a frame is in process or the core is in reset");
      end
      if (!desc_ready && !processing && cycle > core_release_cycle + core_release_edges
          && cycle > last_xfm_cycle + 1) begin
        fail("desc_ready low with no frame in process");
      end
      if (west_fire) begin
        west_beats++;
        if (desc_eof) begin
          end_beats.push_back(cycle);
          last_end_cycle = cycle;
          last_end_ns = $realtime;
          last_accept_cycles = frame_open ? cycle - first_feature_cycle : 0;
          frame_open = 1'b0;
          processing = 1'b1;
        end else if (desc_sof || !frame_open) begin
          first_feature_cycle = cycle;
          frame_open = desc_sof;
        end
      end

      // east port
      if (xfm_busy && !xfm_valid) begin
        fail($sformatf("xfm_valid fell before beat %0d", xfm_beat));
      end
      if (xfm_held && xfm_valid && (xfm_data !== held_data || xfm_last !== held_last)) begin
        fail($sformatf("xfm beat changed while stalled: %h then %h", held_data, xfm_data));
      end
      xfm_held = 1'b0;
      if (xfm_valid) begin
        if (!xfm_busy) begin
          xfm_busy = 1'b1;
          xfm_beat = 0;
          if (end_beats.size() == 0 || expected.size() == 0) begin
            fail("transform presented with none expected");
          end else begin
            last_latency = cycle - 1 - end_beats.pop_front();
            if (last_latency != XFM_LATENCY) begin
              fail($sformatf("transform latency %0d cycles, expected %0d", last_latency, XFM_LATENCY));
            end
          end
        end
        if (expected.size() != 0) begin
          if (xfm_data !== expected[0][64*xfm_beat +: 64] || xfm_last !== (xfm_beat == 3)) begin
            fail($sformatf("transform %0d beat %0d: got %h last %b, expected %h last %b", transforms, xfm_beat,
                           xfm_data, xfm_last, expected[0][64*xfm_beat +: 64], xfm_beat == 3));
          end
        end
        if (xfm_ready) begin
          xfm_beat++;
          if (xfm_beat == 4) begin
            xfm_busy = 1'b0;
            xfm_beat = 0;
            processing = 1'b0;
            last_xfm_cycle = cycle;
            transforms++;
            if (expected.size() != 0) begin
              void'(expected.pop_front());
            end
          end
        end else begin
          xfm_held = 1'b1;
          held_data = xfm_data;
          held_last = xfm_last;
        end
      end
    end

    // next east ready
    ready_lfsr = lfsr_step(ready_lfsr);
    case (ready_mode)
      1: xfm_ready <= (ready_lfsr[15:0] % 100) < ready_percent;
      2: begin
        if (xfm_valid || ready_count > 0) begin
          ready_count++;
        end
        xfm_ready <= ready_count > ready_hold;
      end
      default: xfm_ready <= 1'b1;
    endcase

    -> core_tick;
  end

  // apb side monitor
  event apb_tick;
  longint apb_done = 0;
  logic [31:0] apb_sampled_data = '0;
  logic apb_sampled_error = 1'b0;
  real apb_done_ns = 0.0;

  always @(posedge apb_clk) begin
    if (checking && !apb_rst_n && apb_pready) begin
      fail("apb_pready high during APB reset");
    end
    if (apb_psel && apb_penable && apb_pready) begin
      apb_done++;
      apb_sampled_data = apb_prdata;
      apb_sampled_error = apb_pslverr;
      apb_done_ns = $realtime;
    end
    -> apb_tick;
  end

  // apb requester
  bit apb_now = 1'b0;
  bit [31:0] apb_lfsr = 32'h2545_F491;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                            output bit aborted, output int waited);
    longint start;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    if (!apb_now) begin
      @(apb_tick);
    end
    apb_now = 1'b0;

    // setup phase
    apb_lfsr = lfsr_step(apb_lfsr);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : apb_lfsr;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= apb_lfsr[2:0];
    @(apb_tick);

    // access phase
    apb_penable <= 1'b1;
    start = apb_done;
    waited = 0;
    forever begin
      @(apb_tick);
      if (apb_done != start) begin
        break;
      end
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("APB access to %h not completed after 100 cycles", addr));
        aborted = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pstrb <= 4'h0;
    rdata = apb_sampled_data;
    error = apb_sampled_error;
  endtask

  // script
  logic [327:0] script [0:SCRIPT_WORDS-1];
  int lanes = 8;
  real idle_start_ns = 0.0;

  task automatic core_reset_assert(input int offset_ps);
    #(core_period_ns - offset_ps / 1000.0);
    core_rst_n = 1'b0;
    expected.delete();
  endtask

  task automatic core_reset_release(input bit apb_aligned);
    if (apb_aligned) begin
      @(negedge apb_clk);
      apb_now = 1'b1;
    end else begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_edges = scan_mode ? 0 : 2;
  endtask

  task automatic run_beat(input logic [327:0] word);
    int gap;
    bit abort;
    int hold;
    gap = int'(word[299:288]);
    abort = word[306];
    hold = int'(word[319:312]);
    if (gap > 0) begin
      desc_valid <= 1'b0;
      repeat (gap) @(core_tick);
    end
    if (abort) begin
      @(core_tick);
    end
    desc_valid <= 1'b1;
    desc_sof <= word[304];
    desc_eof <= word[305];
    desc_x <= word[287:272];
    desc_y <= word[271:256];
    desc_descriptor <= word[255:0];
    if (abort) begin

      // reset just before the edge that would accept the beat
      forever begin
        #(core_period_ns - 0.1);
        if (desc_ready) begin
          break;
        end
        @(core_tick);
        if (west_fire) begin
          fail("beat meant to meet a core reset was accepted first");
          break;
        end
      end
      core_rst_n = 1'b0;
      expected.delete();
      repeat (hold) @(core_tick);
      core_reset_release(1'b0);
    end else begin
      forever begin
        @(core_tick);
        if (west_fire) begin
          break;
        end
      end
      desc_valid <= 1'b0;
    end
  endtask

  task automatic run_core_reset(input logic [327:0] word);
    int mode;
    int hold;
    longint after;
    int offset_ps;
    mode = int'(word[319:304]);
    hold = int'(word[303:288]);
    after = longint'(word[287:256]);
    offset_ps = int'(word[15:0]);
    if (mode == RESET_RELEASE || mode == RESET_RELEASE_APB) begin
      core_reset_release(mode == RESET_RELEASE_APB);
      return;
    end
    if (after > 0) begin
      while (cycle < last_end_cycle + after) begin
        @(core_tick);
      end
    end
    if (mode == RESET_PULSE_XFM) begin

      // reset just before the edge that would accept a transform beat
      forever begin
        @(core_tick);
        #(core_period_ns - offset_ps / 1000.0);
        if (xfm_valid && xfm_ready) begin
          break;
        end
        if (cycle > last_end_cycle + XFM_LATENCY + 20000) begin
          fail("no transform beat to meet a core reset");
          break;
        end
      end
      core_rst_n = 1'b0;
      expected.delete();
    end else begin
      @(core_tick);
      core_reset_assert(offset_ps);
    end
    if (mode == RESET_ASSERT) begin
      return;
    end
    repeat (hold) @(core_tick);
    core_reset_release(1'b0);
  endtask

  task automatic run_apb_reset(input logic [327:0] word);
    int mode;
    int hold;
    int offset_ps;
    mode = int'(word[319:304]);
    hold = int'(word[303:288]);
    offset_ps = int'(word[15:0]);
    if (mode != RESET_RELEASE && mode != RESET_RELEASE_APB) begin
      @(apb_tick);
      #(10.0 - offset_ps / 1000.0);
      apb_rst_n = 1'b0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (mode == RESET_ASSERT) begin
        return;
      end
      repeat (hold) @(apb_tick);
    end
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_now = mode == RESET_RELEASE_APB;
  endtask

  task automatic run_write(input logic [327:0] word);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waited;
    apb_access(1'b1, word[315:304], word[287:256], word[291:288], rdata, error, aborted, waited);
    if (aborted) begin
      fail($sformatf("write to %h aborted", word[315:304]));
    end else if (error !== word[292]) begin
      fail($sformatf("write to %h: PSLVERR %b, expected %b", word[315:304], error, word[292]));
    end else if (word[296] && waited != 0) begin
      fail($sformatf("write to %h during core reset took %0d wait states", word[315:304], waited));
    end
  endtask

  task automatic run_read(input logic [327:0] word);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waited;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] other;
    mask = word[31:0];
    value = word[287:256];
    other = word[63:32];
    apb_access(1'b0, word[315:304], '0, 4'h0, rdata, error, aborted, waited);
    if (word[315:304] == 12'h000 && !error) begin
      lanes = int'(rdata[7:0]);
    end
    if (aborted) begin
      fail($sformatf("read of %h aborted", word[315:304]));
    end else if (error !== word[292]) begin
      fail($sformatf("read of %h: PSLVERR %b, expected %b", word[315:304], error, word[292]));
    end else if (word[296] && waited != 0) begin
      fail($sformatf("read of %h during core reset took %0d wait states", word[315:304], waited));
    end else if (word[295]) begin
      if ((rdata & mask) !== (value & mask) && (rdata & mask) !== (other & mask)) begin
        fail($sformatf("read of %h: %h, expected %h or %h", word[315:304], rdata, value, other));
      end
    end else if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("read of %h: %h, expected %h (mask %h)", word[315:304], rdata, value, mask));
    end
  endtask

  // a delay after the setup edge, or just before the edge that would complete the access
  task automatic wait_reset_point(input bit completing, input logic [15:0] delay_ps);
    @(apb_tick);
    if (completing) begin
      forever begin
        #(10.0 - delay_ps / 1000.0);
        if (apb_penable && apb_pready) begin
          break;
        end
        @(apb_tick);
      end
    end else begin
      #(delay_ps / 1000.0);
    end
  endtask

  // write in flight when core_rst_n falls
  task automatic run_write_core_reset(input logic [327:0] word);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waited;
    real reset_ns;
    int hold;
    hold = int'(word[303:288]);
    reset_ns = 0.0;
    fork
      apb_access(1'b1, word[315:304], word[287:256], 4'hF, rdata, error, aborted, waited);
      begin
        wait_reset_point(word[16], word[15:0]);
        core_rst_n = 1'b0;
        reset_ns = $realtime;
        expected.delete();
        repeat (hold) @(core_tick);
        core_reset_release(1'b0);
      end
    join
    if (aborted) begin
      fail("write in flight at a core reset was not completed");
    end else if (apb_done_ns < reset_ns && error) begin
      fail("write completed before a core reset with PSLVERR");
    end else if (apb_done_ns > reset_ns && !error) begin
      fail($sformatf("write completed at %0.3f ns without PSLVERR after core reset at %0.3f ns", apb_done_ns, reset_ns));
    end else if (apb_done_ns > reset_ns + 20.0) begin
      fail($sformatf("write completed at %0.3f ns, more than two edges after core reset at %0.3f ns", apb_done_ns, reset_ns));
    end
  endtask

  // write in flight when apb_rst_n falls, which is left asserted
  task automatic run_write_apb_reset(input logic [327:0] word);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int waited;
    fork
      apb_access(1'b1, word[315:304], word[287:256], 4'hF, rdata, error, aborted, waited);
      begin
        wait_reset_point(word[16], word[15:0]);
        apb_rst_n = 1'b0;
      end
    join
  endtask

  task automatic run_mark(input int id);
    real window_ns;
    window_ns = 256.0 * ((256 + lanes - 1) / lanes) * core_period_ns;
    case (id)
      1: idle_start_ns = $realtime;
      2: begin
        $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.3f", $realtime);
      end
      3: begin
        $display("FIGURE full_start_ns %0.3f", last_end_ns + core_period_ns);
        $display("FIGURE full_end_ns %0.3f", last_end_ns + core_period_ns + window_ns);
      end
      4: begin
        $display("FIGURE half_start_ns %0.3f", last_end_ns + core_period_ns);
        $display("FIGURE half_end_ns %0.3f", last_end_ns + core_period_ns + window_ns);
      end
      5: $display("FIGURE frame_accept_cycles %0d", last_accept_cycles);
      6: $display("FIGURE xfm_latency_cycles %0d", last_latency);
      default: fail($sformatf("unknown mark %0d", id));
    endcase
  endtask

  // watchdog
  real watchdog_ns = 1.0e6;

  initial begin
    #1.0;
    #(watchdog_ns);
    fail("watchdog");
    $finish;
  end

  initial begin : main
    logic [327:0] word;
    int pc;
    bit done;
    longint limit;
    longint start;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = '0;
    end
    $readmemh($sformatf("tests/cases/bench/%0s.hex", test_name), script);
    if (script[0][327:320] != OP_HEADER || script[0][31:0] != SCRIPT_MAGIC) begin
      $display("BENCH FAIL %0s: no vectors in tests/cases/bench/%0s.hex", test_name, test_name);
      $finish;
    end
    watchdog_ns = real'(script[0][287:256]) * 1000.0;
    void'($value$plusargs("max_errors=%d", max_errors));

    // power-on reset
    repeat (8) @(posedge apb_clk);
    checking = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    core_reset_release(1'b0);
    repeat (4) @(apb_tick);

    pc = 1;
    done = 1'b0;
    while (!done) begin
      if (pc >= SCRIPT_WORDS) begin
        fail("script has no end");
        break;
      end
      word = script[pc];
      pc++;
      case (word[327:320])
        OP_END: done = 1'b1;
        OP_BEAT: run_beat(word);
        OP_EXPECT: expected.push_back(word[255:0]);
        OP_WAIT_XFM: begin
          limit = longint'(word[287:256]);
          start = cycle;
          while (expected.size() != 0 || xfm_busy) begin
            @(core_tick);
            if (cycle - start > limit) begin
              fail($sformatf("transform %0d not delivered within %0d cycles", transforms, limit));
              expected.delete();
              break;
            end
          end
        end
        OP_WRITE: run_write(word);
        OP_READ: run_read(word);
        OP_IDLE: begin
          if (word[304]) begin
            while (cycle < last_end_cycle + longint'(word[287:256])) begin
              @(core_tick);
            end
          end else begin
            repeat (int'(word[287:256])) @(core_tick);
          end
        end
        OP_CORE_RESET: run_core_reset(word);
        OP_APB_RESET: run_apb_reset(word);
        OP_XFM_READY: begin
          @(core_tick);
          ready_mode = int'(word[319:304]);
          ready_percent = int'(word[303:288]);
          ready_hold = int'(word[303:288]);
          ready_count = 0;
          ready_lfsr = word[287:256] | 32'h1;
        end
        OP_MARK: run_mark(int'(word[319:304]));
        OP_WRITE_CORE_RESET: run_write_core_reset(word);
        OP_WRITE_APB_RESET: run_write_apb_reset(word);
        OP_TEST_MODE: begin
          @(core_tick);
          scan_mode = word[304];
        end
        default: begin
          fail($sformatf("unknown command %h at word %0d", word[327:320], pc - 1));
          done = 1'b1;
        end
      endcase
    end

    // nothing may be left over
    repeat (16) @(core_tick);
    if (expected.size() != 0) begin
      fail($sformatf("%0d transforms expected but not delivered", expected.size()));
    end
    $display("transforms %0d, west beats %0d, core cycles %0d", transforms, west_beats, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
