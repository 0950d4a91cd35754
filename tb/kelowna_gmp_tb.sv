// ===========================================================================
// kelowna_gmp_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module kelowna_gmp_tb;

  import kgmp_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_SERVICE  = 12'h008;
  localparam logic [11:0] REG_STATE    = 12'h00C;
  localparam logic [11:0] REG_TSMAP    = 12'h100;
  localparam logic [11:0] REG_DROPS    = 12'h200;
  localparam logic [11:0] REG_FRAMES   = 12'h204;
  localparam logic [11:0] REG_DISCARDS = 12'h208;
  localparam logic [11:0] REG_CM       = 12'h20C;
  localparam logic [11:0] REG_TTI      = 12'h400;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  // -------------------------------------------------------------------------
  // Clocks, resets and ports
  // -------------------------------------------------------------------------

  real    period_ns;
  string  test;
  int     run_seed;
  real    watchdog_ns;

  logic         clk_core = 1'b0;
  logic         clk_cli  = 1'b0;
  logic         hclk     = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cli_n  = 1'b0;
  logic         rst_ahb_n  = 1'b0;

  logic         cli_valid;
  logic [3:0]   cli_chan;
  logic         cli_sop;
  logic         cli_eop;
  logic [4:0]   cli_mty;
  logic         cli_err;
  logic [255:0] cli_data;
  logic         cli_credit_valid;
  logic [3:0]   cli_credit_chan;

  logic         line_req;
  logic         line_frame_start;
  logic [7:0]   line_mfas;
  logic [127:0] line_data;
  logic         line_valid;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_out;
  logic         ahb_clk;
  bit           scan_clock_on = 1'b0;

  // A single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // In the scan modes the AHB domain runs on scan_clk, and so does the master
  assign ahb_clk = scan_mode ? scan_clk : hclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
  end

  // The client and AHB clocks run 0.5% fast, so their phases drift
  initial begin
    #0.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(period_ns * 1.99 / 2.0) clk_cli = ~clk_cli;
  end

  initial begin
    #0.7;
    forever #(period_ns * 3.98 / 2.0) hclk = ~hclk;
  end

  // Test clock at 100 MHz, running only in the scan phase
  initial begin
    forever begin
      wait (scan_clock_on);
      #(period_ns * 10.0 / 2.0) scan_clk = 1'b1;
      #(period_ns * 10.0 / 2.0) scan_clk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Design and models
  // -------------------------------------------------------------------------

  kelowna_gmp dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_cli          (clk_cli),
    .rst_cli_n        (rst_cli_n),
    .hclk             (hclk),
    .rst_ahb_n        (rst_ahb_n),
    .cli_valid        (cli_valid),
    .cli_chan         (cli_chan),
    .cli_sop          (cli_sop),
    .cli_eop          (cli_eop),
    .cli_mty          (cli_mty),
    .cli_err          (cli_err),
    .cli_data         (cli_data),
    .cli_credit_valid (cli_credit_valid),
    .cli_credit_chan  (cli_credit_chan),
    .line_req         (line_req),
    .line_frame_start (line_frame_start),
    .line_mfas        (line_mfas),
    .line_data        (line_data),
    .line_valid       (line_valid),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  kgmp_tb_fabric u_fabric (
    .clk              (clk_cli),
    .rst_n            (rst_cli_n),
    .core_rst_n       (rst_core_n),
    .run_seed         (run_seed),
    .cli_valid        (cli_valid),
    .cli_chan         (cli_chan),
    .cli_sop          (cli_sop),
    .cli_eop          (cli_eop),
    .cli_mty          (cli_mty),
    .cli_err          (cli_err),
    .cli_data         (cli_data),
    .cli_credit_valid (cli_credit_valid),
    .cli_credit_chan  (cli_credit_chan)
  );

  kgmp_tb_framer u_framer (
    .clk              (clk_core),
    .line_req         (line_req),
    .line_frame_start (line_frame_start),
    .line_mfas        (line_mfas)
  );

  kgmp_tb_ahb_master u_ahb (
    .hclk          (ahb_clk),
    .rst_n         (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  kgmp_tb_line_checker u_checker (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .line_req         (line_req),
    .line_frame_start (line_frame_start),
    .line_mfas        (line_mfas),
    .line_data        (line_data),
    .line_valid       (line_valid)
  );

  // -------------------------------------------------------------------------
  // Time
  // -------------------------------------------------------------------------

  realtime framer_started;

  function automatic realtime cycles(real count);
    return count * period_ns;
  endfunction

  // Start of multiframe m counted from the first frame start
  function automatic realtime multiframe_time(int m, realtime first);
    return first + cycles(real'(m) * MULTIFRAME_WORDS);
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
    @(negedge clk_core);
  endtask

  task automatic wait_ns(real duration);
    wait_until($realtime + duration);
  endtask

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  task automatic check_register_basics();
    logic [31:0] rdata;
    int response;
    u_ahb.read_expect(REG_ID, 32'hFFFFFFFF, 32'h4B474D50, "ID");
    u_ahb.read_expect(REG_CONFIG, 32'hFFFFFFFF, CLIENTS, "CONFIG");
    u_ahb.read_expect(REG_SERVICE, 32'hFFFFFFFF, 32'h0, "SERVICE after reset");
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, 32'h0, "STATE after reset");
    u_ahb.read_expect(REG_TSMAP, 32'hFFFFFFFF, 32'hFFFFFFFF, "TSMAP0 after reset");
    u_ahb.write(12'h010, 32'h12345678);
    u_ahb.read_expect(12'h010, 32'hFFFFFFFF, 32'h0, "unused address");
    u_ahb.read_expect(REG_DROPS + 12'(16 * CLIENTS), 32'hFFFFFFFF, 32'h0, "unused address after the last client");
    u_ahb.access(1'b0, REG_ID, 32'h0, 3'd1, 1'b0, rdata, response);
    if (response != ERROR || u_ahb.waits != 1) begin
      fail("halfword AHB read not refused with ERROR after one wait state");
    end
    u_ahb.access(1'b0, REG_ID + 12'h2, 32'h0, 3'd2, 1'b0, rdata, response);
    if (response != ERROR || u_ahb.waits != 1) begin
      fail("unaligned AHB read not refused with ERROR after one wait state");
    end
  endtask

  task automatic program_trail_trace();
    logic [31:0] value;
    for (int k = 0; k < CLIENTS; k++) begin
      for (int n = 0; n < 64; n++) begin
        trail_trace[k][n] = trail_trace_byte(k, n, run_seed);
      end
      for (int w = 0; w < TRAIL_WORDS; w++) begin
        value = {trail_trace[k][4 * w], trail_trace[k][4 * w + 1],
                 trail_trace[k][4 * w + 2], trail_trace[k][4 * w + 3]};
        u_ahb.write(REG_TTI + 12'(4 * (16 * k + w)), value);
      end
    end
    u_ahb.read_expect(REG_TTI, 32'hFFFFFFFF, tti_word(0), "TTI word 0");
    u_ahb.read_expect(REG_TTI + 12'(4 * (16 * LAST_CLIENT + 3)), 32'hFFFFFFFF,
                      tti_word(16 * LAST_CLIENT + 3), "TTI word 3 of the last client");

    // Words above the last client are not read by the frame builder but
    // still hold what is written
    u_ahb.write(REG_TTI + 12'(4 * (16 * CLIENTS + 3)), 32'hC3A55A3C);
    u_ahb.read_expect(REG_TTI + 12'(4 * (16 * CLIENTS + 3)), 32'hFFFFFFFF, 32'hC3A55A3C,
                      "TTI word above the last client");
  endtask

  function automatic logic [31:0] tti_word(int index);
    int k;
    int w;
    k = index / 16;
    w = index % 16;
    return {trail_trace[k][4 * w], trail_trace[k][4 * w + 1],
            trail_trace[k][4 * w + 2], trail_trace[k][4 * w + 3]};
  endfunction

  function automatic logic [31:0] map_word(int index);
    logic [31:0] value;
    for (int j = 0; j < 8; j++) begin
      value[4 * j +: 4] = 4'(slot_owner[8 * index + j]);
    end
    return value;
  endfunction

  // Pairs: client k owns slots 2k + 2 and 2k + 3 of each group of 20, so
  // its entity starts on an odd lane with its next slot in the lane above.
  // High: the contiguous map moved up, so the last client owns slot 80.
  task automatic program_map(int layout);
    localparam int HIGH_BASE = SLOTS - SLOTS_PER_CLIENT * CLIENTS;
    int owner;
    for (int s = 0; s < SLOTS; s++) begin
      case (layout)
        MAP_INTERLEAVED: owner = s % INTERLEAVE;
        MAP_PAIRS:       owner = ((s + SLOTS - 1) % PAIR_GROUP) / 2;
        MAP_HIGH:        owner = (s < HIGH_BASE) ? NO_OWNER : (s - HIGH_BASE) / SLOTS_PER_CLIENT;
        default:         owner = s / SLOTS_PER_CLIENT;
      endcase
      slot_owner[s] = (owner < CLIENTS) ? owner : NO_OWNER;
    end
    for (int i = 0; i < MAP_WORDS; i++) begin
      u_ahb.write(REG_TSMAP + 12'(4 * i), map_word(i));
    end
    for (int i = 0; i < MAP_WORDS; i++) begin
      u_ahb.read_expect(REG_TSMAP + 12'(4 * i), 32'hFFFFFFFF, map_word(i), "TSMAP");
    end
  endtask

  task automatic set_service(logic [15:0] bits);
    u_ahb.write(REG_SERVICE, {16'h0, bits});
    set_service_bits(bits);
  endtask

  task automatic check_counters(string when);
    for (int k = 0; k < CLIENTS; k++) begin
      u_ahb.read_expect(REG_FRAMES + 12'(16 * k), 32'h0000FFFF, good_frames[k],
                        $sformatf("FRAMES_%0d %s", k, when));
      u_ahb.read_expect(REG_DISCARDS + 12'(16 * k), 32'h0000FFFF, bad_frames[k],
                        $sformatf("DISCARDS_%0d %s", k, when));
      u_ahb.read_expect(REG_DROPS + 12'(16 * k), 32'h0000FFFF, expected_drops[k],
                        $sformatf("DROPS_%0d %s", k, when));
    end
  endtask

  task automatic check_cm_registers();
    for (int k = 0; k < CLIENTS; k++) begin
      u_ahb.read_expect(REG_CM + 12'(16 * k), 32'h00003FFF, cm_in_effect[k],
                        $sformatf("CM_%0d in effect", k));
    end
  endtask

  // Rising edges of hclk are counted from a reset release, since the access
  // taken at edge n after it has a defined outcome.
  int hclk_edges = 0;
  int release_edge = 0;

  always @(posedge hclk) begin
    hclk_edges++;
  end

  // Last rising edges, for landing a register write at a chosen phase
  realtime core_rise = 0.0;
  realtime hclk_rise = 0.0;
  real     hclk_period = 0.0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  always @(posedge hclk) begin
    hclk_period = $realtime - hclk_rise;
    hclk_rise = $realtime;
  end

  localparam int CORE = 0;
  localparam int CLI  = 1;
  localparam int AHB  = 2;

  task automatic release_at_hclk(int domain);
    @(negedge hclk);
    case (domain)
      CORE:    rst_core_n = 1'b1;
      CLI:     rst_cli_n = 1'b1;
      default: rst_ahb_n = 1'b1;
    endcase
    release_edge = hclk_edges;
  endtask

  // A far-domain read started at a falling edge of hclk, left pending
  bit          pending_done = 0;
  int          pending_response = 0;
  logic [31:0] pending_data;

  task automatic start_pending_read(logic [11:0] address);
    @(negedge hclk);
    pending_done = 1'b0;
    fork
      begin
        u_ahb.access(1'b0, address, 32'h0, 3'd2, 1'b1, pending_data, pending_response);
        pending_done = 1'b1;
      end
    join_none
    @(posedge hclk);
    #(1.0);
  endtask

  task automatic access_at_edge(int edge_number, bit write, logic [11:0] address, logic [31:0] wdata,
                                output logic [31:0] rdata, output int response);
    while (hclk_edges < release_edge + edge_number - 1) begin
      @(negedge hclk);
    end
    if (hclk_edges != release_edge + edge_number - 1) begin
      fail($sformatf("access meant for edge %0d after a release comes late", edge_number));
    end
    u_ahb.access(write, address, wdata, 3'd2, 1'b1, rdata, response);
    $display("NOTE %0.3f ns: access at edge %0d after a release to 0x%03h ends with %0d after %0d wait states, %0d edges after the release",
             $realtime, edge_number, address, response, u_ahb.waits, hclk_edges - release_edge);
  endtask

  // A far-domain access at edges 1 to 4 after its reset ends with ERROR,
  // and from edge 5 it is served normally.
  task automatic check_release(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                               string name);
    logic [31:0] rdata;
    int response;
    access_at_edge(1, 1'b0, address, 32'h0, rdata, response);
    if (response != ERROR) begin
      fail($sformatf("read of %s at the first edge after its reset ends with %0d, not ERROR",
                     name, response));
    end
    access_at_edge(5, 1'b0, address, 32'h0, rdata, response);
    if (response != OKAY) begin
      fail($sformatf("read of %s at the fifth edge after its reset ends with %0d, not OKAY",
                     name, response));
    end else if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %s at the fifth edge after its reset is %08h, expected %08h", name,
                     rdata & mask, expected & mask));
    end
  endtask

  // A pending far-domain access ends with ERROR, which starts no later than
  // the third rising edge of hclk after the reset asserts.
  task automatic check_pending_error(int edge_asserted, string name);
    wait (pending_done);
    if (pending_response != ERROR) begin
      fail($sformatf("%s pending over its reset ends with %0d, not ERROR", name, pending_response));
    end
    if (hclk_edges > edge_asserted + 4) begin
      fail($sformatf("%s pending over its reset ends %0d edges after the reset", name,
                     hclk_edges - edge_asserted));
    end
  endtask

  // -------------------------------------------------------------------------
  // Scan capture
  // -------------------------------------------------------------------------

  // The STATE poll of a client that enters or leaves in scan capture
  task automatic wait_state_scan(logic [31:0] expected, string name);
    logic [31:0] rdata;
    int response;
    int polls;
    polls = 0;
    rdata = ~expected;
    while (polls < 20 && rdata !== expected) begin
      u_ahb.access(1'b0, REG_STATE, 32'h0, 3'd2, 1'b0, rdata, response);
      if (response != OKAY) begin
        fail($sformatf("STATE read in scan capture ends with %0d", response));
      end
      polls++;
    end
    if (rdata !== expected) begin
      fail($sformatf("STATE %s in scan capture is %08h, expected %08h", name, rdata, expected));
    end
  endtask

  // Every register runs on scan_clk with scan_en 0. The mode changes only
  // while all three resets are asserted, and the client side stays in
  // reset, so that no credit reaches the fabric on the wrong clock.
  task automatic check_scan_capture();
    wait_ns(100.0);
    rst_core_n = 1'b0;
    rst_cli_n = 1'b0;
    rst_ahb_n = 1'b0;
    wait_ns(30.0);
    scan_en = 1'b0;
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    repeat (4) @(negedge scan_clk);
    rst_ahb_n = 1'b1;
    @(negedge scan_clk);
    rst_core_n = 1'b1;
    core_reset_end = $realtime;
    repeat (2) @(negedge scan_clk);

    u_ahb.read_expect(REG_ID, 32'hFFFFFFFF, 32'h4B474D50, "ID in scan capture");
    u_ahb.read_expect(REG_CONFIG, 32'hFFFFFFFF, CLIENTS, "CONFIG in scan capture");
    u_ahb.write(REG_SERVICE, 32'h0000_0005);
    u_ahb.read_expect(REG_SERVICE, 32'hFFFFFFFF, 32'h0000_0005, "SERVICE in scan capture");
    wait_state_scan(32'h0000_0005, "of clients 0 and 2 entering");
    u_ahb.write(REG_SERVICE, 32'h0000_0000);
    u_ahb.read_expect(REG_SERVICE, 32'hFFFFFFFF, 32'h0, "SERVICE cleared in scan capture");
    wait_state_scan(32'h0000_0000, "after clients 0 and 2 left");

    // Back to the functional mode
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (2) @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_clock_on = 1'b0;
    release_resets();
    check_register_basics();
  endtask

  // -------------------------------------------------------------------------
  // Run steps
  // -------------------------------------------------------------------------

  task automatic release_resets();
    wait_ns(20.0);
    @(negedge hclk);
    rst_ahb_n = 1'b1;
    @(negedge clk_cli);
    rst_cli_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_end = $realtime;
    wait_ns(60.0);
  endtask

  task automatic setup(int layout, logic [15:0] service, bit trail);
    for (int k = 0; k < CLIENTS; k++) begin
      fabric_enable[k] = 1'b0;
      fabric_pause[k] = 1'b0;
      fabric_pattern[k] = PATTERN_MIXED;
      fabric_budget[k] = -1;
      optional_until[k] = -1.0;
      service_bit[k] = 1'b0;
      service_changed[k] = 0.0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_owner[s] = NO_OWNER;
    end
    fabric_bytes_per_ns = 1.25 / period_ns;
    release_resets();
    check_register_basics();
    if (trail) begin
      program_trail_trace();
    end
    program_map(layout);
    if (service != 0) begin
      set_service(service);
    end
  endtask

  task automatic enable_traffic(logic [15:0] clients, int pattern);
    for (int k = 0; k < CLIENTS; k++) begin
      if (clients[k]) begin
        fabric_pattern[k] = pattern;
        fabric_enable[k] = 1'b1;
      end
    end
  endtask

  task automatic start_framer();
    @(negedge clk_core);
    framer_run = 1'b1;
    framer_started = $realtime + period_ns;
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < CLIENTS; k++) begin
      fabric_enable[k] = 1'b0;
    end
  endtask

  // Share of full rate over a window: a frame starts as soon as the rate
  // allows unless credits hold it back, so the lateness of the starts is
  // the time lost.
  task automatic check_rate(int k, realtime from, realtime to, real minimum);
    real late;
    real ratio;
    late = 0.0;
    for (int s = 0; s < sent_count[k]; s++) begin
      if (sent[k][s].first_beat >= from && sent[k][s].first_beat < to) begin
        late += sent[k][s].first_beat - ((sent[k][s].earliest > from) ? sent[k][s].earliest : from);
      end
    end
    ratio = 1.0 - late / (to - from);
    $display("NOTE client %0d sent at %0.3f of full rate", k, ratio);
    if (ratio < minimum) begin
      fail($sformatf("client %0d sent at %0.3f of full rate, below %0.2f", k, ratio, minimum));
    end
  endtask

  task automatic check_received_after(int k, realtime from, int minimum);
    int count;
    count = 0;
    for (int s = 0; s < sent_count[k]; s++) begin
      if (sent[k][s].first_beat > from && sent[k][s].received) begin
        count++;
      end
    end
    if (count < minimum) begin
      fail($sformatf("client %0d: %0d frames arrived that were sent after %0.1f ns, expected %0d or more",
                     k, count, from, minimum));
    end
  endtask

  // A write started at a falling edge of hclk lands 2.5 hclk periods later,
  // at the end of its data phase. Wait for the falling edge from which it
  // lands between 'lead' and 'lead' + 0.2 clk_core periods ahead of a rising
  // edge of clk_core.
  task automatic align_write(real lead);
    real after;
    real ahead;
    for (int i = 0; i < 400; i++) begin
      @(negedge hclk);
      after = $realtime + 2.5 * hclk_period - core_rise;
      ahead = 1.0 - (after / period_ns - $floor(after / period_ns));
      if (ahead >= lead && ahead < lead + 0.2) begin
        return;
      end
    end
    fail($sformatf("no hclk edge found that lands a write %0.2f clk_core periods ahead of clk_core", lead));
  endtask

  task automatic wait_off(int k);
    logic [31:0] state;
    realtime limit;
    limit = $realtime + 1000.0;
    state = '1;
    while (state[k]) begin
      u_ahb.read(REG_STATE, state);
      if ($realtime > limit) begin
        fail($sformatf("client %0d does not return to OFF, STATE %08h", k, state));
        break;
      end
    end
  endtask

  // Client k re-enters service while the fabric spends the six credits it
  // held over the visit before. The SERVICE write lands at a swept phase of
  // clk_core and the first beat follows it by a swept number of clk_cli
  // edges, so that its frame reaches the core around the end of CLEAR.
  // Each visit sends three good 64-byte frames. The first may be dropped on
  // the client side or lost with the clear, the other two must be stored,
  // and none may be counted as a discard.
  task automatic revisit_with_held_credits(int k, output int lost);
    localparam int PHASES = 5;
    localparam int DELAYS = 4;
    logic [15:0] mask;
    logic [31:0] rdata;
    mask = 16'(32'd1 << k);
    lost = 0;
    optional_until[k] = 1.0e12;
    fabric_budget[k] = 0;
    fabric_pause[k] = 1'b0;
    for (int visit = 0; visit < PHASES * DELAYS; visit++) begin
      if (credits_held[k] != MAX_CREDITS) begin
        fail($sformatf("visit %0d: fabric holds %0d credits for client %0d, expected %0d",
                       visit, credits_held[k], k, MAX_CREDITS));
      end
      set_service(16'h0000);
      wait_off(k);

      align_write(real'(visit % PHASES) / PHASES);
      set_service(mask);
      @(posedge hclk);
      repeat (1 + visit / PHASES) @(posedge clk_cli);
      fabric_budget[k] = 3;
      wait_ns(600.0);

      if (fabric_budget[k] != 0) begin
        fail($sformatf("visit %0d: fabric did not send its three frames for client %0d", visit, k));
      end
      u_ahb.read_expect(REG_DISCARDS + 12'(16 * k), 32'h0000FFFF, 32'h0,
                        $sformatf("DISCARDS_%0d after visit %0d of good frames", k, visit));
      u_ahb.read(REG_FRAMES + 12'(16 * k), rdata);
      if (rdata[15:0] != 2 && rdata[15:0] != 3) begin
        fail($sformatf("visit %0d: FRAMES_%0d reads %0d, expected 2 or 3", visit, k, rdata[15:0]));
      end
      lost += 3 - rdata[15:0];
    end
    $display("NOTE client %0d lost the first frame in %0d of %0d visits", k, lost, PHASES * DELAYS);
    fabric_budget[k] = -1;
    fabric_pause[k] = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------

  task automatic finish_run();
    int missing;
    for (int k = 0; k < CLIENTS; k++) begin
      missing = 0;
      for (int s = 0; s < sent_count[k]; s++) begin
        if (sent[k][s].status == MUST && !sent[k][s].received) begin
          missing++;
          if (missing <= 3) begin
            fail($sformatf("client %0d: frame %0d (%0d bytes, sent at %0.1f ns) never arrived",
                           k, s, sent[k][s].length, sent[k][s].first_beat));
          end
        end
      end
      $display("NOTE client %0d: sent %0d, received %0d (%0d bytes), idles %0d, ODU2 frames %0d, BIP checks %0d, Cm announcements %0d",
               k, sent_count[k], frames_received[k], frame_bytes_received[k], idles_received[k],
               odu2_frames[k], bip_checked[k], announcements[k]);
    end
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  initial begin
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.1f ns", test, $realtime));
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  // Full rate on every client, framer requesting every cycle
  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    setup(MAP_CONTIGUOUS, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS, PATTERN_MIXED);
    wait_ns(300.0);
    start_framer();
    window_start = multiframe_time(1, framer_started) + cycles(3000);
    window_end = multiframe_time(1, framer_started) + cycles(27000);
    wait_until(window_start);
    window_open = 1'b1;
    wait_until(window_end);
    window_open = 1'b0;
    stop_traffic();
    for (int k = 0; k < CLIENTS; k++) begin
      check_rate(k, window_start, window_end, 0.97);
    end
    check_cm_registers();
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, {ALL_CLIENTS, ALL_CLIENTS}, "STATE in service");
    wait_ns(4000.0);
    check_counters("after the workload");
    $display("FIGURE line_bytes_per_cycle %0.3f", 16.0 * window_valid_words / window_cycles);
    $display("FIGURE client_bytes_per_cycle %0.3f", real'(window_data_bytes) / window_cycles);
  endtask

  // Every client out of service: overhead and zeros only
  task automatic run_idle();
    logic [31:0] rdata;
    logic [31:0] wdata;
    int response;
    setup(MAP_CONTIGUOUS, 16'h0000, 1'b0);

    // Map rules with every client OFF: no owner above N - 1, free changes
    u_ahb.access(1'b1, REG_TSMAP, map_word(0) ^ 32'h0000_000C, 3'd2, 1'b0, rdata, response);
    if (response != ERROR) begin
      fail("TSMAP write of owner 12 not refused with ERROR");
    end
    u_ahb.access(1'b1, REG_TSMAP, (map_word(0) & 32'hFFFF_FFF0) | 32'(CLIENTS), 3'd2, 1'b0, rdata, response);
    if (response != ERROR) begin
      fail($sformatf("TSMAP write of owner %0d, one above the last client, not refused with ERROR", CLIENTS));
    end
    for (int s = SLOTS_PER_CLIENT * LAST_CLIENT; s < SLOTS_PER_CLIENT * CLIENTS; s++) begin
      slot_owner[s] = NO_OWNER;
    end
    u_ahb.write(REG_TSMAP + 12'(4 * LAST_CLIENT), 32'hFFFFFFFF);
    u_ahb.read_expect(REG_TSMAP, 32'hFFFFFFFF, map_word(0), "TSMAP0 after a refused write");
    u_ahb.read_expect(REG_TSMAP + 12'(4 * LAST_CLIENT), 32'hFFFFFFFF, 32'hFFFFFFFF,
                      "TSMAP word of the last client cleared");

    // An owner from N to 14 in any word is refused and changes nothing
    for (int i = 0; i < MAP_WORDS; i++) begin
      wdata = map_word(i);
      wdata[3:0] = 4'(CLIENTS + i % (NO_OWNER - CLIENTS));
      u_ahb.access(1'b1, REG_TSMAP + 12'(4 * i), wdata, 3'd2, 1'b0, rdata, response);
      if (response != ERROR) begin
        fail($sformatf("TSMAP%0d write of owner %0d not refused with ERROR", i, wdata[3:0]));
      end
    end
    for (int i = 0; i < MAP_WORDS; i++) begin
      u_ahb.read_expect(REG_TSMAP + 12'(4 * i), 32'hFFFFFFFF, map_word(i), "TSMAP after refused writes");
    end
    enable_traffic(ALL_CLIENTS, PATTERN_MIXED);
    wait_ns(500.0);
    start_framer();
    wait_until(framer_started + cycles(8 * FRAME_WORDS + 20));
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, 32'h0, "STATE idle");
    check_cm_registers();
    for (int k = 0; k < CLIENTS; k++) begin
      if (sent_count[k] != 0) begin
        fail($sformatf("client %0d sent a frame without credits", k));
      end
    end
    framer_run = 1'b0;
    stop_traffic();
    check_scan_capture();
  endtask

  // rst_core_n alone under 64-byte traffic, with an access pending
  task automatic run_reset_core();
    realtime reset_start;
    realtime released;
    realtime restart;
    int assert_edge;
    setup(MAP_CONTIGUOUS, ALL_CLIENTS, 1'b1);

    // Clients 0 to 4 collect credits and hold them over the reset, while
    // the others up to the second-last client send
    for (int k = 0; k < 5; k++) begin
      fabric_pause[k] = 1'b1;
    end
    enable_traffic(ALL_CLIENTS & ~LAST_BIT, PATTERN_64);

    // The last client leaves stale state behind before the core reset
    fabric_budget[LAST_CLIENT] = 1;
    enable_traffic(LAST_BIT, PATTERN_MIXED);
    wait_ns(1500.0);
    set_service(ALL_CLIENTS & ~LAST_BIT);
    mark_unreceived(LAST_CLIENT, 1.0e12);
    wait_ns(1000.0);
    u_ahb.read_expect(REG_STATE, 32'(LAST_BIT), 32'h0, $sformatf("STATE of client %0d after leaving", LAST_CLIENT));
    start_framer();

    // Reset the core in mid-traffic during a pending read
    wait_until(multiframe_time(1, framer_started) + cycles(3000));
    start_pending_read(REG_CM);
    rst_core_n = 1'b0;
    reset_start = $realtime;
    assert_edge = hclk_edges;
    $display("NOTE %0.3f ns: rst_core_n asserted, fabric holds %0d %0d %0d %0d %0d credits for clients 0 to 4",
             $realtime, credits_held[0], credits_held[1], credits_held[2], credits_held[3], credits_held[4]);
    for (int k = 0; k < CLIENTS; k++) begin
      mark_unreceived(k, 1.0e12);
    end
    check_pending_error(assert_edge, "CM_0 read");

    // Release early in a frame, so that the next frame start is far off
    wait_until(reset_start + 60.0);
    while (framer_position < 8 || framer_position > 300) begin
      @(negedge hclk);
    end
    release_at_hclk(CORE);
    released = $realtime;
    core_reset_end = released;
    check_release(REG_TTI, 32'hFFFFFFFF, tti_word(0), "TTI word 0");

    // The map and the trail trace must survive, and the last client comes back
    u_ahb.read_expect(REG_STATE, 32'(LAST_BIT), 32'h0, $sformatf("STATE of client %0d after rst_core_n", LAST_CLIENT));
    check_cm_registers();
    for (int i = 0; i < MAP_WORDS; i++) begin
      u_ahb.read_expect(REG_TSMAP + 12'(4 * i), 32'hFFFFFFFF, map_word(i), "TSMAP after rst_core_n");
    end
    // Frames begun from here on must all arrive, the held credits first
    wait_until(released + 200.0);
    for (int k = 0; k < CLIENTS; k++) begin
      optional_until[k] = $realtime;
    end
    set_service(ALL_CLIENTS);
    fabric_budget[LAST_CLIENT] = -1;
    enable_traffic(LAST_BIT, PATTERN_MIXED);

    // Beats on credits that the last client held from before can reach the
    // client side ahead of its new SERVICE bit, and are then dropped
    optional_until[LAST_CLIENT] = $realtime + 100.0;
    wait_ns(100.0);
    for (int k = 0; k < 5; k++) begin
      fabric_pause[k] = 1'b0;
    end
    while (u_checker.boundaries == 0) begin
      @(negedge clk_core);
    end
    restart = multiframe_start;
    wait_until(multiframe_time(1, restart) + cycles(10000));
    stop_traffic();
    wait_ns(4000.0);
    for (int k = 0; k < CLIENTS; k++) begin
      check_received_after(k, released + 200.0, 5);
    end
  endtask

  // rst_ahb_n alone with a trail-trace read pending; every client leaves
  task automatic run_reset_ahb();
    realtime reset_start;
    logic [31:0] rdata;
    logic [31:0] drops_before;
    int response;
    setup(MAP_CONTIGUOUS, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS, PATTERN_MIXED);
    wait_ns(300.0);
    start_framer();
    wait_until(framer_started + cycles(5000));
    start_pending_read(REG_TTI + 12'(4 * 1));
    rst_ahb_n = 1'b0;
    reset_start = $realtime;
    set_service_bits(16'h0000);
    for (int k = 0; k < CLIENTS; k++) begin
      mark_unreceived(k, 1.0e12);
    end
    wait_until(reset_start + 40.0);
    release_at_hclk(AHB);

    // Edges 1 and 2 are ignored with OKAY, edge 3 is served
    access_at_edge(1, 1'b1, REG_SERVICE, 32'(ALL_CLIENTS), rdata, response);
    if (response != OKAY) begin
      fail($sformatf("write at the first edge after rst_ahb_n ends with %0d, not OKAY", response));
    end
    access_at_edge(2, 1'b1, REG_SERVICE, 32'(ALL_CLIENTS), rdata, response);
    if (response != OKAY) begin
      fail($sformatf("write at the second edge after rst_ahb_n ends with %0d, not OKAY", response));
    end
    access_at_edge(3, 1'b0, REG_TTI + 12'(4 * 33), 32'h0, rdata, response);
    if (response != OKAY || rdata !== tti_word(33)) begin
      fail($sformatf("read of TTI word 33 at the third edge after rst_ahb_n ends with %0d and %08h",
                     response, rdata));
    end
    u_ahb.read_expect(REG_SERVICE, 32'hFFFFFFFF, 32'h0, "SERVICE after rst_ahb_n");
    u_ahb.read_expect(REG_TSMAP + 12'(4 * LAST_CLIENT), 32'hFFFFFFFF, map_word(LAST_CLIENT),
                      "TSMAP word of the last client after rst_ahb_n");
    u_ahb.read_expect(REG_TTI + 12'(4 * 1), 32'hFFFFFFFF, tti_word(1), "TTI word 1");

    // Leaving: Cm 0 announced at the next boundary while the old Cm runs
    wait_until(multiframe_time(1, framer_started) + cycles(2000));
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, 32'(ALL_CLIENTS), "STATE of leaving clients");
    for (int k = 0; k < CLIENTS; k++) begin
      u_ahb.read(REG_CM + 12'(16 * k), rdata);
      if (rdata[29:16] != 0 || (rdata[13:0] != 14650 && rdata[13:0] != 14651)) begin
        fail($sformatf("CM_%0d of a leaving client is %08h", k, rdata));
      end
    end

    // Cm 0 is announced in multiframe 1 and takes effect in multiframe 2
    wait_until(multiframe_time(2, framer_started) + cycles(2000));
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, 32'h0, "STATE after every client left");
    for (int k = 0; k < CLIENTS; k++) begin
      u_ahb.read_expect(REG_CM + 12'(16 * k), 32'h3FFF3FFF, 32'h0, $sformatf("CM_%0d after leaving", k));
    end
    for (int k = 0; k < CLIENTS; k++) begin
      if (cm_in_effect[k] != 0) begin
        fail($sformatf("client %0d still has Cm %0d in effect after leaving", k, cm_in_effect[k]));
      end
    end
    stop_traffic();

    // The client domain's end of the handshake leaves reset before the
    // third edge after rst_ahb_n, so a drop-counter read there is served
    wait_ns(500.0);
    u_ahb.read(REG_DROPS + 12'h030, drops_before);
    @(negedge hclk);
    rst_ahb_n = 1'b0;
    wait_ns(40.0);
    release_at_hclk(AHB);
    access_at_edge(3, 1'b0, REG_DROPS + 12'h030, 32'h0, rdata, response);
    if (response != OKAY || rdata !== drops_before) begin
      fail($sformatf("read of DROPS_3 at the third edge after rst_ahb_n ends with %0d and %08h, expected OKAY and %08h",
                     response, rdata, drops_before));
    end
  endtask

  // Errored, runt, oversize and truncated frames among good ones, on slot pairs
  task automatic run_errors();
    setup(MAP_PAIRS, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS, PATTERN_ERRORS);
    wait_ns(300.0);
    start_framer();
    wait_until(multiframe_time(1, framer_started) + cycles(12000));
    stop_traffic();
    wait_ns(6000.0);
    check_counters("after the error mix");
    for (int k = 0; k < CLIENTS; k++) begin
      $display("NOTE client %0d: %0d good, %0d discarded, %0d beats dropped",
               k, good_frames[k], bad_frames[k], expected_drops[k]);
    end
  endtask

  // The odd clients leave, make short visits and re-enter while the even
  // clients run at full rate
  task automatic run_service();
    localparam int          VISITS   = 24;
    localparam logic [15:0] VISITORS = ALL_CLIENTS & 16'hAAAA;
    realtime entered;
    logic [31:0] state;
    setup(MAP_CONTIGUOUS, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS & ~VISITORS, PATTERN_MIXED);
    enable_traffic(VISITORS, PATTERN_64);
    wait_ns(300.0);
    start_framer();

    // Leave while the fabric holds credits for the visitors
    wait_until(framer_started + cycles(5000));
    for (int k = 0; k < CLIENTS; k++) begin
      fabric_pause[k] = VISITORS[k];
    end
    wait_ns(500.0);
    set_service(ALL_CLIENTS & ~VISITORS);
    for (int k = 0; k < CLIENTS; k++) begin
      if (VISITORS[k]) begin
        mark_unreceived(k, 1.0e12);
        fabric_pause[k] = 1'b0;
      end
    end

    // Cm 0 is announced in multiframe 1 and takes effect in multiframe 2
    wait_until(multiframe_time(2, framer_started) + cycles(100));
    state = {16'h0, VISITORS};
    while ((state[15:0] & VISITORS) != 0 || (state[31:16] & VISITORS) != 0) begin
      u_ahb.read(REG_STATE, state);
      if ($realtime > multiframe_time(2, framer_started) + cycles(5000)) begin
        fail($sformatf("visitors do not return to OFF, STATE %08h", state));
        break;
      end
    end
    for (int k = 0; k < CLIENTS; k++) begin
      if (VISITORS[k] && credits_held[k] != 0) begin
        fail($sformatf("fabric still holds %0d credits for client %0d out of service", credits_held[k], k));
      end
    end

    // Short visits: each CLEAR of an odd client k meets entries of its even
    // neighbour k - 1 in flight, whose frames must all arrive intact
    for (int i = 0; i < VISITS; i++) begin
      set_service(ALL_CLIENTS);
      wait_ns(20.0 + 7.0 * i);
      set_service(ALL_CLIENTS & ~VISITORS);
      state = {16'h0, VISITORS};
      while ((state[15:0] & VISITORS) != 0) begin
        u_ahb.read(REG_STATE, state);
        if ($realtime > multiframe_time(2, framer_started) + cycles(20000)) begin
          fail("visitors do not return to OFF after a short visit");
          break;
        end
      end
      wait_ns(11.0 * (i % 5));
    end
    set_service(ALL_CLIENTS);
    entered = $realtime;
    for (int k = 0; k < CLIENTS; k++) begin
      if (VISITORS[k]) begin
        optional_until[k] = entered + 1000.0;
      end
    end

    // Their credits must come back: frames are stored again
    wait_until(multiframe_time(2, framer_started) + cycles(12000));
    stop_traffic();
    for (int k = 0; k < CLIENTS; k++) begin
      if (VISITORS[k]) begin
        u_ahb.read(REG_FRAMES + 12'(16 * k), state);
        if (state[15:0] == 0) begin
          fail($sformatf("client %0d stores no frame after re-entering service", k));
        end
      end
    end
    u_ahb.read_expect(REG_STATE, {VISITORS, VISITORS}, {16'h0, VISITORS}, "STATE of the visitors filling");
    wait_ns(4000.0);
  endtask

  // Interleaved map, a refused map change, and one frame start withheld at
  // the second multiframe boundary, over which the position must run on
  task automatic run_interleaved();
    logic [31:0] rdata;
    int response;
    setup(MAP_INTERLEAVED, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS, PATTERN_MIXED);
    u_ahb.access(1'b1, REG_TSMAP, map_word(0) ^ 32'h0000_0011, 3'd2, 1'b0, rdata, response);
    if (response != ERROR) begin
      fail("TSMAP change of clients in service not refused with ERROR");
    end
    u_ahb.access(1'b1, REG_TSMAP + 12'h4, map_word(1), 3'd2, 1'b0, rdata, response);
    if (response != OKAY) begin
      fail("TSMAP write that changes no owner not accepted");
    end
    u_ahb.read_expect(REG_TSMAP, 32'hFFFFFFFF, map_word(0), "TSMAP0 after a refused write");
    wait_ns(300.0);
    framer_skip_frame = MULTIFRAME;
    start_framer();
    wait_until(multiframe_time(1, framer_started) + cycles(10000));
    stop_traffic();
    wait_ns(4000.0);
    if (u_checker.frames_run_on != 1 || u_checker.boundaries != 2) begin
      fail($sformatf("%0d frames entered without a frame start and %0d multiframe boundaries, expected 1 and 2",
                     u_checker.frames_run_on, u_checker.boundaries));
    end
    check_cm_registers();
  endtask

  // 65, 66, 81 and 97-byte frames back to back, then the frame counters
  task automatic run_short_frames();
    realtime window_start;
    realtime window_end;
    setup(MAP_CONTIGUOUS, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS, PATTERN_SHORT);
    wait_ns(300.0);
    start_framer();
    window_start = multiframe_time(1, framer_started) + cycles(2000);
    window_end = multiframe_time(1, framer_started) + cycles(22000);
    wait_until(window_end);
    stop_traffic();
    for (int k = 0; k < CLIENTS; k++) begin
      check_rate(k, window_start, window_end, 0.97);
    end
    wait_ns(4000.0);

    // Over 256 frames each, so the counters carry into their upper byte
    for (int k = 0; k < CLIENTS; k++) begin
      if (good_frames[k] <= 256) begin
        fail($sformatf("client %0d stored only %0d short frames", k, good_frames[k]));
      end
    end
    check_counters("after the short frames");
  endtask

  // Only the last client sends; the others hold their credits. The last
  // client owns slot 80, so its JC bytes come in the frame with OMFI 79.
  task automatic run_quiet_clients();
    realtime window_start;
    realtime window_end;
    int beats_before;
    setup(MAP_HIGH, ALL_CLIENTS, 1'b1);
    enable_traffic(LAST_BIT, PATTERN_MIXED);
    wait_ns(300.0);
    start_framer();

    // The window is long enough for 10 frames of this client's mixed lengths
    window_start = multiframe_time(1, framer_started) + cycles(2000);
    window_end = multiframe_time(1, framer_started) + cycles(14000);
    wait_until(window_end);
    stop_traffic();
    check_rate(LAST_CLIENT, window_start, window_end, 0.97);
    wait_ns(4000.0);
    check_received_after(LAST_CLIENT, window_start, 10);

    // Client 0 leaves and spends the credits it holds. Its beats must be
    // dropped and counted while the other clients stay in service.
    if (credits_held[0] != MAX_CREDITS) begin
      fail($sformatf("fabric holds %0d credits for client 0, expected %0d", credits_held[0], MAX_CREDITS));
    end
    set_service(ALL_CLIENTS & ~16'h0001);
    wait_ns(200.0);
    optional_until[0] = 1.0e12;
    beats_before = beats_sent[0];
    enable_traffic(16'h0001, PATTERN_64);
    wait_ns(300.0);
    stop_traffic();
    if (beats_sent[0] - beats_before != MAX_CREDITS || credits_held[0] != 0) begin
      fail($sformatf("fabric sent %0d beats and holds %0d credits for client 0 out of service",
                     beats_sent[0] - beats_before, credits_held[0]));
    end
    expected_drops[0] = beats_sent[0] - beats_before;
    u_ahb.read_expect(REG_DROPS, 32'h0000FFFF, expected_drops[0], "DROPS_0 beside clients in service");
  endtask

  // Visits on credits held from before, beats on a closed gate, then
  // rst_core_n alone with the gate closed
  task automatic run_gate_closed();
    logic [31:0] rdata;
    int response;
    int beats_before;
    int lost;
    realtime entered;
    setup(MAP_CONTIGUOUS, 16'h0000, 1'b1);

    // The fabric collects credits for client 2, which then leaves
    set_service(16'h0004);
    fabric_pause[2] = 1'b1;
    enable_traffic(16'h0004, PATTERN_64);
    wait_ns(1000.0);
    if (credits_held[2] != MAX_CREDITS) begin
      fail($sformatf("fabric holds %0d credits for client 2, expected %0d", credits_held[2], MAX_CREDITS));
    end
    revisit_with_held_credits(2, lost);
    set_service(16'h0000);
    wait_ns(1500.0);
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, 32'h0, "STATE with every client out");

    // A visit's beats sent before the client side saw its SERVICE bit are
    // dropped, two for each first frame lost at most
    u_ahb.read(REG_DROPS + 12'h020, rdata);
    expected_drops[2] = rdata[15:0];
    $display("NOTE %0d beats of client 2 dropped over the visits", expected_drops[2]);
    if (expected_drops[2] > 2 * lost || expected_drops[2] % 2 != 0) begin
      fail($sformatf("%0d beats of client 2 dropped over the visits, with %0d of their frames lost",
                     expected_drops[2], lost));
    end

    // Its beats must be dropped, counted, and their credits spent
    optional_until[2] = 1.0e12;
    beats_before = beats_sent[2];
    fabric_pause[2] = 1'b0;
    wait_ns(300.0);
    fabric_pause[2] = 1'b1;
    if (beats_sent[2] - beats_before != MAX_CREDITS || credits_held[2] != 0) begin
      fail($sformatf("fabric sent %0d beats and holds %0d credits for client 2 out of service",
                     beats_sent[2] - beats_before, credits_held[2]));
    end
    expected_drops[2] += beats_sent[2] - beats_before;
    u_ahb.read_expect(REG_DROPS + 12'h020, 32'h0000FFFF, expected_drops[2], "DROPS_2 with the gate closed");

    // rst_core_n alone while the gate is closed. The fourth edge of hclk
    // after the release is the last at which a core access ends with ERROR.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_ns(50.0);
    release_at_hclk(CORE);
    core_reset_end = $realtime;
    access_at_edge(4, 1'b0, REG_STATE, 32'h0, rdata, response);
    if (response != ERROR) begin
      fail($sformatf("read of STATE at the fourth edge after rst_core_n ends with %0d, not ERROR", response));
    end
    wait_ns(300.0);

    // Client 2 comes back with client 5
    set_service(16'h0024);
    entered = $realtime;
    optional_until[2] = entered;
    fabric_pause[2] = 1'b0;
    enable_traffic(16'h0024, PATTERN_MIXED);
    wait_ns(300.0);
    start_framer();
    wait_until(multiframe_time(1, framer_started) + cycles(10000));
    stop_traffic();
    wait_ns(4000.0);
    u_ahb.read_expect(REG_DROPS + 12'h020, 32'h0000FFFF, expected_drops[2], "DROPS_2 at the end");
    check_received_after(2, entered, 5);
    check_received_after(5, entered, 5);
  endtask

  // -------------------------------------------------------------------------
  // Reset sweep
  // -------------------------------------------------------------------------

  localparam int  SWEEP_STEPS  = 20;
  localparam real SWEEP_HOLD   = 40.0;
  localparam real SWEEP_RESUME = 1000.0;
  localparam real SWEEP_PACE   = 0.9;

  // A beat driven this long before a reset has left the crossing FIFO and
  // been decided by the core
  localparam real DECIDED = 200.0;

  // A client leaves CLEAR this long after rst_core_n deasserts
  localparam real CLEARED = 60.0;

  bit      ambiguous     [CLIENTS][MAX_RECORDS];
  realtime paused_at;
  int  discards_sure [CLIENTS] = '{default: 0};

  // Beats driven in [least_from, least_to] must be dropped, and every beat
  // of a frame with a beat in [most_from, most_to] may be, including those
  // sent after the check
  typedef struct {
    realtime least_from;
    realtime least_to;
    realtime most_from;
    realtime most_to;
  } drop_window_t;

  drop_window_t drop_windows [$];
  real lowest_pace = 1.0;

  function automatic int beats_within(int k, realtime from, realtime to);
    int count;
    count = 0;
    foreach (beat_log[k][i]) begin
      if (beat_log[k][i].driven >= from && beat_log[k][i].driven <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  // Frames with a beat in [from, to], or begun by 'to' and still open
  function automatic bit touches(int k, int s, realtime from, realtime to);
    return sent[k][s].first_beat <= to && (sent[k][s].last_beat >= from || !sent[k][s].complete);
  endfunction

  // Frames that may be stored, discarded or lost; those sent whole must
  // still arrive intact if they arrive. Frames begun up to 'optional_to' may be
  // lost as well. Frames are flagged when the reset asserts, since a later
  // frame can arrive before the window closes, and again once it has.
  function automatic void flag_frames(realtime from, realtime to, realtime optional_to);
    for (int k = 0; k < CLIENTS; k++) begin
      optional_until[k] = optional_to;
      for (int s = 0; s < sent_count[k]; s++) begin
        if (!sent[k][s].received && touches(k, s, from, to)) begin
          ambiguous[k][s] = 1'b1;
          if (sent[k][s].status == MUST) begin
            set_status(k, s, OPTIONAL);
          end
        end
      end
    end
  endfunction

  // Share of full rate over [from, now], from the lateness of frame starts.
  // A frame that is due and has not started counts as late up to now, so a
  // client left without credits scores 0.
  function automatic real pace(int k, realtime from);
    real late;
    late = 0.0;
    for (int s = 0; s < sent_count[k]; s++) begin
      if (sent[k][s].first_beat >= from) begin
        late += sent[k][s].first_beat - ((sent[k][s].earliest > from) ? sent[k][s].earliest : from);
      end
    end
    if (u_fabric.next_start[k] < $realtime) begin
      late += $realtime - ((u_fabric.next_start[k] > from) ? u_fabric.next_start[k] : from);
    end
    return 1.0 - late / ($realtime - from);
  endfunction

  // Wait for a rising edge of the receiving clock, then until 'lead' ns
  // before the next one
  task automatic land_before_edge(int domain, real lead);
    real period;
    if (domain == CLI) begin
      @(posedge clk_cli);
      period = period_ns * 1.99;
    end else begin
      @(posedge clk_core);
      period = period_ns;
    end
    #(period - lead);
  endtask

  // Traffic runs for a while after the release, then every client in
  // service must be sending at its rate. The fabric then pauses, and the
  // block must top every client up to exactly its 6 credits.
  task automatic resume_and_pause(string name, realtime resumed);
    real share;
    wait_until(resumed + SWEEP_RESUME);
    for (int k = 0; k < CLIENTS; k++) begin
      share = pace(k, resumed + 300.0);
      if (share < lowest_pace) begin
        lowest_pace = share;
      end
      if (share < SWEEP_PACE) begin
        fail($sformatf("%s: client %0d sent at %0.3f of full rate after the release", name, k, share));
      end
      fabric_pause[k] = 1'b1;
    end
    paused_at = $realtime;
    wait_ns(300.0);
    for (int k = 0; k < CLIENTS; k++) begin
      if (credits_held[k] != MAX_CREDITS) begin
        fail($sformatf("%s: fabric holds %0d credits for client %0d with its beats paused, expected %0d",
                       name, credits_held[k], k, MAX_CREDITS));
      end
    end
  endtask

  // The pause holds the fabric's schedule, so that a frame paused halfway
  // does not make the next one late
  task automatic resume_fabric();
    for (int k = 0; k < CLIENTS; k++) begin
      u_fabric.next_start[k] += $realtime - paused_at;
      fabric_pause[k] = 1'b0;
    end
  endtask

  // DROPS_k counts from the last rst_cli_n
  task automatic check_drops(string name);
    logic [31:0] rdata;
    bit touched [MAX_RECORDS];
    int least;
    int most;
    for (int k = 0; k < CLIENTS; k++) begin
      least = 0;
      for (int s = 0; s < sent_count[k]; s++) begin
        touched[s] = 1'b0;
      end
      foreach (drop_windows[w]) begin
        least += beats_within(k, drop_windows[w].least_from, drop_windows[w].least_to);
        for (int s = 0; s < sent_count[k]; s++) begin
          touched[s] |= touches(k, s, drop_windows[w].most_from, drop_windows[w].most_to);
        end
      end
      most = 0;
      foreach (beat_log[k][i]) begin
        most += touched[beat_log[k][i].number];
      end
      u_ahb.read(REG_DROPS + 12'(16 * k), rdata);
      if (rdata[15:0] < least || rdata[15:0] > most) begin
        fail($sformatf("%s: DROPS_%0d reads %0d, expected %0d to %0d", name, k, rdata[15:0], least, most));
      end
    end
  endtask

  // While the core runs: every frame stored is counted once in FRAMES_k,
  // every frame sent whole and clear of the pulses is stored, and each frame
  // near a pulse is counted at most once. An open frame whose first beat
  // was decided before rst_cli_n must be discarded.
  task automatic check_frames_running(string name);
    logic [31:0] frames;
    logic [31:0] discards;
    int must;
    int whole;
    int open;
    for (int k = 0; k < CLIENTS; k++) begin
      must = 0;
      whole = 0;
      open = 0;
      for (int s = 0; s < sent_count[k]; s++) begin
        if (sent[k][s].complete && sent[k][s].kind == KIND_GOOD && sent[k][s].status != BAD) begin
          whole++;
          must += (sent[k][s].status == MUST);
        end
        open += ambiguous[k][s] && !sent[k][s].received;
      end
      u_ahb.read(REG_FRAMES + 12'(16 * k), frames);
      u_ahb.read(REG_DISCARDS + 12'(16 * k), discards);
      if (frames[15:0] < must || frames[15:0] < frames_received[k] || frames[15:0] > whole) begin
        fail($sformatf("%s: FRAMES_%0d reads %0d, with %0d frames that must be stored, %0d received and %0d sent whole",
                       name, k, frames[15:0], must, frames_received[k], whole));
      end
      if (discards[15:0] < discards_sure[k] || discards[15:0] > open) begin
        fail($sformatf("%s: DISCARDS_%0d reads %0d, expected %0d to %0d", name, k, discards[15:0],
                       discards_sure[k], open));
      end
    end
  endtask

  // rst_cli_n lands at a swept phase of clk_core. The first pulse also
  // meets a pending drop-counter read and checks the release edges.
  task automatic pulse_cli(int step);
    string name;
    realtime asserted;
    realtime released;
    real lead;
    int assert_edge;
    name = $sformatf("rst_cli_n pulse %0d", step);
    lead = (step + 0.5) / SWEEP_STEPS * period_ns;
    wait_ns(200.0 + 37.0 * (step % 9));
    if (step == 0) begin
      start_pending_read(REG_DROPS + 12'h030);
    end
    land_before_edge(CORE, lead);
    for (int k = 0; k < CLIENTS; k++) begin
      if (u_fabric.beat_index[k] >= 0 && sent[k][u_fabric.current_seq[k]].first_beat < $realtime - DECIDED) begin
        discards_sure[k]++;
      end
    end
    rst_cli_n = 1'b0;
    asserted = $realtime;
    assert_edge = hclk_edges;
    flag_frames(asserted - DECIDED, asserted, 1.0e12);
    if (step == 0) begin
      check_pending_error(assert_edge, "DROPS_3 read");
    end
    wait_until(asserted + SWEEP_HOLD);
    release_at_hclk(CLI);
    released = $realtime;
    if (step == 0) begin
      check_release(REG_DROPS + 12'h030, 32'h0000FFFF, 32'h0, "DROPS_3");
    end
    $display("NOTE %0.3f ns: %s asserted %0.3f ns before a rising edge of clk_core, released at %0.3f ns",
             asserted, name, lead, released);

    // The fabric gave up its open frames, and DROPS_k restarts from 0
    flag_frames(asserted - DECIDED, released, released);
    drop_windows.delete();
    resume_and_pause(name, released);
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, {ALL_CLIENTS, ALL_CLIENTS}, $sformatf("STATE after %s", name));
    check_drops(name);
    check_frames_running(name);
    resume_fabric();
  endtask

  // rst_ahb_n lands at a swept phase of the clock of the far end that
  // serves a pending access. SERVICE is written again at the third edge
  // after the release, away from a multiframe boundary, so the clients
  // stay in RUN; their beats in between are dropped.
  task automatic pulse_ahb(int step);
    string name;
    realtime asserted;
    realtime released;
    realtime serviced;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] old_word;
    bit write;
    int kind;
    int domain;
    int client;
    int word;
    int response;
    real lead;
    name = $sformatf("rst_ahb_n pulse %0d", step);
    kind = step % 4;
    client = step % CLIENTS;
    word = 16 * client + 4 + step % 12;
    domain = (kind == 2) ? CLI : CORE;
    lead = (step + 0.5) / SWEEP_STEPS * ((domain == CLI) ? 1.99 * period_ns : period_ns);
    wait_ns(200.0 + 37.0 * (step % 9));
    while (u_checker.omfi >= MULTIFRAME - 2) begin
      @(negedge clk_core);
    end

    // A map write that changes no owner, a trail-trace write to a byte that
    // the line checker does not compare, or a far read. Words above the
    // first four of a client are not programmed, so the old word is read.
    u_ahb.read(REG_TTI + 12'(4 * word), old_word);
    case (kind)
      0: begin
        write = 1'b1;
        address = REG_TSMAP + 12'(4 * (step % MAP_WORDS));
        wdata = map_word(step % MAP_WORDS);
      end
      1: begin
        write = 1'b1;
        address = REG_TTI + 12'(4 * word);
        wdata = ~old_word ^ 32'(step);
      end
      2: begin
        write = 1'b0;
        address = REG_DROPS + 12'(16 * client);
        wdata = 32'h0;
      end
      default: begin
        write = 1'b0;
        address = REG_FRAMES + 12'(16 * client);
        wdata = 32'h0;
      end
    endcase
    @(negedge hclk);
    pending_done = 1'b0;
    fork
      begin
        u_ahb.access(write, address, wdata, 3'd2, 1'b1, pending_data, pending_response);
        pending_done = 1'b1;
      end
    join_none
    #(1.0 + 0.83 * step);
    land_before_edge(domain, lead);
    rst_ahb_n = 1'b0;
    asserted = $realtime;
    set_service_bits(16'h0000);
    flag_frames(asserted - 4.0, asserted, 1.0e12);
    wait (pending_done);
    wait_until(asserted + SWEEP_HOLD);
    release_at_hclk(AHB);
    released = $realtime;
    access_at_edge(3, 1'b1, REG_SERVICE, 32'(ALL_CLIENTS), rdata, response);
    serviced = $realtime;
    set_service_bits(ALL_CLIENTS);
    flag_frames(asserted - 4.0, serviced + 10.0, 1.0e12);
    if (response != OKAY) begin
      fail($sformatf("%s: SERVICE write at the third edge after the release ends with %0d", name, response));
    end
    $display("NOTE %0.3f ns: %s with %s of 0x%03h pending (%0d), asserted %0.3f ns before a rising edge of %s",
             asserted, name, write ? "a write" : "a read", address, pending_response, lead,
             (domain == CLI) ? "clk_cli" : "clk_core");

    // The pending access may or may not have been made, and a later access
    // gets its own answer
    u_ahb.read_expect(REG_TTI + 12'(4 * (16 * client)), 32'hFFFFFFFF, tti_word(16 * client),
                      $sformatf("TTI word %0d after %s", 16 * client, name));
    if (kind == 1) begin
      u_ahb.read(address, rdata);
      if (rdata !== old_word && rdata !== wdata) begin
        fail($sformatf("%s: TTI word %0d reads %08h, neither the old %08h nor the new %08h",
                       name, word, rdata, old_word, wdata));
      end
      for (int b = 0; b < 4; b++) begin
        trail_trace[client][4 * (word % 16) + b] = rdata[31 - 8 * b -: 8];
      end
    end
    if (kind == 0) begin
      u_ahb.read_expect(address, 32'hFFFFFFFF, wdata, $sformatf("TSMAP after %s", name));
    end
    u_ahb.read_expect(REG_SERVICE, 32'hFFFFFFFF, 32'(ALL_CLIENTS), $sformatf("SERVICE after %s", name));

    drop_windows.push_back('{asserted + 16.0, serviced - 8.0, asserted - 4.0, serviced + 10.0});
    flag_frames(asserted - 4.0, serviced + 10.0, serviced + 10.0);
    resume_and_pause(name, serviced);
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, {ALL_CLIENTS, ALL_CLIENTS}, $sformatf("STATE after %s", name));
    check_drops(name);
    check_frames_running(name);
    resume_fabric();
  endtask

  // rst_core_n lands at a swept phase of clk_cli while the fabric spends
  // the credits it holds. The clients come back through CLEAR with Cm 0,
  // so their frames fill the buffers and stop there; they are counted
  // against what the fabric sent.
  task automatic pulse_core(int step);
    string name;
    realtime asserted;
    realtime released;
    logic [31:0] frames;
    real lead;
    int least;
    int most;
    name = $sformatf("rst_core_n pulse %0d", step);
    lead = (step + 0.5) / SWEEP_STEPS * 1.99 * period_ns;
    wait_ns(200.0 + 37.0 * (step % 9));

    // The fabric collects its credits and spends them into the reset
    for (int k = 0; k < CLIENTS; k++) begin
      fabric_pause[k] = 1'b1;
    end
    paused_at = $realtime;
    wait_ns(150.0);
    land_before_edge(CLI, lead);
    rst_core_n = 1'b0;
    asserted = $realtime;
    resume_fabric();
    wait_until(asserted + SWEEP_HOLD);
    release_at_hclk(CORE);
    released = $realtime;
    core_reset_end = released;
    $display("NOTE %0.3f ns: %s asserted %0.3f ns before a rising edge of clk_cli, released at %0.3f ns",
             asserted, name, lead, released);

    drop_windows.push_back('{asserted + 4.0, released - 1.0, asserted - 3.0, released + CLEARED});
    resume_and_pause(name, released);
    u_ahb.read_expect(REG_STATE, 32'(ALL_CLIENTS), 32'(ALL_CLIENTS), $sformatf("STATE after %s", name));
    check_drops(name);

    // Frames begun after CLEAR are stored, frames open over the reset are
    // not, and nothing is discarded
    for (int k = 0; k < CLIENTS; k++) begin
      least = 0;
      most = 0;
      for (int s = 0; s < sent_count[k]; s++) begin
        if (sent[k][s].complete && sent[k][s].kind == KIND_GOOD) begin
          least += (sent[k][s].first_beat >= released + CLEARED);
          most += (sent[k][s].first_beat >= asserted - 2.0);
        end
      end
      u_ahb.read(REG_FRAMES + 12'(16 * k), frames);
      if (frames[15:0] < least || frames[15:0] > most) begin
        fail($sformatf("%s: FRAMES_%0d reads %0d, expected %0d to %0d", name, k, frames[15:0], least, most));
      end
      u_ahb.read_expect(REG_DISCARDS + 12'(16 * k), 32'h0000FFFF, 32'h0, $sformatf("DISCARDS_%0d after %s", k, name));
    end
    resume_fabric();
  endtask

  // Each far reset alone, at swept phases of the receiving clock, with every
  // client in service under traffic. Zero-delay simulation cannot show a
  // register taking a reset one edge apart from another, so this checks
  // the documented outcomes: credits, counters and frames.
  task automatic run_reset_sweep();
    realtime first_pulse;
    logic [31:0] frames;
    logic [31:0] discards;
    int open;
    setup(MAP_CONTIGUOUS, ALL_CLIENTS, 1'b1);
    enable_traffic(ALL_CLIENTS, PATTERN_MIXED);
    wait_ns(300.0);
    start_framer();
    wait_until(multiframe_time(1, framer_started) + cycles(1000));
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, {ALL_CLIENTS, ALL_CLIENTS}, "STATE before the sweep");
    first_pulse = $realtime;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      pulse_cli(step);
    end
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      pulse_ahb(step);
    end

    // Every stored frame leaves on the line once
    stop_traffic();
    wait_ns(4000.0);
    for (int k = 0; k < CLIENTS; k++) begin
      open = 0;
      for (int s = 0; s < sent_count[k]; s++) begin
        open += ambiguous[k][s] && !sent[k][s].received;
      end
      u_ahb.read(REG_FRAMES + 12'(16 * k), frames);
      u_ahb.read(REG_DISCARDS + 12'(16 * k), discards);
      $display("NOTE client %0d: FRAMES %0d, DISCARDS %0d (%0d to %0d), %0d frames received",
               k, frames[15:0], discards[15:0], discards_sure[k], open, frames_received[k]);
      if (frames[15:0] != frames_received[k]) begin
        fail($sformatf("FRAMES_%0d reads %0d after the drain, but %0d frames arrived", k, frames[15:0],
                       frames_received[k]));
      end
      if (discards[15:0] < discards_sure[k] || discards[15:0] > open) begin
        fail($sformatf("DISCARDS_%0d reads %0d after the drain, expected %0d to %0d", k, discards[15:0],
                       discards_sure[k], open));
      end
      check_received_after(k, first_pulse + 500.0, 5);
    end

    // rst_cli_n with the fabric idle clears DROPS_k, so that the counts
    // below are of core resets alone. Long frames from here on, so that the
    // buffers of clients in FILL keep room for the credit check.
    @(negedge clk_cli);
    rst_cli_n = 1'b0;
    wait_ns(SWEEP_HOLD);
    release_at_hclk(CLI);
    drop_windows.delete();
    wait_ns(300.0);
    check_drops("rst_cli_n with the fabric idle");
    for (int k = 0; k < CLIENTS; k++) begin
      mark_unreceived(k, 1.0e12);
    end
    enable_traffic(ALL_CLIENTS, PATTERN_LONG);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      pulse_core(step);
    end
    stop_traffic();
    wait_ns(2000.0);
    $display("NOTE lowest share of full rate after a release %0.3f", lowest_pace);
  endtask

  // -------------------------------------------------------------------------
  // Slot move
  // -------------------------------------------------------------------------

  // Slots first to last get a new owner in one map word, written early in
  // a frame, so that the line checker takes the PSI byte of that frame from
  // the new map as the block does
  task automatic move_slots(int first, int last, int owner);
    while (framer_position < 20 || framer_position > 200) begin
      @(negedge clk_core);
    end
    for (int s = first; s <= last; s++) begin
      slot_owner[s] = owner;
    end
    u_ahb.write(REG_TSMAP + 12'(4 * (first / 8)), map_word(first / 8));
    u_ahb.read_expect(REG_TSMAP + 12'(4 * (first / 8)), 32'hFFFFFFFF, map_word(first / 8),
                      "TSMAP after a slot move");
  endtask

  logic [7:0] typed [12];

  // The first frame of a client that enters service, compared with header
  // bytes typed in from ITU-T G.7041: idles, the frame's two headers, its
  // 64 bytes, then idles again
  task automatic check_typed_header(int k);
    int index;
    int idles;
    index = 0;
    idles = 0;
    while (index + 4 <= capture.size() && {capture[index], capture[index + 1], capture[index + 2],
           capture[index + 3]} == {typed[0], typed[1], typed[2], typed[3]}) begin
      index += 4;
      idles++;
    end
    $display("NOTE client %0d sent %0d idle frames before its frame", k, idles);
    if (capture.size() < index + 8 + 64 + 16) begin
      fail($sformatf("only %0d GFP bytes of client %0d seen", capture.size(), k));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (capture[index + i] != typed[4 + i]) begin
          fail($sformatf("GFP byte %0d of the 64-byte frame is %02h, typed-in value %02h",
                         i, capture[index + i], typed[4 + i]));
        end
      end
      index += 8 + 64;
      for (int i = 0; i < 16; i++) begin
        if (capture[index + i] != typed[i % 4]) begin
          fail($sformatf("idle byte %0d after the frame is %02h, typed-in value %02h",
                         i, capture[index + i], typed[i % 4]));
        end
      end
    end
  endtask

  // Clients 0 to 5 run while the last two stay OFF. The last client's
  // slots are released, the highest slot of the client below it moves to
  // it, and the two take the free slots, so that each ends with 8. The
  // first frame of the last client is checked against typed-in bytes.
  task automatic run_slot_move();
    localparam int          MOVER   = LAST_CLIENT;
    localparam int          DONOR   = LAST_CLIENT - 1;
    localparam logic [15:0] MOVED   = 16'((32'd1 << MOVER) | (32'd1 << DONOR));
    localparam logic [15:0] RUNNING = ALL_CLIENTS & ~MOVED;
    realtime window_start;
    realtime window_end;
    $readmemh("tests/cases/gfp_header.hex", typed);
    for (int i = 0; i < 12; i++) begin
      if ($isunknown(typed[i])) begin
        fail("tests/cases/gfp_header.hex cannot be read");
        finish_run();
      end
    end
    setup(MAP_CONTIGUOUS, RUNNING, 1'b1);
    enable_traffic(RUNNING, PATTERN_MIXED);
    wait_ns(300.0);
    start_framer();
    wait_until(multiframe_time(1, framer_started) + cycles(2000));
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, {RUNNING, RUNNING}, "STATE before the slot move");

    // Slots of an OFF client released
    move_slots(SLOTS_PER_CLIENT * MOVER, SLOTS_PER_CLIENT * (MOVER + 1) - 1, NO_OWNER);
    wait_ns(3000.0);

    // A slot moved from one OFF client to another
    move_slots(SLOTS_PER_CLIENT * MOVER - 1, SLOTS_PER_CLIENT * MOVER - 1, MOVER);
    wait_ns(3000.0);

    // Free slots taken, the last of them by the client that gave one up
    move_slots(SLOTS_PER_CLIENT * MOVER, SLOTS_PER_CLIENT * (MOVER + 1) - 2, MOVER);
    move_slots(SLOTS_PER_CLIENT * (MOVER + 1) - 1, SLOTS_PER_CLIENT * (MOVER + 1) - 1, DONOR);
    for (int i = 0; i < MAP_WORDS; i++) begin
      u_ahb.read_expect(REG_TSMAP + 12'(4 * i), 32'hFFFFFFFF, map_word(i), "TSMAP after the slot moves");
    end

    // Both enter service and send once out of CLEAR; the last client sends
    // one 64-byte frame first
    set_service(ALL_CLIENTS);
    wait_ns(1000.0);
    capture_client = MOVER;
    fabric_budget[MOVER] = 1;
    enable_traffic(16'(32'd1 << MOVER), PATTERN_64);
    enable_traffic(16'(32'd1 << DONOR), PATTERN_MIXED);

    // Announced in multiframe 2, in effect from multiframe 3
    wait_until(multiframe_time(3, framer_started) + cycles(2000));
    u_ahb.read_expect(REG_STATE, 32'hFFFFFFFF, {ALL_CLIENTS, ALL_CLIENTS}, "STATE after the slot move");
    check_typed_header(MOVER);
    fabric_budget[MOVER] = -1;
    fabric_pattern[MOVER] = PATTERN_MIXED;
    window_start = $realtime + 200.0;
    window_end = multiframe_time(3, framer_started) + cycles(10000);
    wait_until(window_end);
    stop_traffic();
    for (int k = 0; k < CLIENTS; k++) begin
      check_rate(k, window_start, window_end, 0.97);
    end
    wait_ns(4000.0);
    check_received_after(MOVER, window_start, 5);
    check_received_after(DONOR, window_start, 5);
    check_cm_registers();
    check_counters("after the slot move");
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "workload":      begin run_seed = 1;  watchdog_ns = 140000.0; end
      "idle":          begin run_seed = 2;  watchdog_ns = 30000.0;  end
      "reset_core":    begin run_seed = 3;  watchdog_ns = 220000.0; end
      "reset_ahb":     begin run_seed = 5;  watchdog_ns = 200000.0; end
      "errors":        begin run_seed = 6;  watchdog_ns = 140000.0; end
      "service":       begin run_seed = 7;  watchdog_ns = 200000.0; end
      "interleaved":   begin run_seed = 8;  watchdog_ns = 140000.0; end
      "short_frames":  begin run_seed = 9;  watchdog_ns = 140000.0; end
      "quiet_clients": begin run_seed = 11; watchdog_ns = 140000.0; end
      "gate_closed":   begin run_seed = 12; watchdog_ns = 180000.0; end
      "reset_sweep":   begin run_seed = 13; watchdog_ns = 400000.0; end
      "slot_move":     begin run_seed = 14; watchdog_ns = 320000.0; end
      default: begin
        run_seed = 0;
        watchdog_ns = 1000.0;
        fail($sformatf("unknown run %s", test));
      end
    endcase
    framer_mfas_start = ((run_seed - 1) * 37) % 256;
    $display("NOTE run %s, clk_core period %0.3f ns", test, period_ns);
    #0.1;
    case (test)
      "workload":      run_workload();
      "idle":          run_idle();
      "reset_core":    run_reset_core();
      "reset_ahb":     run_reset_ahb();
      "errors":        run_errors();
      "service":       run_service();
      "interleaved":   run_interleaved();
      "short_frames":  run_short_frames();
      "quiet_clients": run_quiet_clients();
      "gate_closed":   run_gate_closed();
      "reset_sweep":   run_reset_sweep();
      "slot_move":     run_slot_move();
      default:         ;
    endcase
    finish_run();
  end

endmodule
