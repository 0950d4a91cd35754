// ===========================================================================
// kgmp_reset_sync.sv : reset synchronizer with scan bypass
// ===========================================================================

module kgmp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In the scan modes the port drives the reset directly, so that the
  // tester controls it and these two flops stay out of the chains.
  assign rst_n_sync = scan_mode ? rst_n_async : held;

endmodule
