`timescale 1ns / 10ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.70ns;
  localparam realtime APB_PERIOD = 20.0ns;
  // apb_clk starts off any core_clk edge, so the two clocks share no edge
  localparam realtime APB_PHASE = 3.37ns;
  localparam int RUN_CYCLES = 300;
  localparam logic [31:0] ID = 32'h5050_4D31;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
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
    .core_rst_n          (core_rst_n),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .tt_valid            (1'b0),
    .tt_frame_start      (1'b0),
    .tt_counts           (64'd0),
    .tt_correction       (tt_correction),
    .tt_correction_valid (tt_correction_valid),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_last            (dec_last),
    .dec_ready           (1'b1),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  int failures = 0;
  int unknown [string];
  int core_samples = 0;
  int apb_samples = 0;

  function automatic void require(string name, bit ok, string what);
    if (ok) return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      $error("%s %s at %0t", name, what, $realtime);
    end
    unknown[name]++;
    failures++;
  endfunction

  function automatic void note_unknown(string name, logic [31:0] value);
    if (!unknown.exists(name)) unknown[name] = 0;
    if ($isunknown(value)) unknown[name]++;
  endfunction

  // A domain is checked from the third rising edge of its clock after its reset pin falls, by
  // when the assertion has passed the reset synchronizer.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  initial begin
    @(negedge core_rst_n);
    repeat (3) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    @(negedge apb_rst_n);
    repeat (3) @(posedge apb_clk);
    apb_checked = 1'b1;
  end

  // outputs sampled in the middle of every cycle of their clock
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      require("dec_valid", !$isunknown(dec_valid), "is unknown");
      require("dec_last", !$isunknown(dec_last), "is unknown");
      require("tt_correction_valid", !$isunknown(tt_correction_valid), "is unknown");
      require("tt_correction", !$isunknown(tt_correction), "is unknown");
      note_unknown("dec_data", dec_data);
      note_unknown("scan_out", scan_out);
      if (!core_rst_n) begin
        require("core reset value", {dec_valid, dec_last, tt_correction_valid, tt_correction} === '0,
                "is not zero on dec_valid, dec_last, tt_correction_valid and tt_correction");
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checked) begin
      apb_samples++;
      require("apb_pready", !$isunknown(apb_pready), "is unknown");
      require("apb_pslverr", !$isunknown(apb_pslverr), "is unknown");
      note_unknown("apb_prdata", apb_prdata);
      if (!apb_rst_n) require("apb reset value", {apb_pready, apb_pslverr} === 2'b00, "is not zero on apb_pready and apb_pslverr");
    end
  end

  // APB read, driven and sampled at falling edges
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output int waits);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 40) begin
      @(negedge apb_clk);
      waits++;
    end
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) require("apb read", 1'b0, $sformatf("of 0x%03h did not complete in %0d cycles", address, waits));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] data;
  logic        error;
  int          waits;

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // power-up with every flop unknown, then both resets
    repeat (4) @(posedge core_clk);
    #1.3ns core_rst_n = 1'b0;
    #4.6ns apb_rst_n = 1'b0;

    repeat (8) @(posedge apb_clk);
    #7.1ns apb_rst_n = 1'b1;

    // the core is still in reset, so the access fails at once once the APB side has settled
    repeat (10) @(posedge apb_clk);
    apb_read(12'h000, data, error, waits);
    require("apb read in core reset", error === 1'b1 && waits == 0,
            $sformatf("ended with apb_pslverr %b after %0d wait states", error, waits));

    repeat (30) @(posedge core_clk);
    #2.9ns core_rst_n = 1'b1;

    repeat (10) @(posedge apb_clk);
    apb_read(12'h000, data, error, waits);
    require("apb read of ID", error === 1'b0 && data === ID,
            $sformatf("returned %h with apb_pslverr %b", data, error));

    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("reset: %0d core_clk and %0d apb_clk samples checked", core_samples, apb_samples);
    foreach (unknown[name]) begin
      if (name inside {"dec_data", "apb_prdata", "scan_out"})
        $display("%s: unknown in %0d samples (reported only, no defined value required)", name, unknown[name]);
      else
        $display("%s: failed in %0d samples", name, unknown[name]);
    end
    if (failures == 0)
      $display("reset: PASS, no control output unknown after reset took effect");
    else
      $error("reset: FAIL, %0d failed samples", failures);
    $finish;
  end

endmodule
