// ===========================================================================
// kgmp_handshake_far.sv : far end of a register request handshake
// ===========================================================================

module kgmp_handshake_far (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic hold,
  input  logic finish,
  output logic arrive,
  output logic ack
);

  // -------------------------------------------------------------------------
  // Request synchronizer
  // -------------------------------------------------------------------------

  // Left without reset so that it shows the true request level as soon as
  // this end leaves reset. A reset synchronizer output of 0 here would look
  // like a request that had gone low, and a stale request would be served.
  logic req_sync;

  kgmp_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // -------------------------------------------------------------------------
  // Four-phase state
  // -------------------------------------------------------------------------

  // A request is taken only after its line has been seen low since reset or
  // since the last acknowledge, so an aborted request is never served late.
  logic armed;
  logic busy;

  assign arrive = armed & req_sync & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy  <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
        ack   <= 1'b0;
      end

      if (arrive) begin
        armed <= 1'b0;
        busy  <= 1'b1;
      end

      if (busy && finish) begin
        busy <= 1'b0;
        ack  <= 1'b1;
      end
    end
  end

endmodule
