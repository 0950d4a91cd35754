// ===========================================================================
// kgmp_xcheck_tb.sv : four-state check of the outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module kgmp_xcheck_tb;

  logic         clk_core = 1'b0;
  logic         clk_cli  = 1'b0;
  logic         hclk     = 1'b0;
  logic         rst_core_n;
  logic         rst_cli_n;
  logic         rst_ahb_n;
  logic [127:0] line_data;
  logic         line_valid;
  logic         cli_credit_valid;
  logic [3:0]   cli_credit_chan;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = 12'd0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         line_req   = 1'b0;
  logic         line_frame_start = 1'b0;
  int           errors = 0;
  int           checked = 0;

  always #0.5  clk_core = ~clk_core;
  always #1.0  clk_cli  = ~clk_cli;
  always #2.0  hclk     = ~hclk;

  kelowna_gmp dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_cli          (clk_cli),
    .rst_cli_n        (rst_cli_n),
    .hclk             (hclk),
    .rst_ahb_n        (rst_ahb_n),
    .cli_valid        (1'b0),
    .cli_chan         (4'd0),
    .cli_sop          (1'b0),
    .cli_eop          (1'b0),
    .cli_mty          (5'd0),
    .cli_err          (1'b0),
    .cli_data         (256'd0),
    .cli_credit_valid (cli_credit_valid),
    .cli_credit_chan  (cli_credit_chan),
    .line_req         (line_req),
    .line_frame_start (line_frame_start),
    .line_mfas        (8'd0),
    .line_data        (line_data),
    .line_valid       (line_valid),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Control outputs, sampled on the core clock
  always @(negedge clk_core) begin
    if (rst_core_n && rst_cli_n && rst_ahb_n && $time > 200) begin
      checked++;
      if ($isunknown(line_valid) || $isunknown(line_data)) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown line output at %0t: valid %b data %h", $time, line_valid, line_data);
      end
      if ($isunknown(cli_credit_valid) || (cli_credit_valid === 1'b1 && $isunknown(cli_credit_chan))) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown credit output at %0t: valid %b chan %b", $time, cli_credit_valid, cli_credit_chan);
      end
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown AHB response at %0t: %b %b", $time, ahb_hreadyout, ahb_hresp);
      end
      if ($isunknown(scan_out)) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown scan output at %0t", $time);
      end
    end
  end

  // One AHB write, address phase then data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  endtask

  // Framer requesting every cycle, 956 words a frame
  initial begin
    wait (rst_core_n === 1'b1);
    forever begin
      for (int word = 0; word < 956; word++) begin
        @(posedge clk_core);
        line_req         <= 1'b1;
        line_frame_start <= (word == 0);
      end
    end
  end

  // Every reset asserted together, then released in turn
  initial begin
    rst_core_n = 1'b0;
    rst_cli_n  = 1'b0;
    rst_ahb_n  = 1'b0;
    #100;
    rst_ahb_n  = 1'b1;
    #7.3;
    rst_cli_n  = 1'b1;
    #5.1;
    rst_core_n = 1'b1;

    // Client 0 on slots 1 to 8 enters service, so that the gated client
    // clock and the client's contexts start to run
    #200;
    ahb_write(12'h100, 32'h00000000);
    ahb_write(12'h104, 32'hFFFFFFFF);
    ahb_write(12'h108, 32'hFFFFFFFF);
    ahb_write(12'h10C, 32'hFFFFFFFF);
    ahb_write(12'h110, 32'hFFFFFFFF);
    ahb_write(12'h114, 32'hFFFFFFFF);
    ahb_write(12'h118, 32'hFFFFFFFF);
    ahb_write(12'h11C, 32'hFFFFFFFF);
    ahb_write(12'h120, 32'hFFFFFFFF);
    ahb_write(12'h124, 32'hFFFFFFFF);
    ahb_write(12'h008, 32'h00000001);
    #5000;
    if (checked == 0) begin
      $display("XCHECK FAIL: nothing was checked");
    end else if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown samples in %0d cycles", errors, checked);
    end else begin
      $display("XCHECK PASS: %0d cycles with every output known", checked);
    end
    $finish;
  end

endmodule
