// ODU3 request timing from the line framer to the four partitions
module odu_timing #(
  parameter int PORTS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               line_req,
  input  logic               line_req_sof,
  input  logic [7:0]         line_req_mfas,
  output logic [PORTS-1:0]   odu_req,
  output logic [PORTS-1:0]   odu_sof,
  output logic [8*PORTS-1:0] odu_mfas
);

  // Pin registers and copies, one set per partition, so that each set can
  // stand on its own partition's path from the request pins: one shared set
  // at the east edge drove all four copies, and port 0's took 976 ps over
  // about 600 um in one cycle. Synthesis would merge the equal registers into
  // one set that serves every partition without keep.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic       request;
    logic       request_sof;
    logic [7:0] request_mfas;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        request <= 1'b0;
        request_sof <= 1'b0;
        odu_req[port] <= 1'b0;
        odu_sof[port] <= 1'b0;
      end else begin
        request <= line_req;
        request_sof <= line_req_sof;
        odu_req[port] <= request;
        odu_sof[port] <= request_sof;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      request_mfas <= line_req_mfas;
      odu_mfas[8 * port +: 8] <= request_mfas;
    end
  end

endmodule
