// ===========================================================================
// kgmp_ahb_cli_side.sv : client-domain end of the register block
// ===========================================================================

module kgmp_ahb_cli_side #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ahb_rst_n,

  input  logic                         req,
  input  logic [3:0]                   client,
  output logic                         ack,
  output logic [15:0]                  rdata,

  input  logic [NUM_CLIENTS-1:0][15:0] drop_count
);

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  logic port_rst_n;
  logic arrive;
  logic capture;

  assign port_rst_n = rst_n & ahb_rst_n;

  kgmp_handshake_far u_handshake (
    .clk    (clk),
    .rst_n  (port_rst_n),
    .req    (req),
    .hold   (1'b0),
    .finish (capture),
    .arrive (arrive),
    .ack    (ack)
  );

  // -------------------------------------------------------------------------
  // Counter capture
  // -------------------------------------------------------------------------

  logic [3:0] client_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      client_q <= client;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        if (client_q == 4'(k)) begin
          rdata <= drop_count[k];
        end
      end
    end
  end

endmodule
