`timescale 1ns/1ps

module ppmrx_tb;

  localparam [11:0] ID_ADDRESS           = 12'h000;
  localparam [11:0] CONTROL_ADDRESS      = 12'h004;
  localparam [11:0] STATUS_ADDRESS       = 12'h008;
  localparam [11:0] DROP_COUNT_ADDRESS   = 12'h00C;
  localparam [11:0] FRAME_COUNT_ADDRESS  = 12'h010;
  localparam [11:0] START_SIGNAL_ADDRESS = 12'h014;
  localparam [11:0] START_DARK_ADDRESS   = 12'h018;
  localparam [11:0] MIN_SIGNAL_ADDRESS   = 12'h01C;
  localparam [11:0] SIGNAL_EST_ADDRESS   = 12'h020;
  localparam [11:0] DARK_EST_ADDRESS     = 12'h024;
  localparam [11:0] OFFSET_ADDRESS       = 12'h028;

  localparam [31:0] ID_VALUE           = 32'h5050_4D31;
  localparam [31:0] CONTROL_RESET      = 32'h0000_0007;
  localparam [31:0] START_SIGNAL_RESET = 32'h0000_1000;
  localparam [31:0] START_DARK_RESET   = 32'h0000_019A;
  localparam [31:0] MIN_SIGNAL_RESET   = 32'h0000_0200;

  localparam int SYMBOLS = 512;
  localparam int WORDS = 32;
  localparam int MAX_FRAMES = 64;
  localparam int RATE_PERIOD = 17600;
  localparam int WRAP_PERIOD = 2900;

  // clocks
  real core_period = 8.70;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // apb_clk starts at an odd phase, so its edges walk against core_clk
  initial begin
    #3.3;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // pins
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        tt_valid = 1'b0;
  logic        tt_frame_start = 1'b0;
  logic [63:0] tt_counts = 64'b0;
  logic [15:0] tt_correction;
  logic        tt_correction_valid;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_ready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'b0;
  logic [31:0] apb_pwdata = 32'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  ppmrx dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .tt_valid            (tt_valid),
    .tt_frame_start      (tt_frame_start),
    .tt_counts           (tt_counts),
    .tt_correction       (tt_correction),
    .tt_correction_valid (tt_correction_valid),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_last            (dec_last),
    .dec_ready           (dec_ready),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (1'b0),
    .scan_mode           (scan_mode),
    .scan_in             (8'b0),
    .scan_out            (scan_out)
  );

  logic checks_enabled = 1'b0;

  ppmrx_protocol protocol (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .tt_valid            (tt_valid),
    .tt_frame_start      (tt_frame_start),
    .tt_correction       (tt_correction),
    .tt_correction_valid (tt_correction_valid),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_last            (dec_last),
    .dec_ready           (dec_ready),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pready          (apb_pready),
    .checks_enabled      (checks_enabled)
  );

  // verdict
  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %0t %s: %s", $time, test_name, message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + protocol.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // edge counters
  longint core_edge = 0;
  longint apb_edge = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge apb_clk) apb_edge <= apb_edge + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
    #1;
  endtask

  // case data
  string case_dir = "tests/cases";
  string case_name;
  logic [63:0] counts [0:MAX_FRAMES*SYMBOLS-1];
  logic [31:0] decoded [0:MAX_FRAMES*WORDS-1];
  logic [15:0] case_config [0:7];
  logic [15:0] estimates [0:MAX_FRAMES*3-1];
  logic [15:0] in_force [0:MAX_FRAMES-1];
  logic [15:0] port_corrections [0:2*MAX_FRAMES-1];
  int case_frames;
  int case_lag;
  int port_correction_count;

  task automatic read_case_file(input string suffix, output bit found);
    int handle;
    string path;
    path = $sformatf("%s/%s_%s.hex", case_dir, case_name, suffix);
    handle = $fopen(path, "r");
    found = (handle != 0);
    if (handle != 0)
      $fclose(handle);
    else
      fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case(input string name);
    bit found;
    case_name = name;
    for (int i = 0; i < MAX_FRAMES * SYMBOLS; i++) counts[i] = {64{1'b1}};
    for (int i = 0; i < MAX_FRAMES * WORDS; i++) decoded[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < MAX_FRAMES * 3; i++) estimates[i] = 16'hFFFF;
    for (int i = 0; i < MAX_FRAMES; i++) in_force[i] = 16'hFFFF;
    for (int i = 0; i < 2 * MAX_FRAMES; i++) port_corrections[i] = 16'hFFFF;
    for (int i = 0; i < 8; i++) case_config[i] = 16'hFFFF;

    read_case_file("config", found);
    if (found) $readmemh($sformatf("%s/%s_config.hex", case_dir, name), case_config);
    read_case_file("counts", found);
    if (found) $readmemh($sformatf("%s/%s_counts.hex", case_dir, name), counts);
    read_case_file("decoded", found);
    if (found) $readmemh($sformatf("%s/%s_decoded.hex", case_dir, name), decoded);
    read_case_file("estimates", found);
    if (found) $readmemh($sformatf("%s/%s_estimates.hex", case_dir, name), estimates);
    read_case_file("in_force", found);
    if (found) $readmemh($sformatf("%s/%s_in_force.hex", case_dir, name), in_force);
    read_case_file("correction", found);
    if (found) $readmemh($sformatf("%s/%s_correction.hex", case_dir, name), port_corrections);

    case_frames = case_config[0];
    case_lag = case_config[2] - 1;
    port_correction_count = 0;
    while (port_correction_count < 2 * MAX_FRAMES && port_corrections[port_correction_count] != 16'hFFFF)
      port_correction_count++;

    if (case_frames < 1 || case_frames > MAX_FRAMES)
      fail($sformatf("case %s has %0d frames", name, case_frames));
    else if (counts[case_frames * SYMBOLS - 1] === {64{1'b1}} || decoded[case_frames * WORDS - 1] === 32'hDEAD_BEEF
             || estimates[case_frames * 3 - 1] === 16'hFFFF || in_force[case_frames - 1] === 16'hFFFF)
      fail($sformatf("case %s files hold fewer than %0d frames", name, case_frames));
    if (case_lag < 1 || case_lag > 3)
      fail($sformatf("case %s has correction delay %0d", name, case_config[2]));
    $display("case %s: %0d frames, %0d passes, delay %0d, %0d corrections on the port",
             name, case_frames, case_config[1] + 1, case_config[2], port_correction_count);
  endtask

  function automatic logic [15:0] expected_signal(input int frame);
    return estimates[frame * 3];
  endfunction

  function automatic logic [15:0] expected_dark(input int frame);
    return estimates[frame * 3 + 1];
  endfunction

  function automatic logic [9:0] expected_offset(input int frame);
    return estimates[frame * 3 + 2][9:0];
  endfunction

  // apb master
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          timeout;
    int          wait_cycles;
    longint      end_edge;
  } apb_result_t;

  bit apb_lock = 0;

  // waiters resume one step after the edge, so a new setup phase never races the edge that samples it
  task automatic apb_acquire();
    while (apb_lock) begin
      @(posedge apb_clk);
      #1;
    end
    apb_lock = 1;
  endtask

  task automatic apb_release();
    apb_lock = 0;
  endtask

  // starts between edges and leaves the bus idle one step after the closing edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output apb_result_t result);
    result.data = 32'b0;
    result.error = 0;
    result.aborted = 0;
    result.timeout = 0;
    result.wait_cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      result.aborted = 1;
    end else begin
      #1;
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          result.aborted = 1;
          break;
        end
        if (apb_pready) begin
          result.data = apb_prdata;
          result.error = apb_pslverr;
          result.end_edge = apb_edge;
          break;
        end
        result.wait_cycles++;
        if (result.wait_cycles >= 250) begin
          result.timeout = 1;
          fail($sformatf("apb access to %h never completed", address));
          break;
        end
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_acquire();
    apb_access(1, address, data, result);
    apb_release();
    if (result.error || result.aborted)
      fail($sformatf("write of %h to %h ended with pslverr %b aborted %b", data, address, result.error, result.aborted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_acquire();
    apb_access(0, address, 32'b0, result);
    apb_release();
    data = result.data;
    if (result.error || result.aborted)
      fail($sformatf("read of %h ended with pslverr %b aborted %b", address, result.error, result.aborted));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // retries a write that meets the core-in-reset answer just after a core reset
  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    int tries;
    tries = 0;
    do begin
      apb_acquire();
      apb_access(1, address, data, result);
      apb_release();
      tries++;
    end while ((result.error || result.aborted) && tries < 20);
    if (result.error || result.aborted)
      fail($sformatf("write of %h to %h still failing after %0d tries", data, address, tries));
  endtask

  // resets
  longint core_reset_fall_edge = -1000;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_fall_edge = apb_edge;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
  endtask

  task automatic power_on(input bit quick = 0);
    // the pins fall before the first clock edge, so no unit runs from its start state; a second pulse
    // after the synchronizers have gone high gives every asynchronous reset an edge, also from all zeros
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_cycles(3);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        #1;
        assert_core_reset();
      end
      begin
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        repeat (2) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b0;
      end
    join
    apb_cycles(5);
    #4;
    release_core_reset();
    apb_rst_n = 1'b1;
    checks_enabled = 1'b1;
    if (quick)
      core_cycles(2);
    else
      apb_cycles(4);
  endtask

  // scoreboard of the decoded stream
  int  expected_frames [$];
  int  ended_frames [$];
  int  word_index = 0;
  int  frames_decoded = 0;
  int  frames_observed = 0;
  longint last_word_edge [$];
  int  words_seen = 0;

  int  stalled_cycles = 0;
  int  stall_run = 0;
  int  long_stalls = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dec_valid && !dec_ready) begin
      stalled_cycles++;
      stall_run++;
      if (stall_run == 300)
        long_stalls++;
    end else begin
      stall_run = 0;
    end
    if (core_rst_n && dec_valid && dec_ready && checks_enabled) begin
      words_seen++;
      if (expected_frames.size() == 0) begin
        fail($sformatf("word %0d %h transferred with no frame expected", word_index, dec_data));
      end else begin
        int frame;
        frame = expected_frames[0];
        if (dec_data !== decoded[frame * WORDS + word_index])
          fail($sformatf("frame %0d word %0d is %h, model %h", frame, word_index, dec_data,
                         decoded[frame * WORDS + word_index]));
        if (word_index == WORDS - 1) begin
          void'(expected_frames.pop_front());
          ended_frames.push_back(frame);
          last_word_edge.push_back(core_edge);
          frames_decoded++;
        end
      end
      word_index = (word_index == WORDS - 1) ? 0 : word_index + 1;
    end
  end

  // time-tagger model and correction checks
  logic [9:0] tagger_received = 10'b0;
  bit         tagger_new = 0;
  logic [9:0] tagger_applied = 10'b0;
  bit         correction_pending = 0;
  logic [9:0] correction_expected = 10'b0;
  int         port_index = 0;
  int         corrections_seen = 0;

  typedef struct {
    longint     due_edge;
    bit         expect_valid;
    logic [9:0] value;
  } correction_check_t;

  correction_check_t correction_checks [$];

  always @(posedge core_clk) begin
    if (checks_enabled) begin
      bit due;
      correction_check_t check;
      due = 0;
      if (correction_checks.size() != 0 && correction_checks[0].due_edge == core_edge + 1) begin
        check = correction_checks.pop_front();
        due = 1;
      end
      if (tt_correction_valid) begin
        corrections_seen++;
        tagger_received = tt_correction[9:0];
        tagger_new = 1;
        if (port_index < port_correction_count && tt_correction[9:0] !== port_corrections[port_index][9:0])
          fail($sformatf("correction %0d on the port is %h, model %h", port_index, tt_correction[9:0],
                         port_corrections[port_index][9:0]));
        port_index++;
      end
      if (due && check.expect_valid && !tt_correction_valid)
        fail($sformatf("no tt_correction_valid three cycles after a frame start with correction %h pending",
                       check.value));
      else if (due && check.expect_valid && tt_correction[9:0] !== check.value)
        fail($sformatf("tt_correction is %h, expected %h", tt_correction[9:0], check.value));
      else if (tt_correction_valid && !(due && check.expect_valid))
        fail($sformatf("unexpected tt_correction_valid with %h", tt_correction[9:0]));
    end
  end

  // frames lost to a core reset, and what the core forgets
  always @(negedge core_rst_n) begin
    expected_frames.delete();
    word_index = 0;
    frames_decoded = 0;
    frames_observed = 0;
    ended_frames.delete();
    correction_pending = 0;
    correction_checks.delete();
    port_index = 0;
    corrections_seen = 0;

    // the time-tagger bins its next frame with the zero that tt_correction shows
    tagger_received = 10'b0;
    tagger_new = 1;
  end

  bit core_in_reset_window;
  assign core_in_reset_window = !core_rst_n || protocol.reset_history != 4'b0;

  // a frame start at the pins, sampled by the next core_clk edge
  task automatic note_frame_start(input int frame);
    correction_check_t check;
    if (tagger_new) begin
      tagger_applied = tagger_received;
      tagger_new = 0;
    end
    check.due_edge = core_edge + 4;
    check.expect_valid = 0;
    check.value = 10'b0;
    if (!core_in_reset_window && correction_pending) begin
      check.expect_valid = 1;
      check.value = correction_expected;
      correction_pending = 0;
    end
    if (!core_in_reset_window)
      correction_checks.push_back(check);
    if (frame >= 0) begin
      if (tagger_applied !== in_force[frame][9:0])
        fail($sformatf("frame %0d binned with correction %h, model assumed %h", frame, tagger_applied,
                       in_force[frame][9:0]));
      expected_frames.push_back(frame);
    end
  endtask

  bit tt_abort = 0;

  // frame -1 is filler with random counts, length below 512 leaves a partial frame
  task automatic send_frame(input int frame, input int spacing, input int length);
    for (int m = 0; m < length; m++) begin
      if (tt_abort)
        break;
      tt_valid = 1'b1;
      tt_frame_start = (m == 0);
      tt_counts = (frame >= 0) ? counts[frame * SYMBOLS + m] : {$urandom, $urandom};
      if (m == 0)
        note_frame_start(frame);
      core_cycles(1);
      tt_valid = 1'b0;
      tt_frame_start = 1'b0;
      if (spacing > 1)
        core_cycles(spacing - 1);
    end
    tt_valid = 1'b0;
    tt_frame_start = 1'b0;
  endtask

  // frame ends seen through FRAME_COUNT, then the last pass's estimates
  int  expected_drops = -1;
  longint observed_edge [$];

  task automatic observe_frame_ends();
    forever begin
      logic [31:0] data;
      int frame;
      int target;
      int polls;
      wait (frames_decoded > frames_observed);
      target = frames_observed + 1;
      frame = ended_frames[target - 1];
      polls = 0;
      do begin
        apb_read(FRAME_COUNT_ADDRESS, data);
        polls++;
      end while (data[15:0] != target[15:0] && polls < 400 && frames_decoded >= target);
      if (frames_decoded < target)
        continue;
      if (data[15:0] != target[15:0]) begin
        fail($sformatf("FRAME_COUNT reads %0d after frame %0d ended, expected %0d", data[15:0], frame, target));
        frames_observed = target;
        continue;
      end
      apb_expect(SIGNAL_EST_ADDRESS, {16'b0, expected_signal(frame)}, $sformatf("frame %0d signal", frame));
      apb_expect(DARK_EST_ADDRESS, {16'b0, expected_dark(frame)}, $sformatf("frame %0d dark", frame));
      apb_read(OFFSET_ADDRESS, data);
      if (data[9:0] !== expected_offset(frame) || data[31:26] != 6'b0 || data[15:10] != 6'b0)
        fail($sformatf("frame %0d OFFSET reads %h, model offset %h", frame, data, expected_offset(frame)));
      if (data[25:16] !== tt_correction[9:0])
        fail($sformatf("OFFSET correction field %h, tt_correction %h", data[25:16], tt_correction[9:0]));
      if (expected_drops >= 0)
        apb_expect(DROP_COUNT_ADDRESS, expected_drops, $sformatf("drop count after frame %0d", frame));
      if (frames_decoded >= target) begin
        if (expected_signal(frame) >= case_config[6]) begin
          correction_pending = 1;
          correction_expected = expected_offset(frame);
        end
        frames_observed = target;
        observed_edge.push_back(core_edge);
      end
    end
  endtask

  // case frames back to back, frame k sent once frame k - lag has ended, then lag one-symbol starts that carry
  // the last corrections to the port
  task automatic send_frames_after_ends(input int first, input int last, input int spacing, input int base);
    for (int k = first; k < last + case_lag; k++) begin
      if (k - base >= case_lag) begin
        wait (frames_observed >= k - base - case_lag + 1);
        core_cycles(20);
      end
      if (k < last)
        send_frame(k, spacing, SYMBOLS);
      else
        send_frame(-1, 1, 1);
    end
    core_cycles(10);
  endtask

  task automatic wait_decoded(input int total, input string what);
    wait (frames_observed >= total);
    core_cycles(10);
    if (expected_frames.size() != 0)
      fail($sformatf("%s: %0d frames still expected", what, expected_frames.size()));
  endtask

  task automatic configure_case();
    apb_write(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]});
    apb_write(START_SIGNAL_ADDRESS, {16'b0, case_config[4]});
    apb_write(START_DARK_ADDRESS, {16'b0, case_config[5]});
    apb_write(MIN_SIGNAL_ADDRESS, {16'b0, case_config[6]});
  endtask

  task automatic check_corrections_flushed(input int frames_sent);
    int expected;
    expected = 0;
    for (int f = 0; f < frames_sent; f++)
      if (expected_signal(f) >= case_config[6])
        expected++;
    if (corrections_seen != expected)
      fail($sformatf("%0d corrections on the port, model has %0d for %0d frames", corrections_seen, expected,
                     frames_sent));
  endtask

  // runs
  task automatic run_workload();
    int frames;
    longint interval;
    longint figure;
    load_case("nominal");
    frames = case_frames;
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    send_frames_after_ends(0, frames, 1, 0);
    wait_decoded(frames, "workload");
    figure = 0;
    for (int k = 1; k < frames; k++) begin
      interval = last_word_edge[k] - last_word_edge[k - 1];
      $display("frame %0d to %0d: %0d cycles between last words", k - 1, k, interval);
      if (k >= 2 && interval > figure)
        figure = interval;
    end
    if (frames < 3)
      fail("workload needs three frames for a steady-state figure");
    else
      $display("FIGURE frame_cycles %0d", figure);
    check_corrections_flushed(frames);
    apb_expect(FRAME_COUNT_ADDRESS, frames, "frames decoded");
  endtask

  task automatic run_rate();
    int frames;
    longint start_edge;
    load_case("offset");
    frames = case_frames;
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    core_cycles(1);
    start_edge = core_edge;
    for (int k = 0; k < frames + case_lag; k++) begin
      wait (core_edge >= start_edge + longint'(k) * RATE_PERIOD);
      #1;
      if (k >= case_lag && frames_observed < k - case_lag + 1)
        fail($sformatf("frame %0d has not ended when frame %0d starts at the %0d-cycle rate", k - case_lag, k, RATE_PERIOD));
      if (k < frames)
        send_frame(k, 13, SYMBOLS);
      else
        send_frame(-1, 1, 1);
    end
    core_cycles(10);
    wait_decoded(frames, "rate");
    check_corrections_flushed(frames);
  endtask

  // stalls of 200 to 327 cycles every 320 to 574 cycles reach every pass phase, and words 0, 1, 15, 30 and 31
  // are held for over 300 cycles each
  bit stall_pattern_on = 0;
  int word_stalls = 0;

  task automatic drive_stalls();
    int state;
    int length;
    state = 32'h1234_5678;
    while (stall_pattern_on) begin
      state = state * 1103515245 + 12345;
      length = 200 + ((state >> 8) & 32'h7F);
      dec_ready = 1'b0;
      core_cycles(length);
      state = state * 1103515245 + 12345;
      length = 120 + ((state >> 8) & 32'h7F);
      for (int i = 0; i < length && stall_pattern_on; i++) begin
        if (dec_valid && (word_index == 0 || word_index == 1 || word_index == 15 || word_index == 30
                          || word_index == 31)) begin
          dec_ready = 1'b0;
          word_stalls++;
          core_cycles(320 + word_index * 10);
          dec_ready = 1'b1;
          core_cycles(1);
          dec_ready = 1'b0;
          core_cycles(2);
        end else begin
          state = state * 1103515245 + 12345;
          dec_ready = (i < 64) ? state[16] : 1'b1;
          core_cycles(1);
        end
      end
    end
    dec_ready = 1'b1;
  endtask

  task automatic run_stalls();
    int frames;
    load_case("nominal");
    frames = (case_frames < 3) ? case_frames : 3;
    power_on();
    configure_case();
    expected_drops = 0;
    stall_pattern_on = 1;
    fork
      observe_frame_ends();
      drive_stalls();
    join_none
    send_frames_after_ends(0, frames, 1, 0);
    wait_decoded(frames, "stalls");
    stall_pattern_on = 0;
    $display("%0d cycles with a word stalled, %0d stalls of 300 cycles or more", stalled_cycles, long_stalls);
    if (word_stalls != 5 * frames)
      fail($sformatf("%0d stalls on words 0, 1, 15, 30 and 31 of %0d frames", word_stalls, frames));
    check_corrections_flushed(frames);
  endtask

  task automatic set_core_configuration(input logic [31:0] control, input logic [31:0] signal,
                                        input logic [31:0] dark, input logic [31:0] minimum);
    apb_write(CONTROL_ADDRESS, control);
    apb_write(START_SIGNAL_ADDRESS, signal);
    apb_write(START_DARK_ADDRESS, dark);
    apb_write(MIN_SIGNAL_ADDRESS, minimum);
  endtask

  // core reset at one offset into an access, a rejected access while in reset, one just after
  task automatic core_reset_during_access(input bit write, input int offset_half_cycles);
    apb_result_t interrupted;
    apb_result_t during;
    apb_result_t after;
    logic [31:0] control;
    logic [31:0] signal;
    logic [31:0] dark;
    logic [31:0] minimum;
    string what;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    what = $sformatf("core reset %0d half cycles into a %s", offset_half_cycles, kind);
    set_core_configuration(32'h3, 32'h1111, 32'h0222, 32'h0333);
    apb_acquire();
    fork
      apb_access(write, write ? START_SIGNAL_ADDRESS : START_DARK_ADDRESS, 32'h2000 + offset_half_cycles,
                 interrupted);
      begin
        #(offset_half_cycles * 10.0 + 2.0);
        assert_core_reset();
      end
    join
    while (core_rst_n)
      @(posedge apb_clk);
    #1;

    // the core-in-reset flag needs two apb_clk edges, so a transfer past the fourth edge must end in pslverr
    if (!interrupted.aborted && !interrupted.timeout && interrupted.end_edge >= core_reset_fall_edge + 4
        && !interrupted.error)
      fail($sformatf("%s: access completed without pslverr after the core-in-reset flag", what));
    if (!write && !interrupted.error && !interrupted.timeout && interrupted.data !== 32'h0222)
      fail($sformatf("%s: read returned %h", what, interrupted.data));
    while (apb_edge < core_reset_fall_edge + 3)
      @(posedge apb_clk);
    #1;
    apb_access(1, CONTROL_ADDRESS, 32'h5, during);
    if (!during.error || during.wait_cycles != 0)
      fail($sformatf("%s: access in reset gave pslverr %b after %0d wait cycles", what, during.error,
                     during.wait_cycles));
    while (apb_edge < core_reset_fall_edge + 7)
      @(posedge apb_clk);
    #3;
    release_core_reset();
    @(posedge apb_clk);
    #1;
    apb_access(1, START_DARK_ADDRESS, 32'h0555, after);
    apb_release();
    if (after.timeout)
      fail($sformatf("%s: access in the first cycle after reset hung", what));
    apb_cycles(2);
    apb_read(CONTROL_ADDRESS, control);
    apb_read(START_SIGNAL_ADDRESS, signal);
    apb_read(START_DARK_ADDRESS, dark);
    apb_read(MIN_SIGNAL_ADDRESS, minimum);
    if (control !== CONTROL_RESET || signal !== START_SIGNAL_RESET || minimum !== MIN_SIGNAL_RESET)
      fail($sformatf("%s: configuration %h %h %h is not the default", what, control, signal, minimum));
    if (after.error ? (dark !== START_DARK_RESET) : (dark !== 32'h0555))
      fail($sformatf("%s: START_DARK reads %h after the first access ended with pslverr %b", what, dark,
                     after.error));
    apb_expect(DROP_COUNT_ADDRESS, 0, what);
    apb_expect(FRAME_COUNT_ADDRESS, 0, what);
  endtask

  // in scan mode the core reset comes straight from its pin, so a high pin leaves the core running
  task automatic scan_mode_reset();
    int waited;
    int first_word;
    logic [31:0] held_data;
    power_on();
    configure_case();
    expected_drops = 0;
    dec_ready = 1'b0;
    send_frame(0, 1, SYMBOLS);
    waited = 0;
    while (!dec_valid && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    if (!dec_valid)
      fail("scan mode: no word offered before scan mode");
    held_data = dec_data;

    // the APB domain stays in reset while its clock moves to core_clk
    apb_rst_n = 1'b0;
    apb_cycles(2);
    scan_mode = 1'b1;
    core_cycles(20);
    if (dec_valid !== 1'b1 || dec_data !== held_data)
      fail("scan mode: the offered word was lost when scan_mode rose with core_rst_n high");

    // the core still runs, and words 0 to 9 leave one at a time
    first_word = words_seen;
    for (int w = 0; w < 10; w++) begin
      waited = 0;
      while (!dec_valid && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      dec_ready = 1'b1;
      core_cycles(1);
      dec_ready = 1'b0;
    end
    if (words_seen - first_word != 10)
      fail($sformatf("scan mode: %0d words left in scan mode, expected 10", words_seen - first_word));
    core_cycles(20);

    // the pin resets the core at once
    core_rst_n = 1'b0;
    #1;
    if (dec_valid !== 1'b0 || tt_correction !== 16'b0)
      fail($sformatf("scan mode: dec_valid %b, tt_correction %h with core_rst_n low", dec_valid, tt_correction));
    core_cycles(12);
    core_rst_n = 1'b1;
    dec_ready = 1'b1;
    core_cycles(40);
    if (dec_valid !== 1'b0)
      fail("scan mode: a word offered after the core reset");

    // back to functional mode through a normal reset
    core_rst_n = 1'b0;
    core_cycles(2);
    scan_mode = 1'b0;
    apb_cycles(5);
    #4;
    release_core_reset();
    apb_rst_n = 1'b1;
    apb_cycles(4);
  endtask

  // a core reset while the first pass's forward recursion runs, then the short case again from the start values
  task automatic forward_phase_reset();
    configure_case();
    send_frame(0, 1, SYMBOLS);
    core_cycles(300);
    assert_core_reset();
    apb_cycles(5);
    release_core_reset();
    apb_write_retry(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]});
    configure_case();
    send_frames_after_ends(0, case_frames, 1, 0);
    wait_decoded(case_frames, "after a reset in the forward phase");
    check_corrections_flushed(case_frames);
    apb_expect(FRAME_COUNT_ADDRESS, case_frames, "frames decoded after a reset in the forward phase");
  endtask

  task automatic run_core_reset();
    int frames;
    load_case("short");
    frames = case_frames;
    power_on();

    // each phase of a write and a read handshake
    for (int offset = 0; offset < 16; offset++) begin
      core_reset_during_access(1, offset);
      core_reset_during_access(0, offset);
    end

    // mid-traffic, with the stream slowed and the next frame half sent
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    fork
      begin
        send_frame(0, 1, SYMBOLS);

        // start values that only the reset can bring back, written once frame 0 has its first table
        core_cycles(200);
        apb_write(START_SIGNAL_ADDRESS, 32'h1111);
        apb_write(START_DARK_ADDRESS, 32'h0222);
        wait (words_seen >= 4);
        core_cycles(1);
        send_frame(1, 1, SYMBOLS);
      end
      begin
        while (words_seen < 12) begin
          dec_ready = (core_edge % 8) == 0;
          core_cycles(1);
        end
        assert_core_reset();
        core_cycles(16);
        tt_abort = 1;
        @(negedge core_clk);
        release_core_reset();
      end
    join
    dec_ready = 1'b1;
    tt_abort = 0;

    // filler start in the first cycle after release falls in the synchronizer delay and must be ignored
    @(posedge core_clk);
    #1;
    send_frame(-1, 1, 1);
    fork
      send_frames_after_ends(0, frames, 1, 0);
      begin
        apb_write_retry(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]});
        apb_expect(START_SIGNAL_ADDRESS, START_SIGNAL_RESET, "START_SIGNAL after the mid-traffic core reset");
      end
    join
    wait_decoded(frames, "core_reset");
    check_corrections_flushed(frames);
    apb_expect(FRAME_COUNT_ADDRESS, frames, "frames decoded after the core reset");
    scan_mode_reset();
    forward_phase_reset();
  endtask

  // apb reset at one offset into an access, then an access in the first cycle after
  task automatic apb_reset_during_access(input bit write, input int offset_half_cycles,
                                         inout logic [31:0] signal_value);
    apb_result_t interrupted;
    apb_result_t after;
    logic [31:0] data;
    logic [31:0] new_value;
    string what;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    what = $sformatf("apb reset %0d half cycles into a %s", offset_half_cycles, kind);
    new_value = 32'h3000 + offset_half_cycles;
    apb_acquire();
    fork
      apb_access(write, write ? START_SIGNAL_ADDRESS : START_DARK_ADDRESS, new_value, interrupted);
      begin
        #(offset_half_cycles * 10.0 + 2.0);
        apb_rst_n = 1'b0;
      end
    join
    if (!write && !interrupted.aborted && !interrupted.error && interrupted.data !== 32'h0234)
      fail($sformatf("%s: read returned %h", what, interrupted.data));
    while (apb_rst_n) @(posedge apb_clk);
    apb_cycles(4);
    #3;
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    #1;
    apb_access(0, MIN_SIGNAL_ADDRESS, 32'b0, after);
    apb_release();
    if (after.timeout)
      fail($sformatf("%s: access in the first cycle after reset hung", what));
    else if (!after.error && !after.aborted && after.data !== 32'h0201)
      fail($sformatf("%s: first read after reset returned %h", what, after.data));
    apb_read(START_SIGNAL_ADDRESS, data);
    if (write && !interrupted.aborted && !interrupted.error)
      signal_value = new_value;
    if (data !== signal_value && !(write && data === new_value))
      fail($sformatf("%s: START_SIGNAL reads %h, neither %h nor %h", what, data, signal_value, new_value));
    signal_value = data;
    apb_expect(START_DARK_ADDRESS, 32'h0234, what);
    apb_expect(MIN_SIGNAL_ADDRESS, 32'h0201, what);
    apb_expect(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]}, what);
  endtask

  task automatic run_apb_reset();
    int frames;
    logic [31:0] signal_value;
    load_case("nominal");
    frames = (case_frames < 2) ? case_frames : 2;
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    fork
      send_frames_after_ends(0, frames, 1, 0);
      begin
        // start values are no longer used once frame 0 is taken
        core_cycles(1200);
        apb_write(START_SIGNAL_ADDRESS, 32'h1234);
        apb_write(START_DARK_ADDRESS, 32'h0234);
        apb_write(MIN_SIGNAL_ADDRESS, 32'h0201);
        signal_value = 32'h1234;
        for (int offset = 0; offset < 16; offset++) begin
          apb_reset_during_access(1, offset, signal_value);
          apb_reset_during_access(0, offset, signal_value);
        end

        // once more while the first frame's words leave
        wait (words_seen >= 5);
        apb_rst_n = 1'b0;
        apb_cycles(4);
        apb_rst_n = 1'b1;
      end
    join
    wait_decoded(frames, "apb_reset");
    check_corrections_flushed(frames);
  endtask

  task automatic run_buffers_full();
    load_case("short");
    power_on();
    configure_case();
    expected_drops = 1;
    fork
      observe_frame_ends();
    join_none
    send_frame(0, 1, SYMBOLS);
    if (case_frames > 1)
      send_frame(1, 1, SYMBOLS);
    apb_expect(STATUS_ADDRESS, 1, "BUSY while the first frame decodes");

    // one buffer decoding and one full, so this frame is dropped whole
    send_frame(-1, 1, SYMBOLS);
    send_frames_after_ends(2, case_frames, 1, 0);
    wait_decoded(case_frames, "buffers_full");
    apb_expect(STATUS_ADDRESS, 0, "BUSY after the last frame");
    check_corrections_flushed(case_frames);
  endtask

  // the first frame starts in the first cycle out of reset, with the message banks as power-on left them
  task automatic run_first_frame();
    load_case("short");
    power_on(1);
    expected_drops = 0;
    fork
      observe_frame_ends();
      apb_write(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]});
    join_none
    send_frame(0, 3, SYMBOLS);
    send_frames_after_ends(1, case_frames, 1, 0);
    wait_decoded(case_frames, "first_frame");
    check_corrections_flushed(case_frames);
  endtask

  task automatic run_dark();
    int frames;
    load_case("dark");
    frames = case_frames;
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    send_frames_after_ends(0, frames, 1, 0);
    wait_decoded(frames, "dark");
    check_corrections_flushed(frames);
  endtask

  // near the decoding threshold, then a core reset and the faint case from the start values
  task automatic run_threshold();
    logic [31:0] status;
    int polls;
    load_case("threshold");
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    fork
      send_frames_after_ends(0, case_frames, 1, 0);
      begin
        // a pass count written while frame 0 decodes applies only to the next frame taken
        polls = 0;
        do begin
          apb_read(STATUS_ADDRESS, status);
          polls++;
        end while (status[0] !== 1'b1 && polls < 200);
        if (status[0] !== 1'b1)
          fail("BUSY never rose for frame 0");
        apb_write(CONTROL_ADDRESS, 32'h0);
        core_cycles(3000);
        apb_write(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]});
      end
    join
    wait_decoded(case_frames, "threshold");
    check_corrections_flushed(case_frames);
    apb_expect(FRAME_COUNT_ADDRESS, case_frames, "threshold frames decoded");

    // whole frames and a seed before the reset, so the next frame must start from the start values
    assert_core_reset();
    apb_cycles(5);
    release_core_reset();
    load_case("faint");
    apb_write_retry(CONTROL_ADDRESS, {29'b0, case_config[1][2:0]});
    configure_case();
    send_frames_after_ends(0, case_frames, 1, 0);
    wait_decoded(case_frames, "faint");
    check_corrections_flushed(case_frames);
    apb_expect(FRAME_COUNT_ADDRESS, case_frames, "faint frames decoded");
  endtask

  // One pass a frame at a fixed period. A one-pass frame ends before the next one starts, so the correction
  // made by frame F leaves at the start of frame F + 1.
  task automatic run_wrap();
    int frames;
    longint start_edge;
    longint fill_end [$];
    longint decode_low;
    longint decode_high;
    longint span;
    load_case("wrap");
    frames = case_frames;
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    core_cycles(1);
    start_edge = core_edge;
    for (int k = 0; k < frames + case_lag; k++) begin
      wait (core_edge >= start_edge + longint'(k) * WRAP_PERIOD);
      #1;
      if (k >= case_lag && frames_observed < k - case_lag + 1)
        fail($sformatf("frame %0d has not ended when frame %0d starts", k - case_lag, k));
      if (case_lag == 2 && k >= 1 && k <= frames && frames_observed > k - 1)
        fail($sformatf("frame %0d ended before frame %0d started", k - 1, k));
      if (k < frames) begin
        send_frame(k, 1, SYMBOLS);
        fill_end.push_back(core_edge);
      end else begin
        send_frame(-1, 1, 1);
      end
    end
    core_cycles(10);
    wait_decoded(frames, "wrap");
    check_corrections_flushed(frames);

    // decode time from the last symbol, bounded below by the last word and above by FRAME_COUNT
    decode_low = 1 << 30;
    decode_high = 0;
    for (int k = 0; k < frames; k++) begin
      span = last_word_edge[k] - fill_end[k];
      if (span < decode_low)
        decode_low = span;
      span = observed_edge[k] - fill_end[k];
      if (span > decode_high)
        decode_high = span;
    end
    $display("decode time %0d to %0d cycles, frame period %0d, fill %0d", decode_low, decode_high, WRAP_PERIOD,
             SYMBOLS - 1);
    if (case_lag == 1 && SYMBOLS - 1 + decode_high >= WRAP_PERIOD)
      fail("frame period outside the loop-timing window of a two-frame delay");
    if (case_lag == 2 && (decode_high >= WRAP_PERIOD || SYMBOLS - 1 + decode_low <= WRAP_PERIOD
                          || SYMBOLS - 1 + decode_high >= 2 * WRAP_PERIOD))
      fail("frame period outside the loop-timing window of a three-frame delay");
  endtask

  task automatic run_short();
    load_case("short");
    power_on();
    configure_case();
    expected_drops = 0;
    fork
      observe_frame_ends();
    join_none
    send_frames_after_ends(0, case_frames, 1, 0);
    wait_decoded(case_frames, "short");
    apb_expect(FRAME_COUNT_ADDRESS, case_frames, "frames decoded");
    apb_expect(STATUS_ADDRESS, 0, "BUSY after the last frame");
    check_corrections_flushed(case_frames);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit zero_data, input string what);
    apb_result_t result;
    apb_acquire();
    apb_access(write, address, data, result);
    apb_release();
    if (!result.error)
      fail($sformatf("%s at %h: no pslverr", what, address));
    if (zero_data && !write && result.data !== 32'b0)
      fail($sformatf("%s at %h: read data %h, not zero", what, address, result.data));
  endtask

  task automatic expect_all(input logic [31:0] control, input logic [31:0] signal, input logic [31:0] dark,
                            input logic [31:0] minimum, input string what);
    apb_expect(ID_ADDRESS, ID_VALUE, what);
    apb_expect(CONTROL_ADDRESS, control, what);
    apb_expect(STATUS_ADDRESS, 0, what);
    apb_expect(DROP_COUNT_ADDRESS, 0, what);
    apb_expect(FRAME_COUNT_ADDRESS, 0, what);
    apb_expect(START_SIGNAL_ADDRESS, signal, what);
    apb_expect(START_DARK_ADDRESS, dark, what);
    apb_expect(MIN_SIGNAL_ADDRESS, minimum, what);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [0:5];
    logic [11:0] misaligned [0:5];
    logic [11:0] read_only [0:6];
    apb_result_t result;
    power_on();

    // reset values
    expect_all(CONTROL_RESET, START_SIGNAL_RESET, START_DARK_RESET, MIN_SIGNAL_RESET, "reset value");
    apb_read(OFFSET_ADDRESS, data);
    if (data[31:26] != 6'b0 || data[15:10] != 6'b0 || data[25:16] != 10'b0)
      fail($sformatf("OFFSET reads %h after reset", data));

    // read and write, unused bits read zero
    set_core_configuration(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    expect_all(32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFF, "all ones written");
    set_core_configuration(32'h0, 32'h0, 32'h0, 32'h0);
    expect_all(32'h0, 32'h0, 32'h0, 32'h0, "zeros written");
    set_core_configuration(32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0F0F_1234, 32'hF0F0_8765);
    expect_all(32'h2, 32'hA5A5, 32'h1234, 32'h8765, "pattern written");

    // back-to-back transfers with no idle cycle between them
    apb_acquire();
    apb_access(1, START_SIGNAL_ADDRESS, 32'h0000_4321, result);
    apb_access(0, START_SIGNAL_ADDRESS, 32'b0, result);
    if (result.error || result.data !== 32'h4321)
      fail($sformatf("back-to-back read after write returned %h pslverr %b", result.data, result.error));
    apb_access(1, START_DARK_ADDRESS, 32'h0000_0042, result);
    apb_access(1, START_DARK_ADDRESS, 32'h0000_0043, result);
    apb_access(0, START_DARK_ADDRESS, 32'b0, result);
    apb_release();
    if (result.error || result.data !== 32'h0043)
      fail($sformatf("back-to-back writes left START_DARK at %h", result.data));
    set_core_configuration(32'h2, 32'hA5A5, 32'h1234, 32'h8765);

    // read-only registers
    read_only[0] = ID_ADDRESS;
    read_only[1] = STATUS_ADDRESS;
    read_only[2] = DROP_COUNT_ADDRESS;
    read_only[3] = FRAME_COUNT_ADDRESS;
    read_only[4] = SIGNAL_EST_ADDRESS;
    read_only[5] = DARK_EST_ADDRESS;
    read_only[6] = OFFSET_ADDRESS;
    for (int i = 0; i < 7; i++) begin
      logic [31:0] previous;
      apb_read(read_only[i], previous);
      expect_error(1, read_only[i], 32'h0000_5A5A, 0, "write to a read-only register");
      apb_expect(read_only[i], previous, "read-only register after a write");
    end

    // unmapped and misaligned addresses
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h104;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hFFC;
    misaligned[0] = 12'h005;
    misaligned[1] = 12'h006;
    misaligned[2] = 12'h007;
    misaligned[3] = 12'h015;
    misaligned[4] = 12'h01A;
    misaligned[5] = 12'h001;
    for (int i = 0; i < 6; i++) begin
      expect_error(0, unmapped[i], 32'b0, 1, "unmapped read");
      expect_error(1, unmapped[i], 32'h0000_0001, 1, "unmapped write");
      expect_error(0, misaligned[i], 32'b0, 1, "misaligned read");
      expect_error(1, misaligned[i], 32'h0000_0001, 1, "misaligned write");
    end
    expect_all(32'h2, 32'hA5A5, 32'h1234, 32'h8765, "after rejected accesses");
  endtask

  // watchdog and dispatch
  initial begin
    real limit_us;
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("case_dir=%s", case_dir));
    case (test_name)
      "workload":     limit_us = 700;
      "rate":         limit_us = 800;
      "stalls":       limit_us = 700;
      "core_reset":   limit_us = 450;
      "apb_reset":    limit_us = 400;
      "buffers_full": limit_us = 200;
      "dark":         limit_us = 800;
      "short":        limit_us = 200;
      "first_frame":  limit_us = 200;
      "registers":    limit_us = 100;
      "threshold":    limit_us = 600;
      "wrap":         limit_us = 1900;
      default:        limit_us = 100;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "rate":         run_rate();
      "stalls":       run_stalls();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "buffers_full": run_buffers_full();
      "dark":         run_dark();
      "short":        run_short();
      "first_frame":  run_first_frame();
      "registers":    run_registers();
      "threshold":    run_threshold();
      "wrap":         run_wrap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
