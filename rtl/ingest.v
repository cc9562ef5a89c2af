module ingest (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         tt_valid,
  input         tt_frame_start,
  input  [63:0] tt_counts,
  output [15:0] tt_correction,
  output        tt_correction_valid,
  input         correction_update,
  input  [9:0]  correction_value,
  output        frame_ready,
  output [9:0]  frame_correction,
  input         frame_take,
  input         frame_release,
  input         inner_count_read_enable,
  input  [8:0]  inner_count_read_address,
  input         estimator_count_read_enable,
  input  [8:0]  estimator_count_read_address,
  output [63:0] count_read_data,
  output [15:0] drop_count
);

  localparam FREE     = 2'd0;
  localparam FILLING  = 2'd1;
  localparam FULL     = 2'd2;
  localparam DECODING = 2'd3;

  // time-tagger port registers
  reg        port_valid;
  reg        port_frame_start;
  reg [63:0] port_counts;
  reg [9:0]  sent_correction;
  reg        sent_valid;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid       <= 1'b0;
      port_frame_start <= 1'b0;
    end else begin
      port_valid       <= tt_valid;
      port_frame_start <= tt_frame_start;
    end
  end

  always @(posedge clk) begin
    port_counts <= tt_counts;
  end

  // frame assembly state
  reg        filling;
  reg        fill_index;
  reg [8:0]  fill_address;
  reg [1:0]  buffer_state0;
  reg [1:0]  buffer_state1;
  reg        first_full;
  reg [9:0]  buffer_correction0;
  reg [9:0]  buffer_correction1;
  reg [15:0] drop_counter;
  reg        write_buffer0;
  reg        write_buffer1;
  reg [8:0]  write_address;
  reg [63:0] write_data;

  // correction state
  reg        update_staged;
  reg [9:0]  update_value_staged;
  reg        correction_pending;
  reg [9:0]  pending_value;
  reg        start_seen;

  // unit clock gate
  wire gated_clk;
  wire unit_active;

  assign unit_active = port_valid
                     | write_buffer0
                     | write_buffer1
                     | start_seen
                     | correction_update
                     | update_staged
                     | frame_take
                     | frame_release;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // frame events
  wire frame_start_event;
  wire symbol_event;
  wire free0;
  wire free1;
  wire full0;
  wire full1;
  wire start0;
  wire start1;
  wire frame_dropped;
  wire last_symbol;
  wire complete0;
  wire complete1;
  wire ready_index;
  wire take0;
  wire take1;
  wire release0;
  wire release1;

  assign frame_start_event = port_valid & port_frame_start;
  assign symbol_event      = port_valid & ~port_frame_start & filling;

  assign free0 = (buffer_state0 == FREE);
  assign free1 = (buffer_state1 == FREE);
  assign full0 = (buffer_state0 == FULL);
  assign full1 = (buffer_state1 == FULL);

  // a frame start restarts the filling buffer, else takes a free one, buffer 0 first
  assign start0 = frame_start_event & (filling ? ~fill_index : free0);
  assign start1 = frame_start_event & (filling ? fill_index : ~free0 & free1);

  assign frame_dropped = frame_start_event & (filling | ~free0 & ~free1);

  assign last_symbol = symbol_event & (fill_address == 9'd511);
  assign complete0   = last_symbol & ~fill_index;
  assign complete1   = last_symbol & fill_index;

  // with both buffers full the older one waits first
  assign ready_index = (full0 & full1) ? first_full : full1;

  assign take0    = frame_take & ~ready_index;
  assign take1    = frame_take & ready_index;
  assign release0 = frame_release & (buffer_state0 == DECODING);
  assign release1 = frame_release & (buffer_state1 == DECODING);

  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      filling       <= 1'b0;
      fill_index    <= 1'b0;
      fill_address  <= 9'd0;
      buffer_state0 <= FREE;
      buffer_state1 <= FREE;
      first_full    <= 1'b0;
      drop_counter  <= 16'd0;
      write_buffer0 <= 1'b0;
      write_buffer1 <= 1'b0;
    end else begin
      write_buffer0 <= start0 | symbol_event & ~fill_index;
      write_buffer1 <= start1 | symbol_event & fill_index;

      if (start0 | start1) begin
        filling      <= 1'b1;
        fill_index   <= start1;
        fill_address <= 9'd1;
      end else if (symbol_event) begin
        filling      <= ~last_symbol;
        fill_address <= fill_address + 9'd1;
      end

      if (frame_dropped & (drop_counter != 16'hffff)) begin
        drop_counter <= drop_counter + 16'd1;
      end

      if (start0) begin
        buffer_state0 <= FILLING;
      end else if (complete0) begin
        buffer_state0 <= FULL;
      end else if (take0) begin
        buffer_state0 <= DECODING;
      end else if (release0) begin
        buffer_state0 <= FREE;
      end

      if (start1) begin
        buffer_state1 <= FILLING;
      end else if (complete1) begin
        buffer_state1 <= FULL;
      end else if (take1) begin
        buffer_state1 <= DECODING;
      end else if (release1) begin
        buffer_state1 <= FREE;
      end

      if (complete0 & ~full1) begin
        first_full <= 1'b0;
      end else if (complete1 & ~full0) begin
        first_full <= 1'b1;
      end
    end
  end

  // correction in force while each buffer fills
  always @(posedge gated_clk) begin
    if (start0) begin
      buffer_correction0 <= sent_correction;
    end
    if (start1) begin
      buffer_correction1 <= sent_correction;
    end
  end

  // count write pipeline
  always @(posedge gated_clk) begin
    write_address <= frame_start_event ? 9'd0 : fill_address;
    write_data    <= port_counts;
  end

  assign frame_ready      = full0 | full1;
  assign frame_correction = ready_index ? buffer_correction1 : buffer_correction0;
  assign drop_count       = drop_counter;

  // count buffers
  wire        read_enable;
  wire [8:0]  read_address;
  wire        decoding0;
  wire        decoding1;
  wire        enable0;
  wire        enable1;
  wire [8:0]  address0;
  wire [8:0]  address1;
  wire [63:0] read_data0;
  wire [63:0] read_data1;

  assign read_enable  = inner_count_read_enable | estimator_count_read_enable;
  assign read_address = inner_count_read_enable ? inner_count_read_address : estimator_count_read_address;

  assign decoding0 = (buffer_state0 == DECODING);
  assign decoding1 = (buffer_state1 == DECODING);

  assign enable0  = write_buffer0 | read_enable & decoding0;
  assign enable1  = write_buffer1 | read_enable & decoding1;
  assign address0 = write_buffer0 ? write_address : read_address;
  assign address1 = write_buffer1 ? write_address : read_address;

  sram_1p_512x64 u_count0 (
    .clk          (clk),
    .enable       (enable0),
    .write_enable (write_buffer0),
    .address      (address0),
    .write_data   (write_data),
    .read_data    (read_data0)
  );

  sram_1p_512x64 u_count1 (
    .clk          (clk),
    .enable       (enable1),
    .write_enable (write_buffer1),
    .address      (address1),
    .write_data   (write_data),
    .read_data    (read_data1)
  );

  assign count_read_data = decoding1 ? read_data1 : read_data0;

  // correction pipeline from the estimator
  always @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      update_staged      <= 1'b0;
      correction_pending <= 1'b0;
      start_seen         <= 1'b0;
    end else begin
      update_staged <= correction_update;
      start_seen    <= frame_start_event;
      if (update_staged) begin
        correction_pending <= 1'b1;
      end else if (start_seen) begin
        correction_pending <= 1'b0;
      end
    end
  end

  always @(posedge gated_clk) begin
    update_value_staged <= correction_value;
    if (update_staged) begin
      pending_value <= update_value_staged;
    end
  end

  // correction port registers
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sent_valid      <= 1'b0;
      sent_correction <= 10'd0;
    end else begin
      sent_valid <= start_seen & correction_pending;
      if (start_seen & correction_pending) begin
        sent_correction <= pending_value;
      end
    end
  end

  assign tt_correction       = {6'd0, sent_correction};
  assign tt_correction_valid = sent_valid;

  // phase and hand-over checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(inner_count_read_enable && estimator_count_read_enable))
        else $error("ingest: inner and estimator count reads in one cycle");
      assert (!read_enable || decoding0 || decoding1)
        else $error("ingest: count read without a decoding buffer");
      assert (!frame_take || frame_ready)
        else $error("ingest: frame_take without a waiting buffer");
      assert (!frame_release || decoding0 || decoding1)
        else $error("ingest: frame_release without a decoding buffer");
    end
  end

endmodule
