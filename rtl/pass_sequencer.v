module pass_sequencer (
  input         clk,
  input         reset_n,
  input         scan_en,
  input  [2:0]  passes_minus_one,
  input         frame_ready,
  output        frame_take,
  output        frame_release,
  output        seed_start,
  input         table_done,
  output        forward_start,
  input         forward_done,
  output        backward_start,
  input         backward_done,
  output        first_pass,
  output        last_pass,
  output        outer_start,
  input         outer_done,
  output        outer_owner,
  output [15:0] frame_count,
  output        busy
);

  localparam IDLE     = 3'd0;
  localparam SEED     = 3'd1;
  localparam FORWARD  = 3'd2;
  localparam BACKWARD = 3'd3;
  localparam OUTER    = 3'd4;

  reg [2:0]  state;
  reg [2:0]  pass_index;
  reg [2:0]  pass_limit;
  reg        take_pulse;
  reg        release_pulse;
  reg        seed_pulse;
  reg        forward_pulse;
  reg        backward_pulse;
  reg        outer_pulse;
  reg        first_pass_level;
  reg        last_pass_level;
  reg        outer_running;
  reg        outer_finished;
  reg        table_finished;
  reg [15:0] frame_counter;

  // unit clock gate
  wire gated_clk;
  wire unit_active;

  assign unit_active = (state != IDLE) | frame_ready | release_pulse;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // a pass ends when the outer phase has retired and the next table is written
  wire outer_complete;
  wire table_complete;
  wire pass_complete;

  assign outer_complete = outer_finished | outer_done;
  assign table_complete = table_finished | table_done;
  assign pass_complete  = (state == OUTER) & outer_complete & table_complete;

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      state            <= IDLE;
      pass_index       <= 3'd0;
      pass_limit       <= 3'd0;
      take_pulse       <= 1'b0;
      release_pulse    <= 1'b0;
      seed_pulse       <= 1'b0;
      forward_pulse    <= 1'b0;
      backward_pulse   <= 1'b0;
      outer_pulse      <= 1'b0;
      first_pass_level <= 1'b0;
      last_pass_level  <= 1'b0;
      outer_running    <= 1'b0;
      outer_finished   <= 1'b0;
      table_finished   <= 1'b0;
      frame_counter    <= 16'd0;
    end else begin
      take_pulse     <= 1'b0;
      release_pulse  <= 1'b0;
      seed_pulse     <= 1'b0;
      forward_pulse  <= 1'b0;
      backward_pulse <= 1'b0;
      outer_pulse    <= 1'b0;

      case (state)
        IDLE: begin
          if (frame_ready) begin
            state            <= SEED;
            take_pulse       <= 1'b1;
            seed_pulse       <= 1'b1;
            pass_index       <= 3'd0;
            pass_limit       <= passes_minus_one;
            first_pass_level <= 1'b1;
            last_pass_level  <= (passes_minus_one == 3'd0);
          end
        end

        SEED: begin
          if (table_done) begin
            state         <= FORWARD;
            forward_pulse <= 1'b1;
          end
        end

        FORWARD: begin
          if (forward_done) begin
            state          <= BACKWARD;
            backward_pulse <= 1'b1;
          end
        end

        BACKWARD: begin
          if (backward_done) begin
            state          <= OUTER;
            outer_pulse    <= 1'b1;
            outer_running  <= 1'b1;
            outer_finished <= 1'b0;
            table_finished <= 1'b0;
          end
        end

        OUTER: begin
          if (outer_done) begin
            outer_running  <= 1'b0;
            outer_finished <= 1'b1;
          end
          if (table_done) begin
            table_finished <= 1'b1;
          end
          if (pass_complete & last_pass_level) begin
            state            <= IDLE;
            release_pulse    <= 1'b1;
            frame_counter    <= frame_counter + 16'd1;
            first_pass_level <= 1'b0;
            last_pass_level  <= 1'b0;
          end else if (pass_complete) begin
            state            <= FORWARD;
            forward_pulse    <= 1'b1;
            pass_index       <= pass_index + 3'd1;
            first_pass_level <= 1'b0;
            last_pass_level  <= (pass_index + 3'd1 == pass_limit);
          end
        end

        default: ;
      endcase
    end
  end

  assign frame_take     = take_pulse;
  assign frame_release  = release_pulse;
  assign seed_start     = seed_pulse;
  assign forward_start  = forward_pulse;
  assign backward_start = backward_pulse;
  assign outer_start    = outer_pulse;
  assign first_pass     = first_pass_level;
  assign last_pass      = last_pass_level;
  assign outer_owner    = outer_running;
  assign frame_count    = frame_counter;
  assign busy           = (state != IDLE);

  // phase overlap checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!forward_start || !outer_owner && !backward_start && !outer_start)
        else $error("pass_sequencer: forward_start while another phase runs");
      assert (!backward_start || !outer_owner && !forward_start && !outer_start)
        else $error("pass_sequencer: backward_start while another phase runs");
      assert (!outer_start || state == OUTER && !forward_start && !backward_start)
        else $error("pass_sequencer: outer_start while another phase runs");
      assert (!forward_done || state == FORWARD && !forward_start)
        else $error("pass_sequencer: forward_done outside the forward phase");
      assert (!backward_done || state == BACKWARD && !backward_start)
        else $error("pass_sequencer: backward_done outside the backward phase");
      assert (!outer_done || outer_owner)
        else $error("pass_sequencer: outer_done outside the outer phase");
      assert (!table_done || state == SEED || state == OUTER && !table_finished)
        else $error("pass_sequencer: table_done outside a table build");
    end
  end

endmodule
