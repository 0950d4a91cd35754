// ===========================================================================
// kgmp_power_window.sv : activity of one bench run over its window
// ===========================================================================

`timescale 1ns/1ps

module kgmp_power_window;

  kelowna_gmp_tb bench ();

  string   test;
  string   saif;
  realtime opened;
  logic    window;

  // Window of each run
  // The workload is measured while the bench's rate window is open, idle
  // while the framer requests with every client out of service.
  always_comb begin
    window = (test == "idle") ? kgmp_tb_pkg::framer_run : kgmp_tb_pkg::window_open;
  end

  // The simulator's SAIF writer counts transitions from $dumpvars on but
  // ignores $dumpoff, so the run ends with the window.
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("saif=%s", saif)) begin
      saif = "activity.saif";
    end
    $dumpfile(saif);
    @(posedge window);
    opened = $realtime;
    $dumpvars(0, bench.dut);
    @(negedge window);
    if (kgmp_tb_pkg::error_count != 0) begin
      $display("POWER WINDOW FAIL: %0d bench errors before the window closed", kgmp_tb_pkg::error_count);
    end else begin
      $display("POWER WINDOW %0.3f %0.3f ns", opened, $realtime);
    end
    $finish;
  end

endmodule
