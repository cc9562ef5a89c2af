module outer_acs (
  input  [10:0] metric_0,
  input  [10:0] metric_1,
  input  [10:0] metric_2,
  input  [10:0] metric_3,
  input  [7:0]  branch_0,
  input  [7:0]  branch_1,
  input  [7:0]  branch_2,
  input  [7:0]  branch_3,
  output [10:0] maximum
);

  // sums and compares are written out as parallel-prefix carries, so that each stays a short tree
  function [10:0] sum;
    input [10:0] a;
    input [7:0]  b;
    reg   [10:0] addend;
    reg   [10:0] generate_bit;
    reg   [10:0] propagate_bit;
    integer      i;
    integer      distance;
    begin
      addend        = {{3{b[7]}}, b};
      generate_bit  = a & addend;
      propagate_bit = a ^ addend;
      for (distance = 1; distance < 11; distance = distance * 2) begin
        for (i = 10; i >= distance; i = i - 1) begin
          generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-distance]);
          propagate_bit[i] = propagate_bit[i] & propagate_bit[i-distance];
        end
      end
      sum = a ^ addend ^ {generate_bit[9:0], 1'b0};
    end
  endfunction

  // a - b modulo 2048 is not negative
  function above;
    input [10:0] a;
    input [10:0] b;
    reg   [9:0]  generate_bit;
    reg   [9:0]  propagate_bit;
    integer      i;
    integer      distance;
    begin
      generate_bit  = a[9:0] & ~b[9:0];
      propagate_bit = a[9:0] | ~b[9:0];
      generate_bit[0] = propagate_bit[0];
      for (distance = 1; distance < 10; distance = distance * 2) begin
        for (i = 9; i >= distance; i = i - 1) begin
          generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-distance]);
          propagate_bit[i] = propagate_bit[i] & propagate_bit[i-distance];
        end
      end
      above = a[10] ^ b[10] ^ generate_bit[9];
    end
  endfunction

  wire [10:0] candidate_0 = sum(metric_0, branch_0);
  wire [10:0] candidate_1 = sum(metric_1, branch_1);
  wire [10:0] candidate_2 = sum(metric_2, branch_2);
  wire [10:0] candidate_3 = sum(metric_3, branch_3);

  // six parallel comparisons and a one-hot select, ties to the lower index
  wire above_01 = above(candidate_0, candidate_1);
  wire above_02 = above(candidate_0, candidate_2);
  wire above_03 = above(candidate_0, candidate_3);
  wire above_12 = above(candidate_1, candidate_2);
  wire above_13 = above(candidate_1, candidate_3);
  wire above_23 = above(candidate_2, candidate_3);

  wire select_0 = above_01 && above_02 && above_03;
  wire select_1 = !above_01 && above_12 && above_13;
  wire select_2 = !above_02 && !above_12 && above_23;
  wire select_3 = !above_03 && !above_13 && !above_23;

  assign maximum = ({11{select_0}} & candidate_0) | ({11{select_1}} & candidate_1) | ({11{select_2}} & candidate_2) | ({11{select_3}} & candidate_3);

endmodule
