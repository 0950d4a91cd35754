// ===========================================================================
// kgmp_scan_flush_tb.sv : scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module kgmp_scan_flush_tb;

  // Upper bound on any chain length, the netlist's scan flop count
  parameter int BOUND = 20000;

  localparam int CHAINS  = 16;
  localparam int WALKING = 17 * 8;

  logic               clk_core = 1'b0;
  logic               clk_cli  = 1'b0;
  logic               hclk     = 1'b0;
  logic               scan_clk = 1'b0;
  logic               rst_core_n;
  logic               rst_cli_n;
  logic               rst_ahb_n;
  logic               scan_mode;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  logic               cli_credit_valid;
  logic [3:0]         cli_credit_chan;
  logic [127:0]       line_data;
  logic               line_valid;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;

  kelowna_gmp dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_cli           (clk_cli),
    .rst_cli_n         (rst_cli_n),
    .hclk              (hclk),
    .rst_ahb_n         (rst_ahb_n),
    .cli_valid         (1'b0),
    .cli_chan          (4'd0),
    .cli_sop           (1'b0),
    .cli_eop           (1'b0),
    .cli_mty           (5'd0),
    .cli_err           (1'b0),
    .cli_data          (256'd0),
    .cli_credit_valid  (cli_credit_valid),
    .cli_credit_chan   (cli_credit_chan),
    .line_req          (1'b0),
    .line_frame_start  (1'b0),
    .line_mfas         (8'd0),
    .line_data         (line_data),
    .line_valid        (line_valid),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd0),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clocks
  // The functional clocks keep running at unrelated periods, so that a
  // root whose test mux fails to select scan_clk shifts at the wrong rate.
  always #5.0 scan_clk = ~scan_clk;
  always #1.3 clk_core = ~clk_core;
  always #2.9 clk_cli  = ~clk_cli;
  always #6.7 hclk     = ~hclk;

  // One shift cycle
  // The outputs are read at the falling edge, before the next input is
  // driven, so out(t) shows in(t - length) for a chain of that length.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    @(negedge scan_clk);
    sampled = scan_out;
    scan_in = value;
  endtask

  function automatic logic pattern(input int chain, input int cycle);
    if (cycle < WALKING) begin
      return (cycle % 17) == chain;
    end
    return ((cycle + chain) / 2) % 2 == 1;
  endfunction

  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] steady;
  int                length   [CHAINS];
  int                errors   [CHAINS];
  int                longest;
  int                cycles;
  int                waiting;
  logic              expected;
  logic [CHAINS-1:0] stimulus;

  initial begin
    // Mode entry under reset
    rst_core_n = 1'b0;
    rst_cli_n  = 1'b0;
    rst_ahb_n  = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    #40;
    scan_mode  = 1'b1;
    #40;
    scan_en    = 1'b1;
    rst_core_n = 1'b1;
    rst_cli_n  = 1'b1;
    rst_ahb_n  = 1'b1;

    // Zero fill, then each chain's inversion from its steady output
    repeat (BOUND + 2) shift('0, sampled);
    steady = sampled;
    repeat (32) begin
      shift('0, sampled);
      for (int i = 0; i < CHAINS; i++) begin
        if (sampled[i] != steady[i]) begin
          errors[i]++;
        end
      end
    end

    // Marker: one 1 on every chain, length from its arrival
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    shift('1, sampled);
    for (int cycle = 1; cycle <= BOUND + 1; cycle++) begin
      shift('0, sampled);
      waiting = 0;
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] == 0 && sampled[i] != steady[i]) begin
          length[i] = cycle;
        end else if (length[i] > 0 && sampled[i] != steady[i]) begin
          errors[i]++;
        end
        if (length[i] == 0) begin
          waiting++;
        end
      end
      if (waiting == 0) begin
        break;
      end
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
    end

    // Walking one, then 0011, checked after each chain's own length
    repeat (longest + 2) shift('0, sampled);
    cycles = WALKING + longest + 64;
    for (int cycle = 0; cycle < cycles + longest; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        stimulus[i] = (cycle < cycles) ? pattern(i, cycle) : 1'b0;
      end
      shift(stimulus, sampled);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] == 0) begin
          continue;
        end
        expected = steady[i];
        if (cycle >= length[i] && cycle - length[i] < cycles) begin
          expected = pattern(i, cycle - length[i]) ^ steady[i];
        end
        if (sampled[i] != expected) begin
          if (errors[i] < 4) begin
            $display("FLUSH ERROR chain %0d: cycle %0d of the pattern reads %0b, expected %0b", i, cycle, sampled[i], expected);
          end
          errors[i]++;
        end
      end
    end

    // Results
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $display("FLUSH ERROR chain %0d: the marker did not arrive within %0d cycles", i, BOUND + 1);
      end else if (errors[i] > 0) begin
        $display("FLUSH ERROR chain %0d: %0d shifted bits differ", i, errors[i]);
      end
      $display("FLUSH chain %0d length %0d inverted %0d errors %0d", i, length[i], steady[i], errors[i]);
    end
    $display("SCAN FLUSH DONE");
    $finish;
  end

endmodule
