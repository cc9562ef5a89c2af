`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0ns;
  // longest delay searched, and cycles shifted
  localparam int MAX_DELAY = 1200;
  localparam int CYCLES = 2400;

  logic        core_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [15:0] tt_correction;
  wire         tt_correction_valid;
  wire  [31:0] dec_data;
  wire         dec_valid;
  wire         dec_last;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  ppmrx dut (
    .core_clk            (core_clk),
    .core_rst_n          (1'b1),
    .scan_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .tt_valid            (1'b0),
    .tt_frame_start      (1'b0),
    .tt_counts           (64'd0),
    .tt_correction       (tt_correction),
    .tt_correction_valid (tt_correction_valid),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_last            (dec_last),
    .dec_ready           (1'b0),
    .apb_clk             (1'b0),
    .apb_rst_n           (1'b1),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Position i of a chain holds stream bit n - i in cycle n, so a stream bit that reaches
  // scan_out in its place has been held by every position on the way. The checked part of
  // every stream has runs of 32 zeros and 32 ones, alternations and pairs, so each position is
  // seen to hold a zero and a one, to keep a value and to change in every cycle. The random
  // words differ between chains, so a swapped or crossed chain or a wrong length cannot match.
  bit   stream [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  function automatic bit pattern_bit(int chain, int cycle);
    if (cycle >= 128 && cycle < 192) return bit'((cycle + chain) % 2);
    if (cycle >= 192 && cycle < 224) return 1'b0;
    if (cycle >= 224 && cycle < 256) return 1'b1;
    if (cycle >= 256 && cycle < 320) return bit'((cycle / 2) % 2);
    return bit'($urandom_range(1));
  endfunction

  int flops;
  int lengths [CHAINS];
  int failures = 0;

  // sample in the low phase, then drive the next bit
  initial begin
    if (!$value$plusargs("scan_flops=%d", flops)) begin
      $error("scan shift: no +scan_flops=N given, so the chains cannot be counted against the netlist");
      failures++;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        stream[chain][cycle] = pattern_bit(chain, cycle);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    check_chains();
    $finish;
  end

  // delay at which scan_out follows a stream, 0 if none
  function automatic int follow_delay(int chain, int source);
    for (int delay = 1; delay <= MAX_DELAY; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++)
        if (observed[chain][cycle] !== logic'(stream[source][cycle - delay])) match = 1'b0;
      if (match) return delay;
    end
    return 0;
  endfunction

  function automatic void report_mismatch(int chain);
    int first_known = -1;
    int unknown = 0;
    int wrong = 0;
    int other = -1;

    for (int cycle = 0; cycle < CYCLES; cycle++)
      if (first_known < 0 && !$isunknown(observed[chain][cycle])) first_known = cycle;
    if (first_known < 0) begin
      $error("chain %0d: FAIL, scan_out[%0d] never leaves X", chain, chain);
      return;
    end

    for (int cycle = first_known; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[chain][cycle])) unknown++;
      else if (observed[chain][cycle] !== logic'(stream[chain][cycle - first_known])) wrong++;
    end
    for (int source = 0; source < CHAINS; source++)
      if (source != chain && other < 0 && follow_delay(chain, source) != 0) other = source;

    if (other >= 0)
      $error("chain %0d: FAIL, scan_out[%0d] follows scan_in[%0d], not scan_in[%0d]", chain, chain, other, chain);
    else
      $error("chain %0d: FAIL, scan_out[%0d] follows scan_in[%0d] at no delay up to %0d (from cycle %0d: %0d wrong, %0d unknown)",
             chain, chain, chain, MAX_DELAY, first_known, wrong, unknown);
  endfunction

  function automatic void check_chains();
    int total = 0;
    int shortest = MAX_DELAY;
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = follow_delay(chain, chain);
      if (lengths[chain] == 0) begin
        report_mismatch(chain);
        failures++;
        continue;
      end
      $display("chain %0d: length %0d, scan_out follows scan_in, never X", chain, lengths[chain]);
      total += lengths[chain];
      if (lengths[chain] < shortest) shortest = lengths[chain];
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // balance against the netlist's flop count
    if (failures == 0) begin
      if (total != flops) begin
        $error("scan shift: FAIL, the chains hold %0d flops, the netlist has %0d", total, flops);
        failures++;
      end
      if (longest - shortest > 1 || shortest < flops / CHAINS || longest > (flops + CHAINS - 1) / CHAINS) begin
        $error("scan shift: FAIL, chain lengths %0d to %0d, not balanced to %0d or %0d", shortest, longest,
               flops / CHAINS, (flops + CHAINS - 1) / CHAINS);
        failures++;
      end
    end

    if (failures == 0)
      $display("scan shift: PASS, %0d chains, %0d flops, lengths %0d to %0d", CHAINS, total, shortest, longest);
    else
      $error("scan shift: FAIL, %0d problems", failures);
  endfunction

endmodule
