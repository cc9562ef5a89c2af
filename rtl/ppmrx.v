module ppmrx #(
  parameter OUTER_STEPS = 1
) (
  input         core_clk,
  input         core_rst_n,

  input         tt_valid,
  input         tt_frame_start,
  input  [63:0] tt_counts,
  output [15:0] tt_correction,
  output        tt_correction_valid,

  output [31:0] dec_data,
  output        dec_valid,
  output        dec_last,
  input         dec_ready,

  input         apb_clk,
  input         apb_rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // clocks and resets
  wire apb_domain_clk;
  wire core_reset_n;
  wire apb_reset_n;

  test_clock_mux u_apb_clock_mux (
    .functional_clk (apb_clk),
    .test_clk       (core_clk),
    .test_mode      (scan_mode),
    .clk            (apb_domain_clk)
  );

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk         (apb_domain_clk),
    .reset_in_n  (apb_rst_n),
    .test_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'b0;

  // configuration and status
  wire [2:0]  passes_minus_one;
  wire [15:0] start_signal;
  wire [15:0] start_dark;
  wire [15:0] min_signal;
  wire [15:0] estimate_signal;
  wire [15:0] estimate_dark;
  wire [9:0]  estimate_offset;
  wire [15:0] drop_count;
  wire [15:0] frame_count;
  wire        busy;

  // frame hand-over
  wire        frame_ready;
  wire [9:0]  frame_correction;
  wire        frame_take;
  wire        frame_release;

  // pass schedule
  wire        seed_start;
  wire        table_done;
  wire        forward_start;
  wire        forward_done;
  wire        backward_start;
  wire        backward_done;
  wire        first_pass;
  wire        last_pass;
  wire        outer_start;
  wire        outer_done;
  wire        outer_owner;

  // count buffer reads
  wire        inner_count_read_enable;
  wire [8:0]  inner_count_read_address;
  wire        estimator_count_read_enable;
  wire [8:0]  estimator_count_read_address;
  wire [63:0] count_read_data;

  // branch metrics
  wire         table_write;
  wire [127:0] table_data;
  wire         llr_valid;
  wire [127:0] llr;
  reg          count_valid;
  reg          count_valid_delayed;

  // posterior reads
  wire        posterior_read_enable;
  wire [8:0]  posterior_read_address;
  wire [63:0] posterior_read_data;

  // message banks
  wire        apriori_read_enable;
  wire [8:0]  apriori_read_address;
  wire [23:0] apriori_read_data;
  wire        extrinsic_write_enable;
  wire [8:0]  extrinsic_write_address;
  wire [23:0] extrinsic_write_data;
  wire [3:0]  outer_read_enable;
  wire [35:0] outer_read_address;
  wire [23:0] outer_read_data;
  wire [3:0]  outer_write_enable;
  wire [35:0] outer_write_address;
  wire [23:0] outer_write_data;

  // correction
  wire        correction_update;
  wire [9:0]  correction_value;

  ingest u_ingest (
    .clk                          (core_clk),
    .reset_n                      (core_reset_n),
    .scan_en                      (scan_en),
    .tt_valid                     (tt_valid),
    .tt_frame_start               (tt_frame_start),
    .tt_counts                    (tt_counts),
    .tt_correction                (tt_correction),
    .tt_correction_valid          (tt_correction_valid),
    .correction_update            (correction_update),
    .correction_value             (correction_value),
    .frame_ready                  (frame_ready),
    .frame_correction             (frame_correction),
    .frame_take                   (frame_take),
    .frame_release                (frame_release),
    .inner_count_read_enable      (inner_count_read_enable),
    .inner_count_read_address     (inner_count_read_address),
    .estimator_count_read_enable  (estimator_count_read_enable),
    .estimator_count_read_address (estimator_count_read_address),
    .count_read_data              (count_read_data),
    .drop_count                   (drop_count)
  );

  // count data is valid two cycles after an inner read request
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_valid_delayed <= 1'b0;
      count_valid         <= 1'b0;
    end else begin
      count_valid_delayed <= inner_count_read_enable;
      count_valid         <= count_valid_delayed;
    end
  end

  branch_metric u_branch_metric (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .table_write (table_write),
    .table_data  (table_data),
    .count_valid (count_valid),
    .counts      (count_read_data),
    .llr_valid   (llr_valid),
    .llr         (llr)
  );

  inner_detector u_inner (
    .clk                     (core_clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .forward_start           (forward_start),
    .backward_start          (backward_start),
    .first_pass              (first_pass),
    .forward_done            (forward_done),
    .backward_done           (backward_done),
    .count_read_enable       (inner_count_read_enable),
    .count_read_address      (inner_count_read_address),
    .llr_valid               (llr_valid),
    .llr                     (llr),
    .apriori_read_enable     (apriori_read_enable),
    .apriori_read_address    (apriori_read_address),
    .apriori_read_data       (apriori_read_data),
    .extrinsic_write_enable  (extrinsic_write_enable),
    .extrinsic_write_address (extrinsic_write_address),
    .extrinsic_write_data    (extrinsic_write_data),
    .posterior_read_enable   (posterior_read_enable),
    .posterior_read_address  (posterior_read_address),
    .posterior_read_data     (posterior_read_data)
  );

  message_memory u_messages (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .outer_owner         (outer_owner),
    .inner_read_enable   (apriori_read_enable),
    .inner_read_address  (apriori_read_address),
    .inner_read_data     (apriori_read_data),
    .inner_write_enable  (extrinsic_write_enable),
    .inner_write_address (extrinsic_write_address),
    .inner_write_data    (extrinsic_write_data),
    .outer_read_enable   (outer_read_enable),
    .outer_read_address  (outer_read_address),
    .outer_read_data     (outer_read_data),
    .outer_write_enable  (outer_write_enable),
    .outer_write_address (outer_write_address),
    .outer_write_data    (outer_write_data)
  );

  outer_siso #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_outer (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .outer_start        (outer_start),
    .last_pass          (last_pass),
    .outer_done         (outer_done),
    .bank_read_enable   (outer_read_enable),
    .bank_read_address  (outer_read_address),
    .bank_read_data     (outer_read_data),
    .bank_write_enable  (outer_write_enable),
    .bank_write_address (outer_write_address),
    .bank_write_data    (outer_write_data),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_last           (dec_last),
    .dec_ready          (dec_ready)
  );

  estimator u_estimator (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .seed_start             (seed_start),
    .frame_correction       (frame_correction),
    .accumulate_start       (outer_start),
    .last_pass              (last_pass),
    .table_done             (table_done),
    .count_read_enable      (estimator_count_read_enable),
    .count_read_address     (estimator_count_read_address),
    .count_read_data        (count_read_data),
    .posterior_read_enable  (posterior_read_enable),
    .posterior_read_address (posterior_read_address),
    .posterior_read_data    (posterior_read_data),
    .table_write            (table_write),
    .table_data             (table_data),
    .correction_update      (correction_update),
    .correction_value       (correction_value),
    .start_signal           (start_signal),
    .start_dark             (start_dark),
    .min_signal             (min_signal),
    .estimate_signal        (estimate_signal),
    .estimate_dark          (estimate_dark),
    .estimate_offset        (estimate_offset)
  );

  pass_sequencer u_sequencer (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .passes_minus_one (passes_minus_one),
    .frame_ready      (frame_ready),
    .frame_take       (frame_take),
    .frame_release    (frame_release),
    .seed_start       (seed_start),
    .table_done       (table_done),
    .forward_start    (forward_start),
    .forward_done     (forward_done),
    .backward_start   (backward_start),
    .backward_done    (backward_done),
    .first_pass       (first_pass),
    .last_pass        (last_pass),
    .outer_start      (outer_start),
    .outer_done       (outer_done),
    .outer_owner      (outer_owner),
    .frame_count      (frame_count),
    .busy             (busy)
  );

  apb_registers u_registers (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_domain_clk),
    .apb_reset_n      (apb_reset_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .passes_minus_one (passes_minus_one),
    .start_signal     (start_signal),
    .start_dark       (start_dark),
    .min_signal       (min_signal),
    .estimate_signal  (estimate_signal),
    .estimate_dark    (estimate_dark),
    .estimate_offset  (estimate_offset),
    .correction       (tt_correction[9:0]),
    .drop_count       (drop_count),
    .frame_count      (frame_count),
    .busy             (busy)
  );

endmodule
