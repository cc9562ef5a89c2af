module outer_alpha_update #(
  parameter OUTER_STEPS = 2
) (
  input  [43:0] alpha,
  input  [(OUTER_STEPS == 2 ? 120 : 19)-1:0] branch,
  output [43:0] alpha_next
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

  // code word index 2*c0 + c1 of the branch from state s with input u
  function integer code_word;
    input integer s;
    input integer u;
    begin
      code_word = 2 * (u ^ (s % 2)) + (u ^ (s / 2) ^ (s % 2));
    end
  endfunction

  function integer pair_entry;
    input integer p;
    input integer t;
    begin
      pair_entry = 4 * code_word(p, t % 2) + code_word(2 * (t % 2) + p / 2, t / 2);
    end
  endfunction

  genvar p;
  genvar t;
  generate
    if (OUTER_STEPS == 2) begin : g_radix4
      for (t = 0; t < 4; t = t + 1) begin : g_state
        wire [7:0] branch_value [0:3];
        for (p = 0; p < 4; p = p + 1) begin : g_branch
          localparam integer ENTRY = pair_entry(p, t);
          if (ENTRY == 0) begin : g_zero
            assign branch_value[p] = 8'd0;
          end else begin : g_entry
            assign branch_value[p] = branch[8*ENTRY-1:8*ENTRY-8];
          end
        end
        outer_acs u_acs (
          .metric_0 (alpha[10:0]),
          .metric_1 (alpha[21:11]),
          .metric_2 (alpha[32:22]),
          .metric_3 (alpha[43:33]),
          .branch_0 (branch_value[0]),
          .branch_1 (branch_value[1]),
          .branch_2 (branch_value[2]),
          .branch_3 (branch_value[3]),
          .maximum  (alpha_next[11*t+10:11*t])
        );
      end
    end else begin : g_radix2
      wire [10:0] metric [0:3];
      assign metric[0] = 11'd0;
      assign metric[1] = {{5{branch[11]}}, branch[11:6]};
      assign metric[2] = {{5{branch[5]}}, branch[5:0]};
      assign metric[3] = {{4{branch[18]}}, branch[18:12]};
      for (t = 0; t < 4; t = t + 1) begin : g_state
        wire [10:0] candidate [0:1];
        for (p = 0; p < 2; p = p + 1) begin : g_candidate
          localparam integer STATE = 2 * (t % 2) + p;
          assign candidate[p] = alpha[11*STATE+10:11*STATE] + metric[code_word(STATE, t / 2)];
        end
        assign alpha_next[11*t+10:11*t] = metric_max(candidate[0], candidate[1]);
      end
    end
  endgenerate

endmodule
