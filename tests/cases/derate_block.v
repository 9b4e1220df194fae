// A small registered block for the derated timing model check: a clock
// through two buffers, an input into a flop through two buffers, an input
// into a flop through a gate, and an output from a flop through a buffer
module derate_block (input clk, input a, input b, output y);
  wire clk0, clk1, a0, a1, q1, n1, q2;
  BUFx4_ASAP7_75t_R cb0 (.A(clk), .Y(clk0));
  BUFx4_ASAP7_75t_R cb1 (.A(clk0), .Y(clk1));
  BUFx2_ASAP7_75t_R ib0 (.A(a), .Y(a0));
  BUFx2_ASAP7_75t_R ib1 (.A(a0), .Y(a1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk1), .D(a1), .QN(q1));
  AND2x2_ASAP7_75t_R g1 (.A(q1), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk1), .D(n1), .QN(q2));
  BUFx2_ASAP7_75t_R ob (.A(q2), .Y(y));
endmodule
