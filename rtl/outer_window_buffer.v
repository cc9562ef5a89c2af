module outer_window_buffer #(
  parameter WIDTH           = 24,
  parameter DEPTH           = 16,
  parameter REGISTERED_EXIT = 0
) (
  input              clk,
  input              scan_en,
  input              shift,
  input              direction,
  input              window_last,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  // the shift direction alternates every window, so each window leaves in the reverse of its arrival order
  wire             buffer_clk;
  reg  [WIDTH-1:0] entry [0:DEPTH-1];
  integer          j;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (direction) begin
      for (j = 0; j < DEPTH - 1; j = j + 1) begin
        entry[j] <= entry[j+1];
      end
      entry[DEPTH-1] <= data_in;
    end else begin
      for (j = 1; j < DEPTH; j = j + 1) begin
        entry[j] <= entry[j-1];
      end
      entry[0] <= data_in;
    end
  end

  generate
    if (REGISTERED_EXIT) begin : g_registered
      reg [WIDTH-1:0] exit_entry;

      // the next window leaves first with the entry that the last shift of this one writes
      always @(posedge buffer_clk) begin
        if (window_last) begin
          exit_entry <= data_in;
        end else if (direction) begin
          exit_entry <= entry[1];
        end else begin
          exit_entry <= entry[DEPTH-2];
        end
      end

      assign data_out = exit_entry;
    end else begin : g_direct
      assign data_out = direction ? entry[0] : entry[DEPTH-1];
    end
  endgenerate

endmodule
