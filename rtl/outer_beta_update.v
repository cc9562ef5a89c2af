module outer_beta_update #(
  parameter OUTER_STEPS = 2
) (
  input  [43:0] beta,
  input  [(OUTER_STEPS == 2 ? 120 : 19)-1:0] branch,
  output [43:0] beta_previous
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
      for (p = 0; p < 4; p = p + 1) begin : g_state
        wire [7:0] branch_value [0:3];
        for (t = 0; t < 4; t = t + 1) begin : g_branch
          localparam integer ENTRY = pair_entry(p, t);
          if (ENTRY == 0) begin : g_zero
            assign branch_value[t] = 8'd0;
          end else begin : g_entry
            assign branch_value[t] = branch[8*ENTRY-1:8*ENTRY-8];
          end
        end
        outer_acs u_acs (
          .metric_0 (beta[10:0]),
          .metric_1 (beta[21:11]),
          .metric_2 (beta[32:22]),
          .metric_3 (beta[43:33]),
          .branch_0 (branch_value[0]),
          .branch_1 (branch_value[1]),
          .branch_2 (branch_value[2]),
          .branch_3 (branch_value[3]),
          .maximum  (beta_previous[11*p+10:11*p])
        );
      end
    end else begin : g_radix2
      wire [10:0] metric [0:3];
      assign metric[0] = 11'd0;
      assign metric[1] = {{5{branch[11]}}, branch[11:6]};
      assign metric[2] = {{5{branch[5]}}, branch[5:0]};
      assign metric[3] = {{4{branch[18]}}, branch[18:12]};
      for (p = 0; p < 4; p = p + 1) begin : g_state
        wire [10:0] candidate [0:1];
        for (t = 0; t < 2; t = t + 1) begin : g_candidate
          localparam integer NEXT = 2 * t + p / 2;
          assign candidate[t] = beta[11*NEXT+10:11*NEXT] + metric[code_word(p, t)];
        end
        assign beta_previous[11*p+10:11*p] = metric_max(candidate[0], candidate[1]);
      end
    end
  endgenerate

endmodule
