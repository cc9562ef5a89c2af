module apb_registers (
  input         core_clk,
  input         core_reset_n,
  input         core_rst_n,
  input         apb_clk,
  input         apb_reset_n,
  input         scan_en,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output [2:0]  passes_minus_one,
  output [15:0] start_signal,
  output [15:0] start_dark,
  output [15:0] min_signal,
  input  [15:0] estimate_signal,
  input  [15:0] estimate_dark,
  input  [9:0]  estimate_offset,
  input  [9:0]  correction,
  input  [15:0] drop_count,
  input  [15:0] frame_count,
  input         busy
);

  localparam IDENTIFIER = 32'h5050_4D31;

  localparam WORD_ID           = 4'd0;
  localparam WORD_CONTROL      = 4'd1;
  localparam WORD_STATUS       = 4'd2;
  localparam WORD_DROP_COUNT   = 4'd3;
  localparam WORD_FRAME_COUNT  = 4'd4;
  localparam WORD_START_SIGNAL = 4'd5;
  localparam WORD_START_DARK   = 4'd6;
  localparam WORD_MIN_SIGNAL   = 4'd7;
  localparam WORD_SIGNAL_EST   = 4'd8;
  localparam WORD_DARK_EST     = 4'd9;
  localparam WORD_OFFSET       = 4'd10;

  reg        request;
  reg        ready;
  reg        slave_error;
  reg [1:0]  settle_count;
  reg [25:0] read_data;
  reg        read_identifier;
  reg [3:0]  hold_word;
  reg        hold_write;
  reg [15:0] hold_data;

  reg        acknowledge;
  reg [25:0] core_read_data;
  reg        core_read_identifier;
  reg [2:0]  passes_register;
  reg [15:0] start_signal_register;
  reg [15:0] start_dark_register;
  reg [15:0] min_signal_register;

  // core-in-reset flag, cleared straight from the core reset pin
  reg core_running;

  always @(posedge apb_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  wire core_available;

  synchronizer u_core_running_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .data_in  (core_running),
    .data_out (core_available)
  );

  // handshake synchronizers
  wire acknowledge_apb;
  wire request_core;

  synchronizer u_acknowledge_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_apb)
  );

  synchronizer u_request_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_core)
  );

  // apb side clock gate
  wire apb_gated_clk;
  wire settled;
  wire apb_active;

  assign settled    = (settle_count == 2'd3);
  assign apb_active = apb_psel | request | ready | ~settled;

  clock_gate u_apb_clock_gate (
    .clk         (apb_clk),
    .enable      (apb_active),
    .test_enable (scan_en),
    .gated_clk   (apb_gated_clk)
  );

  // access decode
  wire       mapped;
  wire       writable;
  wire       refused;
  wire       accept;
  wire       issue;
  wire       cancel;
  wire       complete;

  assign mapped   = (apb_paddr[1:0] == 2'd0) & (apb_paddr[11:2] <= {6'd0, WORD_OFFSET});
  assign writable = (apb_paddr[5:2] == WORD_CONTROL)
                  | (apb_paddr[5:2] == WORD_START_SIGNAL)
                  | (apb_paddr[5:2] == WORD_START_DARK)
                  | (apb_paddr[5:2] == WORD_MIN_SIGNAL);
  assign refused  = ~mapped | apb_pwrite & ~writable | ~core_available;

  // decisions wait until the synchronizers show the core side after an apb reset
  assign accept   = apb_psel & ~request & ~ready & settled;
  assign issue    = accept & ~refused & ~acknowledge_apb;
  assign cancel   = request & ~core_available;
  assign complete = request & core_available & acknowledge_apb;

  always @(posedge apb_gated_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      request      <= 1'b0;
      ready        <= 1'b0;
      slave_error  <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      ready       <= accept & refused | cancel | complete;
      slave_error <= accept & refused | cancel;
      if (issue) begin
        request <= 1'b1;
      end else if (cancel | complete) begin
        request <= 1'b0;
      end
    end
  end

  // holding registers, never reset so that a reset cannot change what the other side samples
  always @(posedge apb_gated_clk) begin
    if (issue) begin
      hold_word  <= apb_paddr[5:2];
      hold_write <= apb_pwrite;
      hold_data  <= apb_pwdata[15:0];
    end
    read_data       <= (complete & ~hold_write) ? core_read_data : 26'd0;
    read_identifier <= complete & ~hold_write & core_read_identifier;
  end

  // only the ID has bits above 25, and those are 6'b010100
  assign apb_prdata  = {1'b0, read_identifier, 1'b0, read_identifier, 2'b00, read_data};
  assign apb_pready  = ready;
  assign apb_pslverr = slave_error;

  // core side clock gate
  wire core_gated_clk;
  wire core_active;
  wire core_access;

  assign core_active = request_core | acknowledge;
  assign core_access = request_core & ~acknowledge;

  clock_gate u_core_clock_gate (
    .clk         (core_clk),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  // configuration registers
  always @(posedge core_gated_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge           <= 1'b0;
      passes_register       <= 3'd7;
      start_signal_register <= 16'h1000;
      start_dark_register   <= 16'h019a;
      min_signal_register   <= 16'h0200;
    end else begin
      acknowledge <= request_core;
      if (core_access & hold_write) begin
        case (hold_word)
          WORD_CONTROL:      passes_register       <= hold_data[2:0];
          WORD_START_SIGNAL: start_signal_register <= hold_data;
          WORD_START_DARK:   start_dark_register   <= hold_data;
          WORD_MIN_SIGNAL:   min_signal_register   <= hold_data;
          default: ;
        endcase
      end
    end
  end

  // read data, held until the next request
  always @(posedge core_gated_clk) begin
    if (core_access) begin
      core_read_identifier <= (hold_word == WORD_ID);
      case (hold_word)
        WORD_ID:           core_read_data <= IDENTIFIER[25:0];
        WORD_CONTROL:      core_read_data <= {23'd0, passes_register};
        WORD_STATUS:       core_read_data <= {25'd0, busy};
        WORD_DROP_COUNT:   core_read_data <= {10'd0, drop_count};
        WORD_FRAME_COUNT:  core_read_data <= {10'd0, frame_count};
        WORD_START_SIGNAL: core_read_data <= {10'd0, start_signal_register};
        WORD_START_DARK:   core_read_data <= {10'd0, start_dark_register};
        WORD_MIN_SIGNAL:   core_read_data <= {10'd0, min_signal_register};
        WORD_SIGNAL_EST:   core_read_data <= {10'd0, estimate_signal};
        WORD_DARK_EST:     core_read_data <= {10'd0, estimate_dark};
        default:           core_read_data <= {correction, 6'd0, estimate_offset};
      endcase
    end
  end

  assign passes_minus_one = passes_register;
  assign start_signal     = start_signal_register;
  assign start_dark       = start_dark_register;
  assign min_signal       = min_signal_register;

  // handshake checks
  always @(posedge apb_clk) begin
    if (apb_reset_n) begin
      assert (!(issue && request))
        else $error("apb_registers: new request while one is pending");
      assert (!ready || apb_psel && apb_penable)
        else $error("apb_registers: apb_pready outside an access phase");
    end
  end

endmodule
