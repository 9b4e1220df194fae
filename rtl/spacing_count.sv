// Adjustment spacing count of one channel, held in the spare bits of its state word. The count
// steps through a 4-bit shift sequence that ends in 0 and stays there, which takes fewer cells in
// each lane than a binary count. A load value is the state 3, 5, 7 or 15 steps before the end.
(* keep_hierarchy *)
module spacing_count (
  input  logic [3:0] count,
  input  logic       count_valid,
  input  logic       ndf_pending,
  input  logic       reload,
  input  logic [3:0] load_value,
  output logic       done,
  output logic [3:0] next_count
);

  function automatic logic [3:0] step(input logic [3:0] value);
    return {value[2:0], (value[3] ^ value[2]) & (value[2:0] != 3'd0)};
  endfunction

  assign done = count_valid & (count == 4'd0);

  // A count that a J1 move made invalid starts again like one after an adjustment. When the frame
  // with the move's NDF has already gone out, that frame's step is taken here as well.
  always_comb begin
    if (reload || (!count_valid && ndf_pending)) begin
      next_count = load_value;
    end else if (!count_valid) begin
      next_count = step(load_value);
    end else begin
      next_count = step(count);
    end
  end

endmodule
