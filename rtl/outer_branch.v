module outer_branch #(
  parameter OUTER_STEPS = 2
) (
  input  [12*OUTER_STEPS-1:0] message,
  output [(OUTER_STEPS == 2 ? 120 : 19)-1:0] branch
);

  generate
    if (OUTER_STEPS == 2) begin : g_pair
      wire [7:0] first_metric  [0:3];
      wire [7:0] second_metric [0:3];

      // code word index 2*c0 + c1
      assign first_metric[0]  = 8'd0;
      assign first_metric[1]  = {{2{message[11]}}, message[11:6]};
      assign first_metric[2]  = {{2{message[5]}}, message[5:0]};
      assign first_metric[3]  = {{2{message[11]}}, message[11:6]} + {{2{message[5]}}, message[5:0]};
      assign second_metric[0] = 8'd0;
      assign second_metric[1] = {{2{message[23]}}, message[23:18]};
      assign second_metric[2] = {{2{message[17]}}, message[17:12]};
      assign second_metric[3] = {{2{message[23]}}, message[23:18]} + {{2{message[17]}}, message[17:12]};

      // entry 4*a + b for the code words a and b of the two steps; entry 0 is zero
      genvar e;
      for (e = 1; e < 16; e = e + 1) begin : g_entry
        assign branch[8*e-1:8*e-8] = first_metric[e / 4] + second_metric[e % 4];
      end
    end else begin : g_single
      assign branch = {{message[11], message[11:6]} + {message[5], message[5:0]}, message};
    end
  endgenerate

endmodule
