// Kept register for the reserved adjustment spacing field
(* keep_hierarchy *)
module spacing_register (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [1:0] data_in,
  output logic [1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out <= 2'b00;
    end else if (load) begin
      data_out <= data_in;
    end
  end

endmodule
