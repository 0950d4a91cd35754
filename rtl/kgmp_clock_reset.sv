// ===========================================================================
// kgmp_clock_reset.sv : test muxes, clock gates and reset synchronizers
// ===========================================================================

module kgmp_clock_reset #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                   clk_core,
  input  logic                   clk_cli,
  input  logic                   hclk,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic                   rst_core_n,
  input  logic                   rst_cli_n,
  input  logic                   rst_ahb_n,
  input  logic                   cli_gate_enable,
  input  logic [NUM_CLIENTS-1:0] client_gate_enable,

  output logic                   core_clk,
  output logic                   cli_clk,
  output logic                   cli_clk_gated,
  output logic                   ahb_clk,
  output logic [NUM_CLIENTS-1:0] client_clk,

  output logic                   core_rst_n,
  output logic                   cli_rst_n,
  output logic                   ahb_rst_n,
  output logic                   core_rst_in_cli_n,
  output logic                   cli_rst_in_core_n,
  output logic                   core_rst_in_ahb_n,
  output logic                   cli_rst_in_ahb_n,
  output logic                   core_rst_seen_cli_n,
  output logic                   cli_rst_seen_core_n,
  output logic                   ahb_rst_seen_core_n,
  output logic                   ahb_rst_seen_cli_n
);

  // -------------------------------------------------------------------------
  // Test clock muxes
  // -------------------------------------------------------------------------

  kgmp_clock_mux u_core_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  kgmp_clock_mux u_cli_mux (
    .clk_func (clk_cli),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (cli_clk)
  );

  kgmp_clock_mux u_ahb_mux (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (ahb_clk)
  );

  // -------------------------------------------------------------------------
  // Own-domain resets
  // -------------------------------------------------------------------------

  kgmp_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  kgmp_reset_sync u_cli_reset (
    .clk         (cli_clk),
    .rst_n_async (rst_cli_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (cli_rst_n)
  );

  kgmp_reset_sync u_ahb_reset (
    .clk         (ahb_clk),
    .rst_n_async (rst_ahb_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ahb_rst_n)
  );

  // -------------------------------------------------------------------------
  // Cross-domain reset views
  // -------------------------------------------------------------------------

  // Reset views. Each asserts with the port and releases on its own clock.
  // They reset whole sides of a crossing (the crossing FIFO's write and read
  // sides, so that both flush together) and reach the slave's bus state
  // machine through one more synchronizer on hclk.

  kgmp_reset_sync u_core_in_cli (
    .clk         (cli_clk),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_in_cli_n)
  );

  kgmp_reset_sync u_cli_in_core (
    .clk         (core_clk),
    .rst_n_async (rst_cli_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (cli_rst_in_core_n)
  );

  kgmp_reset_sync u_core_in_ahb (
    .clk         (ahb_clk),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_in_ahb_n)
  );

  kgmp_reset_sync u_cli_in_ahb (
    .clk         (ahb_clk),
    .rst_n_async (rst_cli_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (cli_rst_in_ahb_n)
  );

  // -------------------------------------------------------------------------
  // Cross-domain decision views
  // -------------------------------------------------------------------------

  // Logic that decides on another domain's reset without being reset by it
  // (credits, keeps and drops on clk_cli; frame roll-back and counts on
  // clk_core; the far ends of the register handshakes) takes that reset
  // through a two-flop synchronizer on its own clock. The view then asserts
  // and releases only at an edge of that clock, so every register that
  // decides on it sees the reset at the same edge. The flops have no reset:
  // they follow the port from the second edge after power-up on.
  logic core_seen_cli;
  logic cli_seen_core;
  logic ahb_seen_core;
  logic ahb_seen_cli;

  kgmp_sync u_core_seen_cli (
    .clk   (cli_clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_seen_cli)
  );

  kgmp_sync u_cli_seen_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_cli_n),
    .q     (cli_seen_core)
  );

  kgmp_sync u_ahb_seen_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_ahb_n),
    .q     (ahb_seen_core)
  );

  kgmp_sync u_ahb_seen_cli (
    .clk   (cli_clk),
    .rst_n (1'b1),
    .d     (rst_ahb_n),
    .q     (ahb_seen_cli)
  );

  // In the scan modes the ports drive these views directly, as they drive
  // the reset synchronizers' outputs.
  assign core_rst_seen_cli_n = scan_mode ? rst_core_n : core_seen_cli;
  assign cli_rst_seen_core_n = scan_mode ? rst_cli_n  : cli_seen_core;
  assign ahb_rst_seen_core_n = scan_mode ? rst_ahb_n  : ahb_seen_core;
  assign ahb_rst_seen_cli_n  = scan_mode ? rst_ahb_n  : ahb_seen_cli;

  // -------------------------------------------------------------------------
  // Client-side root gate
  // -------------------------------------------------------------------------

  // The forcing terms assert asynchronously. The gate's latch takes a new
  // enable only while the clock is low, so the change cannot cut a pulse.
  logic cli_gate_open;

  assign cli_gate_open = cli_gate_enable | ~cli_rst_n | ~core_rst_in_cli_n;

  kgmp_clock_gate u_cli_gate (
    .clk_in      (cli_clk),
    .enable      (cli_gate_open),
    .test_enable (scan_en),
    .clk_out     (cli_clk_gated)
  );

  // -------------------------------------------------------------------------
  // Client branch gates on the core clock
  // -------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0] client_gate_open;

  for (genvar k = 0; k < NUM_CLIENTS; k++) begin : g_client_gate
    assign client_gate_open[k] = client_gate_enable[k] | ~core_rst_n;

    kgmp_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (client_gate_open[k]),
      .test_enable (scan_en),
      .clk_out     (client_clk[k])
    );
  end

endmodule
