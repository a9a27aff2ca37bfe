// Receiving end of a four-phase request and acknowledge crossing.
module ilp_ring_receive (
  input  logic clk,
  input  logic rst,
  input  logic req,      // from the other clock domain
  output logic ack,
  output logic capture   // take the held data in this cycle
);

  logic req_sync;
  logic armed;           // request seen low since reset

  ilp_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // A request that is already high when reset ends may be stale, with its data no
  // longer held. It is acknowledged without a capture, and only a rise seen after a
  // low is taken.
  assign capture = req_sync & !ack & armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end
    else begin
      ack <= req_sync;
      armed <= armed | !req_sync;
    end
  end

endmodule
