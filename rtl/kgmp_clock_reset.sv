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
  output logic                   ahb_rst_in_core_n,
  output logic                   ahb_rst_in_cli_n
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

  // Each view asserts with the port, so a domain learns at once that the far
  // side of a crossing is in reset, and releases on its own clock.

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

  kgmp_reset_sync u_ahb_in_core (
    .clk         (core_clk),
    .rst_n_async (rst_ahb_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ahb_rst_in_core_n)
  );

  kgmp_reset_sync u_ahb_in_cli (
    .clk         (cli_clk),
    .rst_n_async (rst_ahb_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ahb_rst_in_cli_n)
  );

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
