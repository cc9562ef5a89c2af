module outer_siso #(
  parameter OUTER_STEPS = 2
) (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         outer_start,
  input         last_pass,
  output        outer_done,
  output [3:0]  bank_read_enable,
  output [35:0] bank_read_address,
  input  [23:0] bank_read_data,
  output [3:0]  bank_write_enable,
  output [35:0] bank_write_address,
  output [23:0] bank_write_data,
  output [31:0] dec_data,
  output        dec_valid,
  output        dec_last,
  input         dec_ready
);

  localparam WINDOW_CYCLES  = 32 / OUTER_STEPS;
  localparam INDEX_BITS     = (OUTER_STEPS == 2) ? 4 : 5;
  localparam [INDEX_BITS-1:0] LAST_INDEX = {INDEX_BITS{1'b1}};
  localparam MESSAGE_BITS   = 12 * OUTER_STEPS;
  localparam BRANCH_BITS    = (OUTER_STEPS == 2) ? 120 : 19;
  localparam ALPHA_BITS     = (OUTER_STEPS == 2) ? 10 : 11;
  localparam ENTRY_STAGE    = (OUTER_STEPS == 2) ? 5 : 4;
  localparam WRITE_STAGE    = ENTRY_STAGE + 3;
  localparam [5:0] LAST_SLOT = 6'd33;
  localparam [43:0] METRIC_EDGE = {11'd1536, 11'd1536, 11'd1536, 11'd0};

  // state metrics wrap modulo 2048 and are never normalized. Any two that are compared differ by less than
  // 1,024, so the sign of their difference orders them.

  // unit clock
  wire gated_clk;
  reg  active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (outer_start | active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // slot sequencer
  reg                  running;
  reg  [5:0]           slot;
  reg  [INDEX_BITS-1:0] index;
  reg                  last_pass_held;
  reg  [1:0]           words_outstanding;
  reg                  accepted;
  reg                  command_valid;
  reg  [5:0]           command_slot;
  reg  [INDEX_BITS-1:0] command_index;

  // a window that ends in a decoded word starts only while at most one other word is unaccepted
  wire word_begin = (index == 0) && (slot >= 6'd2) && last_pass_held;
  wire stall      = word_begin && words_outstanding[1];
  wire issue      = running && !stall;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      running        <= 1'b0;
      slot           <= 6'd0;
      index          <= {INDEX_BITS{1'b0}};
      last_pass_held <= 1'b0;
    end else if (outer_start) begin
      running        <= 1'b1;
      slot           <= 6'd0;
      index          <= {INDEX_BITS{1'b0}};
      last_pass_held <= last_pass;
    end else if (issue) begin
      index <= index + 1'b1;
      if (index == LAST_INDEX) begin
        slot <= slot + 1'b1;
        if (slot == LAST_SLOT) begin
          running <= 1'b0;
        end
      end
    end
  end

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_slot  <= 6'd0;
      command_index <= {INDEX_BITS{1'b0}};
    end else begin
      command_valid <= issue;
      command_slot  <= slot;
      command_index <= index;
    end
  end

  // stage flags, bit n for the command that was in the command register n cycles ago
  wire command_read     = command_valid && (command_slot <= 6'd31);
  wire command_forward  = command_valid && (command_slot >= 6'd1) && (command_slot <= 6'd32);
  wire command_backward = command_valid && (command_slot >= 6'd2);
  wire command_first    = command_index == {INDEX_BITS{1'b0}};
  wire command_last     = command_index == LAST_INDEX;

  reg  [4:1]           read_stage;
  reg  [4:1]           forward_stage;
  reg  [WRITE_STAGE:1] backward_stage;
  reg  [WRITE_STAGE:1] last_stage;
  reg  [4:1]           parity_stage;
  reg  [3:1]           odd_stage;
  reg  [4:1]           warm_terminal_stage;
  reg  [4:1]           terminal_stage;
  reg  [WRITE_STAGE:1] final_stage;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stage          <= 4'b0;
      forward_stage       <= 4'b0;
      backward_stage      <= {WRITE_STAGE{1'b0}};
      last_stage          <= {WRITE_STAGE{1'b0}};
      parity_stage        <= 4'b0;
      odd_stage           <= 3'b0;
      warm_terminal_stage <= 4'b0;
      terminal_stage      <= 4'b0;
      final_stage         <= {WRITE_STAGE{1'b0}};
    end else begin
      read_stage          <= {read_stage[3:1], command_read};
      forward_stage       <= {forward_stage[3:1], command_forward};
      backward_stage      <= {backward_stage[WRITE_STAGE-1:1], command_backward};
      last_stage          <= {last_stage[WRITE_STAGE-1:1], command_valid && command_last};
      parity_stage        <= {parity_stage[3:1], command_slot[0]};
      odd_stage           <= {odd_stage[2:1], !command_index[0]};
      warm_terminal_stage <= {warm_terminal_stage[3:1], command_slot == 6'd30};
      terminal_stage      <= {terminal_stage[3:1], command_valid && (command_slot == 6'd32)};
      final_stage         <= {final_stage[WRITE_STAGE-1:1], command_slot == LAST_SLOT};
    end
  end

  wire pipeline_busy = command_valid || (|read_stage) || (|forward_stage) || (|backward_stage);

  // read requests
  wire [3:0]  read_mask;
  wire [35:0] read_address;
  reg  [3:0]  read_enable_register;
  reg  [35:0] read_address_register;

  outer_address #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_read_address (
    .clk          (gated_clk),
    .restart      (outer_start),
    .advance      (command_read),
    .window_first (command_first),
    .bank_enable  (read_mask),
    .bank_address (read_address)
  );

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable_register <= 4'b0;
    end else begin
      read_enable_register <= command_read ? read_mask : 4'b0;
    end
  end

  always @(posedge gated_clk) begin
    read_address_register <= read_address;
  end

  assign bank_read_enable  = read_enable_register;
  assign bank_read_address = read_address_register;

  // read data by coded bit, lowest bit first
  wire [MESSAGE_BITS-1:0] message_read;

  generate
    if (OUTER_STEPS == 2) begin : g_read_four
      assign message_read = {bank_read_data[11:6], bank_read_data[17:12], bank_read_data[23:18], bank_read_data[5:0]};
    end else begin : g_read_two
      assign message_read[5:0]  = odd_stage[3] ? bank_read_data[17:12] : bank_read_data[5:0];
      assign message_read[11:6] = odd_stage[3] ? bank_read_data[11:6] : bank_read_data[23:18];
    end
  endgenerate

  // window buffers
  wire [MESSAGE_BITS-1:0] message_forward;
  wire [MESSAGE_BITS-1:0] message_backward;

  outer_window_buffer #(
    .WIDTH (MESSAGE_BITS),
    .DEPTH (WINDOW_CYCLES)
  ) u_forward_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (read_stage[3] | forward_stage[3]),
    .direction   (parity_stage[3]),
    .window_last (last_stage[3]),
    .data_in     (message_read),
    .data_out    (message_forward)
  );

  outer_window_buffer #(
    .WIDTH (MESSAGE_BITS),
    .DEPTH (WINDOW_CYCLES)
  ) u_backward_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (forward_stage[3] | backward_stage[3]),
    .direction   (parity_stage[3]),
    .window_last (last_stage[3]),
    .data_in     (message_forward),
    .data_out    (message_backward)
  );

  // branch metrics
  wire [BRANCH_BITS-1:0]  warm_branch_next;
  wire [BRANCH_BITS-1:0]  forward_branch_next;
  wire [BRANCH_BITS-1:0]  backward_branch_next;
  reg  [BRANCH_BITS-1:0]  warm_branch;
  reg  [BRANCH_BITS-1:0]  forward_branch;
  reg  [BRANCH_BITS-1:0]  backward_branch;

  outer_branch #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_warm_branch (
    .message (message_read),
    .branch  (warm_branch_next)
  );

  outer_branch #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_forward_branch (
    .message (message_forward),
    .branch  (forward_branch_next)
  );

  outer_branch #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_backward_branch (
    .message (message_backward),
    .branch  (backward_branch_next)
  );

  always @(posedge gated_clk) begin
    warm_branch      <= warm_branch_next;
    forward_branch   <= forward_branch_next;
    backward_branch  <= backward_branch_next;
  end

  // recursion clocks
  wire warm_clk;
  wire forward_clk;
  wire backward_clk;
  wire window_end    = last_stage[4] && (read_stage[4] || terminal_stage[4]);
  wire warm_load     = outer_start || read_stage[4];
  wire forward_load  = outer_start || forward_stage[4];
  wire backward_load = backward_stage[4] || window_end;

  clock_gate u_warm_clock_gate (
    .clk         (clk),
    .enable      (warm_load),
    .test_enable (scan_en),
    .gated_clk   (warm_clk)
  );

  clock_gate u_forward_clock_gate (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  clock_gate u_backward_clock_gate (
    .clk         (clk),
    .enable      (backward_load),
    .test_enable (scan_en),
    .gated_clk   (backward_clk)
  );

  // warm-up recursion
  // the last step of a window restarts the recursion for the next window
  reg  [43:0] warm_metric;
  wire [43:0] warm_next;
  wire [43:0] warm_start = warm_terminal_stage[4] ? METRIC_EDGE : 44'd0;

  outer_beta_update #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_warm_update (
    .beta          (warm_metric),
    .branch        (warm_branch),
    .beta_previous (warm_next)
  );

  always @(posedge warm_clk) begin
    if (outer_start) begin
      warm_metric <= 44'd0;
    end else if (last_stage[4]) begin
      warm_metric <= warm_start;
    end else begin
      warm_metric <= warm_next;
    end
  end

  // forward recursion
  wire [43:0] forward_next;
  reg  [43:0] forward_metric;

  outer_alpha_update #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_forward_update (
    .alpha      (forward_metric),
    .branch     (forward_branch),
    .alpha_next (forward_next)
  );

  always @(posedge forward_clk) begin
    if (outer_start) begin
      forward_metric <= METRIC_EDGE;
    end else begin
      forward_metric <= forward_next;
    end
  end

  // forward metrics are stored relative to state 0. With two steps a cycle only even steps are stored, and these
  // stay within 512 of state 0, so 10 bits suffice.
  wire [10:0]             alpha_relative_1 = forward_metric[21:11] - forward_metric[10:0];
  wire [10:0]             alpha_relative_2 = forward_metric[32:22] - forward_metric[10:0];
  wire [10:0]             alpha_relative_3 = forward_metric[43:33] - forward_metric[10:0];
  wire [3*ALPHA_BITS-1:0] alpha_stored;

  outer_window_buffer #(
    .WIDTH           (3 * ALPHA_BITS),
    .DEPTH           (WINDOW_CYCLES),
    .REGISTERED_EXIT (1)
  ) u_alpha_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (forward_stage[4] | backward_stage[4]),
    .direction   (parity_stage[4]),
    .window_last (last_stage[4]),
    .data_in     ({alpha_relative_3[ALPHA_BITS-1:0], alpha_relative_2[ALPHA_BITS-1:0], alpha_relative_1[ALPHA_BITS-1:0]}),
    .data_out    (alpha_stored)
  );

  // backward recursion
  // the last step of a window loads the start of the next window, because its own result is never used
  reg  [43:0] backward_metric;
  wire [43:0] backward_next;
  wire [43:0] backward_start = terminal_stage[4] ? METRIC_EDGE : warm_next;

  outer_beta_update #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_backward_update (
    .beta          (backward_metric),
    .branch        (backward_branch),
    .beta_previous (backward_next)
  );

  always @(posedge backward_clk) begin
    if (window_end) begin
      backward_metric <= backward_start;
    end else begin
      backward_metric <= backward_next;
    end
  end

  // decisions and outer-to-inner messages
  wire [43:0]             alpha_full;
  wire [OUTER_STEPS-1:0]  decision;
  wire [MESSAGE_BITS-1:0] extrinsic;

  generate
    if (OUTER_STEPS == 2) begin : g_output_pair
      wire [29:0] alpha_narrow = alpha_stored;
      wire [18:0] branch_first  = {backward_branch[94:88], backward_branch[29:24], backward_branch[61:56]};
      wire [18:0] branch_second = {backward_branch[22:16], backward_branch[5:0], backward_branch[13:8]};
      wire [43:0] alpha_middle;
      wire [43:0] beta_middle;
      reg  [29:0] alpha_low;
      reg  [43:0] alpha_high;
      reg  [43:0] beta_low;
      reg  [43:0] beta_high;
      reg  [18:0] branch_low;
      reg  [18:0] branch_high;

      assign alpha_full = {alpha_narrow[29], alpha_narrow[29:20], alpha_narrow[19], alpha_narrow[19:10], alpha_narrow[9], alpha_narrow[9:0], 11'd0};

      // metrics between the two steps
      outer_alpha_update #(
        .OUTER_STEPS (1)
      ) u_alpha_middle (
        .alpha      (alpha_full),
        .branch     (branch_first),
        .alpha_next (alpha_middle)
      );

      outer_beta_update #(
        .OUTER_STEPS (1)
      ) u_beta_middle (
        .beta          (backward_metric),
        .branch        (branch_second),
        .beta_previous (beta_middle)
      );

      always @(posedge gated_clk) begin
        alpha_low   <= alpha_narrow;
        alpha_high  <= alpha_middle;
        beta_low    <= beta_middle;
        beta_high   <= backward_metric;
        branch_low  <= branch_first;
        branch_high <= branch_second;
      end

      outer_output u_first_step (
        .clk       (gated_clk),
        .alpha     ({alpha_low[29], alpha_low[29:20], alpha_low[19], alpha_low[19:10], alpha_low[9], alpha_low[9:0], 11'd0}),
        .beta      (beta_low),
        .branch    (branch_low),
        .decision  (decision[0]),
        .extrinsic (extrinsic[11:0])
      );

      outer_output u_second_step (
        .clk       (gated_clk),
        .alpha     (alpha_high),
        .beta      (beta_high),
        .branch    (branch_high),
        .decision  (decision[1]),
        .extrinsic (extrinsic[23:12])
      );

      assign bank_write_data = {extrinsic[11:6], extrinsic[17:12], extrinsic[23:18], extrinsic[5:0]};
    end else begin : g_output_single
      assign alpha_full = {alpha_stored, 11'd0};

      outer_output u_step (
        .clk       (gated_clk),
        .alpha     (alpha_full),
        .beta      (backward_metric),
        .branch    (backward_branch),
        .decision  (decision[0]),
        .extrinsic (extrinsic)
      );

      assign bank_write_data = {extrinsic[11:6], extrinsic[5:0], extrinsic[11:6], extrinsic[5:0]};
    end
  endgenerate

  // write requests
  reg         write_first;
  wire [3:0]  write_mask;
  wire [35:0] write_address;
  reg  [3:0]  write_enable_register;
  reg  [35:0] write_address_register;

  outer_address #(
    .OUTER_STEPS (OUTER_STEPS)
  ) u_write_address (
    .clk          (gated_clk),
    .restart      (outer_start),
    .advance      (backward_stage[WRITE_STAGE-1]),
    .window_first (write_first),
    .bank_enable  (write_mask),
    .bank_address (write_address)
  );

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable_register <= 4'b0;
      write_first           <= 1'b1;
    end else begin
      write_enable_register <= backward_stage[WRITE_STAGE-1] ? write_mask : 4'b0;
      if (outer_start) begin
        write_first <= 1'b1;
      end else if (backward_stage[WRITE_STAGE-1]) begin
        write_first <= last_stage[WRITE_STAGE-1];
      end
    end
  end

  always @(posedge gated_clk) begin
    write_address_register <= write_address;
  end

  assign bank_write_enable  = write_enable_register;
  assign bank_write_address = write_address_register;

  // decoded words, the first step of a window in bit 0
  reg  [31-OUTER_STEPS:0] partial_word;
  wire [31:0]             word = {partial_word, decision};
  wire                    word_done = backward_stage[WRITE_STAGE] && last_stage[WRITE_STAGE] && last_pass_held;
  wire                    word_last = final_stage[WRITE_STAGE];

  always @(posedge gated_clk) begin
    if (backward_stage[WRITE_STAGE]) begin
      partial_word <= word[31-OUTER_STEPS:0];
    end
  end

  // decoded stream
  // dec_ready drives only the valid and accepted flags, so a word is offered at most every other cycle
  reg        dec_valid_register;
  reg        dec_last_register;
  reg [31:0] dec_data_register;
  reg        pending_valid;
  reg        pending_last;
  reg [31:0] pending_data;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_valid_register <= 1'b0;
      dec_last_register  <= 1'b0;
      dec_data_register  <= 32'd0;
      accepted           <= 1'b0;
      pending_valid      <= 1'b0;
    end else begin
      dec_valid_register <= dec_valid_register ? !dec_ready : (pending_valid | word_done);
      accepted           <= dec_valid_register & dec_ready;
      pending_valid      <= word_done ? (dec_valid_register | pending_valid) : (pending_valid & dec_valid_register);
      if (!dec_valid_register && (pending_valid || word_done)) begin
        dec_last_register <= pending_valid ? pending_last : word_last;
        dec_data_register <= pending_valid ? pending_data : word;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (word_done && (dec_valid_register || pending_valid)) begin
      pending_data <= word;
      pending_last <= word_last;
    end
  end

  assign dec_data  = dec_data_register;
  assign dec_valid = dec_valid_register;
  assign dec_last  = dec_last_register;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      words_outstanding <= 2'd0;
    end else if (outer_start) begin
      words_outstanding <= 2'd0;
    end else begin
      words_outstanding <= words_outstanding + (issue && word_begin) - accepted;
    end
  end

  // phase end
  reg  outer_done_register;
  wire finish = active && !running && !pipeline_busy && (words_outstanding == 2'd0) && !outer_start;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (outer_start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // the done pulse ends after the unit clock has stopped
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outer_done_register <= 1'b0;
    end else begin
      outer_done_register <= finish;
    end
  end

  assign outer_done = outer_done_register;

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(outer_start && active)) else $error("outer_start while the outer phase runs");
      assert (!(word_done && dec_valid_register && pending_valid)) else $error("decoded word overflow");
    end
  end

endmodule
