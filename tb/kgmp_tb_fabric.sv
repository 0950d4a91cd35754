// ===========================================================================
// kgmp_tb_fabric.sv : client fabric model that obeys credits
// ===========================================================================

`timescale 1ns/1ps

module kgmp_tb_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  int           run_seed,
  output logic         cli_valid,
  output logic [3:0]   cli_chan,
  output logic         cli_sop,
  output logic         cli_eop,
  output logic [4:0]   cli_mty,
  output logic         cli_err,
  output logic [255:0] cli_data,
  input  logic         cli_credit_valid,
  input  logic [3:0]   cli_credit_chan
);

  import kgmp_tb_pkg::*;

  int          beat_index  [CLIENTS] = '{default: 0};
  int          beat_count  [CLIENTS] = '{default: 0};
  int          current_seq [CLIENTS] = '{default: 0};
  int          length      [CLIENTS] = '{default: 0};
  int          kind        [CLIENTS] = '{default: 0};
  int          chosen      [CLIENTS] = '{default: 0};
  bit          last_open   [CLIENTS] = '{default: 0};
  realtime     next_start  [CLIENTS] = '{default: 0.0};
  logic [31:0] random      [CLIENTS] = '{default: '0};
  int          turn = 0;
  bit          cli_reset_seen = 0;
  bit          core_reset_seen = 0;
  bit          core_reset_seen_before = 0;
  bit          reset_done = 0;

  initial begin
    for (int k = 0; k < CLIENTS; k++) begin
      beat_index[k] = -1;
      next_start[k] = 0.0;
      random[k] = 32'h1234_5678 ^ (k * 32'h9E37_79B9);
    end
    cli_valid = 1'b0;
    cli_chan  = '0;
    cli_sop   = 1'b0;
    cli_eop   = 1'b0;
    cli_mty   = '0;
    cli_err   = 1'b0;
    cli_data  = '0;
  end

  // -------------------------------------------------------------------------
  // Frame sizes
  // -------------------------------------------------------------------------

  function automatic int next_random(int client, int range);
    random[client] = random[client] * 32'd1664525 + 32'd1013904223 + run_seed;
    return int'(random[client][31:8] % range);
  endfunction

  function automatic int mixed_length(int client);
    int pick;
    pick = next_random(client, 100);
    if (pick < 15) return 64;
    if (pick < 25) return 65 + next_random(client, 63);
    if (pick < 50) return 128 + next_random(client, 1372);
    if (pick < 55) return 1500;
    if (pick < 75) return 1518;
    if (pick < 85) return 1519 + next_random(client, 481);
    return 2000;
  endfunction

  // The first frames of the error pattern hit the limits exactly
  function automatic void choose_frame(int client, output int frame_length, output int frame_kind);
    int pick;
    int count;
    frame_kind = KIND_GOOD;
    count = chosen[client];
    chosen[client]++;
    case (fabric_pattern[client])
      PATTERN_64: begin
        frame_length = 64;
      end
      PATTERN_LONG: begin
        frame_length = 1519 + next_random(client, 482);
      end
      PATTERN_SHORT: begin
        case (count % 4)
          0:       frame_length = 65;
          1:       frame_length = 66;
          2:       frame_length = 81;
          default: frame_length = 97;
        endcase
      end
      PATTERN_ERRORS: begin
        case (count)
          0:  begin frame_length = 64;   end
          1:  begin frame_length = 63;   frame_kind = KIND_RUNT;      end
          2:  begin frame_length = 2000; end
          3:  begin frame_length = 2001; frame_kind = KIND_OVERSIZE;  end
          4:  begin frame_length = 2048; frame_kind = KIND_OVERSIZE;  end
          5:  begin frame_length = 64;   frame_kind = KIND_ERRORED;   end
          6:  begin frame_length = 1518; frame_kind = KIND_TRUNCATED; end
          7:  begin frame_length = 2017; frame_kind = KIND_OVERSIZE;  end
          8:  begin frame_length = 1;    frame_kind = KIND_RUNT;      end
          default: begin
            pick = next_random(client, 100);
            frame_length = mixed_length(client);
            if (pick < 12) begin
              frame_kind = KIND_ERRORED;
            end else if (pick < 24) begin
              frame_length = 1 + next_random(client, 63);
              frame_kind = KIND_RUNT;
            end else if (pick < 34) begin
              frame_length = 2001 + next_random(client, 600);
              frame_kind = KIND_OVERSIZE;
            end else if (pick < 40) begin
              frame_length = 64 + next_random(client, 1937);
              frame_kind = KIND_TRUNCATED;
            end
          end
        endcase
      end
      default: begin
        frame_length = mixed_length(client);
      end
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Frame start
  // -------------------------------------------------------------------------

  // A truncated frame is closed by the next start, so one more frame is
  // allowed after a stop.
  function automatic bit can_start(int client);
    if (!fabric_enable[client] && !last_open[client]) return 1'b0;
    if (fabric_budget[client] == 0 && !last_open[client]) return 1'b0;
    return $realtime >= next_start[client];
  endfunction

  function automatic void start_frame(int client);
    frame_record_t record;
    int frame_length;
    int frame_kind;
    if (sent_count[client] == MAX_RECORDS) begin
      fail($sformatf("client %0d: more than %0d frames", client, MAX_RECORDS));
      $finish;
    end
    if (!fabric_enable[client] || fabric_budget[client] == 0) begin
      frame_length = 64;
      frame_kind = KIND_GOOD;
    end else begin
      choose_frame(client, frame_length, frame_kind);
    end
    if (fabric_budget[client] > 0) begin
      fabric_budget[client]--;
    end
    current_seq[client] = sent_count[client];
    length[client] = frame_length;
    kind[client] = frame_kind;
    beat_index[client] = 0;
    beat_count[client] = (frame_length + 31) / 32;
    if (frame_kind == KIND_TRUNCATED) begin
      beat_count[client] = 1 + next_random(client, beat_count[client] - 1);
      last_open[client] = 1'b1;
    end else begin
      last_open[client] = 1'b0;
    end
    record.length = frame_length;
    record.kind = frame_kind;
    record.received = 1'b0;
    record.complete = 1'b0;
    record.earliest = next_start[client];
    record.first_beat = $realtime;
    record.last_beat = $realtime;
    if (frame_kind != KIND_GOOD) begin
      record.status = BAD;
    end else if ($realtime <= optional_until[client]) begin
      record.status = OPTIONAL;
    end else begin
      record.status = MUST;
    end
    sent[client][sent_count[client]] = record;
    sent_count[client]++;
    if (frame_kind == KIND_OVERSIZE && beat_count[client] > 63) begin
      expected_drops[client] += beat_count[client] - 63;
    end
    if (frame_kind == KIND_TRUNCATED) begin
      bad_frames[client]++;
    end
    next_start[client] = $realtime + (frame_length + 20) / fabric_bytes_per_ns;
  endfunction

  // -------------------------------------------------------------------------
  // Reset of the fabric
  // -------------------------------------------------------------------------

  // The fabric clears its credits with rst_cli_n and gives up the frame in
  // progress, which can then never arrive.
  function automatic void abandon_frames();
    for (int k = 0; k < CLIENTS; k++) begin
      if (beat_index[k] >= 0) begin
        set_status(k, current_seq[k], BAD);
        if (kind[k] == KIND_TRUNCATED) begin
          bad_frames[k]--;
        end
        if (kind[k] == KIND_OVERSIZE && beat_count[k] > 63) begin
          expected_drops[k] -= beat_count[k] - 63;
        end
      end
      beat_index[k] = -1;
      last_open[k] = 1'b0;
      credits_held[k] = 0;
    end
  endfunction

  // The core side's reset is released on the second clk_cli edge after
  // rst_core_n deasserts, so no credit may follow the first two.
  int core_release_edges = 0;

  always @(posedge clk) begin
    cli_reset_seen <= !rst_n;
    core_reset_seen <= !core_rst_n;
    core_reset_seen_before <= core_reset_seen;
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
    if (!core_rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 3) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  // -------------------------------------------------------------------------
  // Beats and credits
  // -------------------------------------------------------------------------

  always @(negedge clk) begin
    int client;
    int byte_index;
    logic [255:0] data;
    beat_record_t beat;

    cli_valid = 1'b0;
    cli_sop   = 1'b0;
    cli_eop   = 1'b0;
    cli_mty   = '0;
    cli_err   = 1'b0;

    if (!rst_n) begin
      abandon_frames();
    end else begin

      // Pick a client with a credit and a beat to send
      client = -1;
      for (int i = 0; i < CLIENTS; i++) begin
        int k;
        k = (turn + i) % CLIENTS;
        if (client < 0 && credits_held[k] > 0 && !fabric_pause[k] &&
            (beat_index[k] >= 0 || can_start(k))) begin
          client = k;
        end
      end

      // Send it
      if (client >= 0) begin
        turn = (client + 1) % CLIENTS;
        if (beat_index[client] < 0) begin
          start_frame(client);
        end
        for (int b = 0; b < 32; b++) begin
          byte_index = 32 * beat_index[client] + b;
          if (byte_index < length[client]) begin
            data[255 - 8 * b -: 8] = frame_byte(client, current_seq[client], byte_index);
          end else begin
            data[255 - 8 * b -: 8] = 8'hA5;
          end
        end
        cli_valid = 1'b1;
        cli_chan  = client[3:0];
        cli_data  = data;
        cli_sop   = (beat_index[client] == 0);
        if (beat_index[client] == beat_count[client] - 1 && kind[client] != KIND_TRUNCATED) begin
          cli_eop = 1'b1;
          cli_mty = 5'(32 * beat_count[client] - length[client]);
          cli_err = (kind[client] == KIND_ERRORED);
          if (kind[client] == KIND_GOOD) begin
            good_frames[client]++;
          end else begin
            bad_frames[client]++;
          end
        end
        set_last_beat(client, current_seq[client], cli_eop);
        beat.driven = $realtime;
        beat.number = current_seq[client];
        beat_log[client].push_back(beat);
        beats_sent[client]++;
        credits_held[client]--;
        beat_index[client]++;
        if (beat_index[client] == beat_count[client]) begin
          beat_index[client] = -1;
        end
      end

      // Credits take effect from the next beat, as for a registered fabric
      if (cli_credit_valid === 1'b1) begin
        if (cli_credit_chan >= CLIENTS) begin
          fail($sformatf("credit for client %0d, which does not exist", cli_credit_chan));
        end else begin
          credits_held[cli_credit_chan]++;
          if (credits_held[cli_credit_chan] > MAX_CREDITS) begin
            fail($sformatf("fabric holds %0d credits for client %0d, over the share of %0d",
                           credits_held[cli_credit_chan], cli_credit_chan, MAX_CREDITS));
          end
        end
      end
    end

    // No credit in or right after a reset of either side
    if (reset_done && $isunknown(cli_credit_valid)) begin
      fail("cli_credit_valid is unknown after reset");
    end
    if (cli_credit_valid === 1'b1 && cli_reset_seen) begin
      fail("credit returned while rst_cli_n is asserted");
    end
    if (cli_credit_valid === 1'b1 && core_reset_seen && core_reset_seen_before) begin
      fail("credit returned while rst_core_n is asserted");
    end
    if (cli_credit_valid === 1'b1 && !core_reset_seen && core_release_edges < 3) begin
      fail($sformatf("credit returned %0d clk_cli edges after rst_core_n deasserts", core_release_edges));
    end

    // The ports are sized for ten clients, and with eight bit 3 of the
    // credit's client is 0 in every cycle
    if (reset_done && !cli_reset_seen && cli_credit_chan[3] !== 1'b0) begin
      fail("cli_credit_chan[3] is not 0");
    end
  end

endmodule
