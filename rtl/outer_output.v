module outer_output (
  input             clk,
  input      [43:0] alpha,
  input      [43:0] beta,
  input      [18:0] branch,
  output reg        decision,
  output reg [11:0] extrinsic
);

  function [10:0] metric_max;
    input [10:0] a;
    input [10:0] b;
    reg   [10:0] difference;
    begin
      difference = a - b;
      metric_max = difference[10] ? b : a;
    end
  endfunction

  function [5:0] scaled_message;
    input [10:0] larger;
    input [10:0] smaller;
    input [5:0]  apriori;
    reg   [10:0] metric_difference;
    reg   [12:0] difference;
    reg   [14:0] triple;
    reg   [12:0] scaled;
    begin
      metric_difference = larger - smaller;
      difference        = {{2{metric_difference[10]}}, metric_difference} - {{7{apriori[5]}}, apriori};
      triple            = {{2{difference[12]}}, difference} + {difference[12], difference, 1'b0};
      scaled            = triple[14:2];
      if (!scaled[12] && scaled[11:0] > 12'd31) begin
        scaled_message = 6'd31;
      end else if (scaled[12] && scaled[11:0] < 12'hfe1) begin
        scaled_message = 6'h21;
      end else begin
        scaled_message = scaled[5:0];
      end
    end
  endfunction

  // branch metrics by code word 2*c0 + c1
  wire [10:0] branch_metric [0:3];
  wire [10:0] metric [0:7];

  assign branch_metric[0] = 11'd0;
  assign branch_metric[1] = {{5{branch[11]}}, branch[11:6]};
  assign branch_metric[2] = {{5{branch[5]}}, branch[5:0]};
  assign branch_metric[3] = {{4{branch[18]}}, branch[18:12]};

  // path metrics, index 2*s + u
  assign metric[0] = alpha[10:0] + (beta[10:0] + branch_metric[0]);
  assign metric[1] = alpha[10:0] + (beta[32:22] + branch_metric[3]);
  assign metric[2] = alpha[21:11] + (beta[10:0] + branch_metric[3]);
  assign metric[3] = alpha[21:11] + (beta[32:22] + branch_metric[0]);
  assign metric[4] = alpha[32:22] + (beta[21:11] + branch_metric[1]);
  assign metric[5] = alpha[32:22] + (beta[43:33] + branch_metric[2]);
  assign metric[6] = alpha[43:33] + (beta[21:11] + branch_metric[2]);
  assign metric[7] = alpha[43:33] + (beta[43:33] + branch_metric[1]);

  // pair maxima, each shared by two of the six groups below
  reg [10:0] pair [0:7];
  reg [11:0] message_delayed;

  always @(posedge clk) begin
    pair[0]         <= metric_max(metric[1], metric[3]);
    pair[1]         <= metric_max(metric[5], metric[7]);
    pair[2]         <= metric_max(metric[0], metric[2]);
    pair[3]         <= metric_max(metric[4], metric[6]);
    pair[4]         <= metric_max(metric[1], metric[2]);
    pair[5]         <= metric_max(metric[5], metric[6]);
    pair[6]         <= metric_max(metric[0], metric[3]);
    pair[7]         <= metric_max(metric[4], metric[7]);
    message_delayed <= branch[11:0];
  end

  // maxima by input and by coded bit
  reg [10:0] input_one;
  reg [10:0] input_zero;
  reg [10:0] first_one;
  reg [10:0] first_zero;
  reg [10:0] second_one;
  reg [10:0] second_zero;
  reg [11:0] apriori;

  always @(posedge clk) begin
    input_one   <= metric_max(pair[0], pair[1]);
    input_zero  <= metric_max(pair[2], pair[3]);
    first_one   <= metric_max(pair[4], pair[5]);
    first_zero  <= metric_max(pair[6], pair[7]);
    second_one  <= metric_max(pair[4], pair[7]);
    second_zero <= metric_max(pair[6], pair[5]);
    apriori     <= message_delayed;
  end

  // decision and scaled extrinsic messages
  wire [10:0] input_difference = input_one - input_zero;

  always @(posedge clk) begin
    decision         <= !input_difference[10] && (input_difference != 11'd0);
    extrinsic[5:0]   <= scaled_message(first_one, first_zero, apriori[5:0]);
    extrinsic[11:6]  <= scaled_message(second_one, second_zero, apriori[11:6]);
  end

endmodule
