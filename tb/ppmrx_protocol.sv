`timescale 1ns/1ps

module ppmrx_protocol (
  input        core_clk,
  input        core_rst_n,
  input        tt_valid,
  input        tt_frame_start,
  input [15:0] tt_correction,
  input        tt_correction_valid,
  input [31:0] dec_data,
  input        dec_valid,
  input        dec_last,
  input        dec_ready,
  input        apb_clk,
  input        apb_rst_n,
  input        apb_psel,
  input        apb_penable,
  input        apb_pready,
  input        checks_enabled
);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0t protocol: %s", $time, message);
  endtask

  // core reset history, sampled at each core_clk edge
  logic [3:0] reset_history = 4'b1111;
  logic [3:0] start_history = 4'b0;
  logic       last_valid = 1'b0;
  logic       last_ready = 1'b0;
  logic [31:0] last_data = 32'b0;
  logic       last_last = 1'b0;
  logic       last_correction_valid = 1'b0;
  logic [15:0] last_correction = 16'b0;
  int         word_index = 0;

  always @(posedge core_clk) begin
    reset_history <= {reset_history[2:0], ~core_rst_n};
    start_history <= {start_history[2:0], tt_valid & tt_frame_start & core_rst_n};
    last_valid <= dec_valid;
    last_ready <= dec_ready;
    last_data <= dec_data;
    last_last <= dec_last;
    last_correction_valid <= tt_correction_valid;
    last_correction <= tt_correction;

    if (checks_enabled) begin

      // quiet while in reset and through the synchronizer delay
      if (~core_rst_n || reset_history != 4'b0) begin
        if (dec_valid)
          fail("dec_valid high while core_rst_n is low or within the reset synchronizer delay");
        if (tt_correction_valid)
          fail("tt_correction_valid high while core_rst_n is low or within the reset synchronizer delay");
      end
      if (~core_rst_n && reset_history[0] && tt_correction != 16'b0)
        fail($sformatf("tt_correction %h is not zero in reset", tt_correction));

      // decoded stream holds until accepted
      if (last_valid && !last_ready && core_rst_n && reset_history == 4'b0) begin
        if (!dec_valid)
          fail("dec_valid dropped before the word was accepted");
        else if (dec_data != last_data || dec_last != last_last)
          fail($sformatf("dec_data/dec_last changed while stalled: %h/%b to %h/%b",
                         last_data, last_last, dec_data, dec_last));
      end

      // dec_last on word 31 only
      if (dec_valid && (dec_last != (word_index == 31)))
        fail($sformatf("dec_last is %b on word %0d", dec_last, word_index));

      // correction pulse
      if (tt_correction_valid && last_correction_valid)
        fail("tt_correction_valid is wider than one cycle");
      if (tt_correction_valid && !start_history[2])
        fail("tt_correction_valid without a tt_frame_start three cycles before");
      if (tt_correction[15:10] != 6'b0)
        fail($sformatf("rate field tt_correction[15:10] = %h, not zero", tt_correction[15:10]));
      if (core_rst_n && reset_history == 4'b0 && !tt_correction_valid && tt_correction != last_correction)
        fail($sformatf("tt_correction changed from %h to %h without tt_correction_valid",
                       last_correction, tt_correction));
    end

    if (!core_rst_n)
      word_index <= 0;
    else if (dec_valid && dec_ready)
      word_index <= (word_index == 31) ? 0 : word_index + 1;
  end

  // an access phase never waits for ever
  int access_cycles = 0;

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && !apb_pready && apb_rst_n)
      access_cycles <= access_cycles + 1;
    else
      access_cycles <= 0;
    if (checks_enabled && access_cycles == 200)
      fail("apb_pready stayed low for 200 cycles of an access phase");
  end

endmodule
