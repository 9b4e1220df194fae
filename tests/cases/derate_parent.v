// The block as one instance, timed either as its netlist or as its model
module derate_parent (input clk, input a, input b, output y);
  derate_block u (.clk(clk), .a(a), .b(b), .y(y));
endmodule
