// ===========================================================================
// kgmp_ingress.sv : client bus input stage and credit return
// ===========================================================================

module kgmp_ingress #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                         clk,
  input  logic                         clk_gated,
  input  logic                         rst_n,
  input  logic                         core_rst_n,

  input  logic                         cli_valid,
  input  logic [3:0]                   cli_chan,
  input  logic                         cli_sop,
  input  logic                         cli_eop,
  input  logic [4:0]                   cli_mty,
  input  logic                         cli_err,
  input  logic [255:0]                 cli_data,
  output logic                         cli_credit_valid,
  output logic [3:0]                   cli_credit_chan,

  input  logic [NUM_CLIENTS-1:0]       service_ahb,
  input  logic [NUM_CLIENTS-1:0]       space_ok_core,

  output logic                         fifo_wr_en,
  output logic [255:0]                 fifo_wr_data,
  output logic [11:0]                  fifo_wr_side,
  input  logic                         fifo_wr_flushing,
  input  logic                         fifo_free_valid,
  input  logic [3:0]                   fifo_free_chan,

  output logic                         cli_gate_enable,
  output logic [NUM_CLIENTS-1:0][15:0] drop_count
);

  localparam int N        = NUM_CLIENTS;
  localparam int SHARE    = 6;
  localparam int CUT_BEAT = 62;

  // =========================================================================
  // Always-on part (clk)
  // =========================================================================

  // Synchronized controls
  logic [N-1:0] service_sync;
  logic [N-1:0] service;
  logic [N-1:0] space_ok;

  for (genvar k = 0; k < N; k++) begin : g_sync
    kgmp_sync u_service_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (service_ahb[k]),
      .q     (service_sync[k])
    );

    kgmp_sync u_space_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (space_ok_core[k]),
      .q     (space_ok[k])
    );
  end

  // Beats are judged on a copy of SERVICE one cycle younger than the one
  // that opens the root gate, so the gated data register of every kept beat
  // has been clocked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service <= '0;
    end else begin
      service <= service_sync;
    end
  end

  logic core_ready;

  assign core_ready = core_rst_n && !fifo_wr_flushing;

  // Valid and channel input registers
  logic       beat_valid;
  logic [3:0] beat_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cli_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_chan <= cli_chan;
  end

  // =========================================================================
  // Gated part (clk_gated)
  // =========================================================================

  // Beat input registers
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_mty;
  logic         beat_err;
  logic [255:0] beat_data;

  always_ff @(posedge clk_gated) begin
    beat_sop  <= cli_sop;
    beat_eop  <= cli_eop;
    beat_mty  <= cli_mty;
    beat_err  <= cli_err;
    beat_data <= cli_data;
  end

  // Frame state lookup
  logic [N-1:0]      frame_open;
  logic [N-1:0][5:0] frame_beats;
  logic [N-1:0]      beat_hit;
  logic              hit_service;
  logic              hit_open;
  logic [5:0]        hit_beats;

  always_comb begin
    hit_service = 1'b0;
    hit_open    = 1'b0;
    hit_beats   = '0;
    for (int k = 0; k < N; k++) begin
      beat_hit[k] = beat_valid && beat_chan == 4'(k);
      hit_service = hit_service | (beat_hit[k] & service[k]);
      hit_open    = hit_open | (beat_hit[k] & frame_open[k]);
      hit_beats   = hit_beats | ({6{beat_hit[k]}} & frame_beats[k]);
    end
  end

  // Keep, drop or cut the beat
  logic beat_keep;
  logic beat_cut;

  assign beat_keep = hit_service && core_ready && (beat_sop || hit_open);

  // Beat 62 holds bytes 1984 to 2015, so it ends a legal frame only as an
  // end beat of at most 16 bytes.
  assign beat_cut = hit_open && !beat_sop && hit_beats == 6'(CUT_BEAT) && !(beat_eop && beat_mty[4]);

  // FIFO write
  assign fifo_wr_en   = beat_keep;
  assign fifo_wr_data = beat_data;
  assign fifo_wr_side = {beat_chan, beat_sop, beat_eop || beat_cut, beat_mty, beat_err || beat_cut};

  // Per-channel frame state. A cut closes the frame, so the rest of an
  // oversize frame is dropped as beats without an open frame.
  for (genvar k = 0; k < N; k++) begin : g_frame
    always_ff @(posedge clk_gated) begin
      if (!rst_n || !core_ready || !service[k]) begin
        frame_open[k] <= 1'b0;
      end else if (beat_hit[k]) begin
        if (beat_sop) begin
          frame_open[k] <= !beat_eop;
        end else if (beat_cut || beat_eop) begin
          frame_open[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk_gated) begin
      if (beat_hit[k] && beat_sop) begin
        frame_beats[k] <= 6'd1;
      end else if (beat_hit[k] && frame_open[k]) begin
        frame_beats[k] <= frame_beats[k] + 1'b1;
      end
    end
  end

  // =========================================================================
  // Credits and drops (clk)
  // =========================================================================

  logic [N-1:0][2:0] held;
  logic [N-1:0][2:0] queued;
  logic [N-1:0]      eligible;
  logic [N-1:0]      upper;
  logic [N-1:0]      candidates;
  logic [N-1:0]      granted;
  logic [N-1:0]      freed;
  logic [N-1:0]      queued_busy;
  logic [3:0]        grant_chan;
  logic              grant_any;
  logic [3:0]        last_grant;

  // Eligible channels
  always_comb begin
    for (int k = 0; k < N; k++) begin
      eligible[k]    = service[k] && core_ready && space_ok[k] && 4'(held[k]) + 4'(queued[k]) < 4'(SHARE);
      freed[k]       = fifo_free_valid && fifo_free_chan == 4'(k);
      queued_busy[k] = |queued[k];
    end
  end

  // Round robin after the last grant
  always_comb begin
    for (int k = 0; k < N; k++) begin
      upper[k] = eligible[k] && 4'(k) > last_grant;
    end
    candidates = (|upper) ? upper : eligible;
    grant_any  = |eligible;
    grant_chan = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (candidates[k]) begin
        grant_chan = 4'(k);
      end
    end
    for (int k = 0; k < N; k++) begin
      granted[k] = grant_any && grant_chan == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cli_credit_valid <= 1'b0;
      cli_credit_chan  <= '0;
      last_grant       <= '0;
    end else begin
      cli_credit_valid <= grant_any;
      if (grant_any) begin
        cli_credit_chan <= grant_chan;
        last_grant      <= grant_chan;
      end
    end
  end

  // Held, queued and dropped beats per channel
  for (genvar k = 0; k < N; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[k] <= '0;
      end else begin
        held[k] <= held[k] + 3'(granted[k]) - 3'(beat_hit[k]);
      end
    end

    // The FIFO is emptied by a core reset, so its entries are forgotten
    always_ff @(posedge clk) begin
      if (!rst_n || !core_ready) begin
        queued[k] <= '0;
      end else begin
        queued[k] <= queued[k] + 3'(beat_hit[k] && beat_keep) - 3'(freed[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count[k] <= '0;
      end else if (beat_hit[k] && !beat_keep) begin
        drop_count[k] <= drop_count[k] + 1'b1;
      end
    end
  end

  // Root gate enable. A beat kept in cycle c needs clk_gated edges at the
  // end of c-1 and c, which the two copies of SERVICE cover.
  assign cli_gate_enable = (|service_sync) || (|service) || (|queued_busy) || fifo_wr_flushing;

endmodule
