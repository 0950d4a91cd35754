// ===========================================================================
// kgmp_gmp_engine.sv : OPU4 position, GMP lane plan, service states
// ===========================================================================

module kgmp_gmp_engine #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                           clk,
  input  logic [NUM_CLIENTS-1:0]         client_clk,
  input  logic                           rst_n,
  input  logic                           line_req,
  input  logic                           line_frame_start,
  input  logic [7:0]                     line_mfas,
  input  logic [NUM_CLIENTS-1:0]         service_ahb,
  input  logic [79:0][3:0]               tsmap,
  input  logic [NUM_CLIENTS-1:0][5:0]    stage_level,
  input  logic [NUM_CLIENTS-1:0]         inflight,
  output logic                           plan_valid,
  output logic [15:0]                    plan_data,
  output logic [15:0][3:0]               plan_owner,
  output logic [7:0]                     plan_column15,
  output logic [7:0]                     plan_column16,
  output logic [NUM_CLIENTS-1:0]         client_gate_enable,
  output logic [NUM_CLIENTS-1:0]         client_clear,
  output logic [NUM_CLIENTS-1:0]         sched_enable,
  output logic [NUM_CLIENTS-1:0]         accept_enable,
  output logic [NUM_CLIENTS-1:0]         start_enable,
  output logic [NUM_CLIENTS-1:0]         state_active,
  output logic [NUM_CLIENTS-1:0]         state_run,
  output logic [NUM_CLIENTS-1:0][13:0]   cm_current,
  output logic [NUM_CLIENTS-1:0][13:0]   cm_next
);

  import kgmp_pkg::*;

  localparam int N = NUM_CLIENTS;

  localparam logic [14:0] PSERVER_VALUE = 15'(PSERVER);
  localparam logic [13:0] CM_LOW        = 14'(CM_BASE);
  localparam logic [13:0] CM_HIGH       = 14'(CM_BASE + 1);
  localparam logic [8:0]  FRAC_STEP     = 9'(CM_FRAC_NUM);
  localparam logic [8:0]  FRAC_MODULUS  = 9'(CM_FRAC_DEN);
  localparam logic [7:0]  LAST_WORD     = 8'(ROW_WORDS - 1);

  typedef enum logic [2:0] {
    SERVICE_OFF,
    SERVICE_CLEAR,
    SERVICE_FILL,
    SERVICE_RUN,
    SERVICE_LEAVE,
    SERVICE_DRAIN
  } service_state_t;

  // JC3 over JC1 and JC2, generator x^8 + x^3 + x^2 + 1
  function automatic logic [7:0] jc_crc(input logic [15:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int n = 15; n >= 0; n--) begin
      feedback = crc[7] ^ bits[n];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  // -------------------------------------------------------------------------
  // Stage 1: request register
  // -------------------------------------------------------------------------

  logic       req_q;
  logic       frame_start_q;
  logic [7:0] mfas_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q         <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      req_q         <= line_req;
      frame_start_q <= line_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    mfas_q <= line_mfas;
  end

  // -------------------------------------------------------------------------
  // Stage 2: OPU4 position
  // -------------------------------------------------------------------------

  // The slot of lane 0 is always a multiple of 8, so the position keeps
  // that slot's group of eight (0 to 9) and lane i reads slot 8 x group + i.
  // Position and slot lookup are registered apart, so stage 2 takes two
  // cycles and line_data follows the request register by exactly 7 cycles.

  logic       aligned;
  logic       word_accept;
  logic       position_valid;
  logic [1:0] row;
  logic [7:0] word;
  logic [3:0] group;
  logic [6:0] omfi;
  logic [7:0] frame_mfas;
  logic [1:0] row_next;
  logic [7:0] word_next;
  logic [3:0] group_next;
  logic [6:0] omfi_next;
  logic [7:0] mfas_next;
  logic [6:0] omfi_step;

  assign word_accept = req_q && (aligned || frame_start_q);
  assign omfi_step   = (omfi == 7'(OMFI_COUNT - 1)) ? 7'd0 : omfi + 7'd1;

  always_comb begin
    row_next  = row;
    word_next = word + 8'd1;
    omfi_next = omfi;
    mfas_next = frame_mfas;
    if (word == 8'd0) begin
      group_next = row[0] ? 4'd5 : 4'd0;
    end else if (group >= 4'd8) begin
      group_next = group - 4'd8;
    end else begin
      group_next = group + 4'd2;
    end
    if (frame_start_q) begin
      row_next  = 2'd0;
      word_next = 8'd0;
      omfi_next = aligned ? omfi_step : 7'd0;
      mfas_next = mfas_q;
    end else if (word == LAST_WORD) begin
      // Without a frame start the position runs on into the next frame
      row_next  = row + 2'd1;
      word_next = 8'd0;
      if (row == 2'd3) begin
        omfi_next = omfi_step;
        mfas_next = frame_mfas + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned        <= 1'b0;
      position_valid <= 1'b0;
      row            <= 2'd0;
      word           <= 8'd0;
      group          <= 4'd0;
      omfi           <= 7'd0;
      frame_mfas     <= 8'd0;
    end else begin
      position_valid <= word_accept;
      if (req_q && frame_start_q) begin
        aligned <= 1'b1;
      end
      if (word_accept) begin
        row        <= row_next;
        word       <= word_next;
        group      <= group_next;
        omfi       <= omfi_next;
        frame_mfas <= mfas_next;
      end
    end
  end

  // -------------------------------------------------------------------------
  // First and last slot of each client
  // -------------------------------------------------------------------------

  // A counter sweeps the slot map one slot per cycle and refreshes each
  // client's first and last slot, so they trail a map write by at most two
  // sweeps (160 cycles). The map of a client may only change while it is
  // OFF, and its first nonzero Cm takes effect more than a multiframe after
  // it leaves OFF, so the lag is never seen on the line.

  logic [6:0]            sweep_slot;
  logic [3:0]            sweep_owner;
  logic                  sweep_start;
  logic                  sweep_end;
  logic [N-1:0]          sweep_found;
  logic [N-1:0][6:0]     sweep_last;
  logic [N-1:0]          owns_slot;
  logic [N-1:0][6:0]     first_slot;
  logic [N-1:0][3:0]     first_group;
  logic [N-1:0][2:0]     first_lane;
  logic [N-1:0][6:0]     last_slot;

  assign sweep_owner = tsmap[sweep_slot];
  assign sweep_start = (sweep_slot == 7'd0);
  assign sweep_end   = (sweep_slot == 7'(TS_COUNT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_end) begin
      sweep_slot <= 7'd0;
    end else begin
      sweep_slot <= sweep_slot + 7'd1;
    end
  end

  for (genvar k = 0; k < N; k++) begin : g_sweep

    logic hit;
    logic found_before;

    assign hit            = (sweep_owner == 4'(k));
    assign found_before   = sweep_found[k] && !sweep_start;
    assign first_group[k] = 4'(first_slot[k][6:3]);
    assign first_lane[k]  = first_slot[k][2:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweep_found[k] <= 1'b0;
        sweep_last[k]  <= 7'd0;
        owns_slot[k]   <= 1'b0;
        first_slot[k]  <= 7'd0;
        last_slot[k]   <= 7'd0;
      end else begin
        sweep_found[k] <= found_before || hit;
        if (hit) begin
          sweep_last[k] <= sweep_slot;
        end
        if (hit && !found_before) begin
          first_slot[k] <= sweep_slot;
        end
        if (sweep_end) begin
          owns_slot[k] <= found_before || hit;
          last_slot[k] <= hit ? sweep_slot : sweep_last[k];
        end
      end
    end

  end

  // -------------------------------------------------------------------------
  // Stage 2: slot lookup
  // -------------------------------------------------------------------------

  logic [3:0]        group_up;
  logic              payload_low;
  logic              payload_high;
  logic [15:0][3:0]  lane_owner;
  logic [3:0]        psi_owner;
  logic [7:0]        psi_byte;
  logic [6:0]        psi_slot;

  assign group_up     = (group == 4'd9) ? 4'd0 : group + 4'd1;
  assign payload_low  = (word != 8'd0);
  assign payload_high = (word != 8'd0) && (word != LAST_WORD);
  assign psi_slot     = 7'(frame_mfas - 8'd2);
  assign psi_owner    = tsmap[psi_slot];

  // Word 238 carries slots in lanes 0 to 7 only, lanes 8 to 15 being the
  // fixed stuff columns 3817 to 3824.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_owner[i] = 4'hF;
      for (int q = 0; q < 10; q++) begin
        if (i < 8 && group == 4'(q) && payload_low) begin
          lane_owner[i] = tsmap[8*q + i % 8];
        end
        if (i >= 8 && group_up == 4'(q) && payload_high) begin
          lane_owner[i] = tsmap[8*q + i % 8];
        end
      end
    end
  end

  // PSI byte of the frame
  always_comb begin
    psi_byte = 8'd0;
    if (frame_mfas == 8'd0) begin
      psi_byte = 8'h21;
    end else if (frame_mfas >= 8'd2 && frame_mfas < 8'(TS_COUNT + 2) && psi_owner < 4'(N)) begin
      psi_byte = {4'b1000, psi_owner};
    end
  end

  logic              valid_s2;
  logic              boundary_s2;
  logic              overhead_s2;
  logic [1:0]        row_s2;
  logic [6:0]        omfi_s2;
  logic [7:0]        psi_s2;
  logic [15:0][3:0]  owner_s2;
  logic [N-1:0]      start_s2;
  logic [N-1:0][3:0] start_lane_s2;
  logic [N-1:0]      jc_hit_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2    <= 1'b0;
      boundary_s2 <= 1'b0;
      overhead_s2 <= 1'b0;
      start_s2    <= '0;
    end else begin
      valid_s2    <= position_valid;
      boundary_s2 <= position_valid && (word == 8'd0) && (row == 2'd0) && (omfi == 7'd0);
      overhead_s2 <= position_valid && (word == 8'd0);
      for (int k = 0; k < N; k++) begin
        start_s2[k] <= position_valid && owns_slot[k] &&
                       ((payload_low && group == first_group[k]) ||
                        (payload_high && group_up == first_group[k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    row_s2   <= row;
    omfi_s2  <= omfi;
    psi_s2   <= psi_byte;
    owner_s2 <= lane_owner;
    for (int k = 0; k < N; k++) begin
      start_lane_s2[k] <= {group != first_group[k], first_lane[k]};
      jc_hit_s2[k]     <= owns_slot[k] && (last_slot[k] == omfi);
    end
  end

  // -------------------------------------------------------------------------
  // Service state and announced Cm
  // -------------------------------------------------------------------------

  logic [N-1:0] service_core;
  logic [N-1:0] announce;

  for (genvar k = 0; k < N; k++) begin : g_service

    service_state_t state;
    service_state_t state_next;
    logic [2:0]     dwell;
    logic [8:0]     frac_sum;
    logic [8:0]     frac;
    logic           frac_wrap;
    logic [13:0]    cm_effect;
    logic [13:0]    cm_announced;

    kgmp_sync u_service_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (service_ahb[k]),
      .q     (service_core[k])
    );

    // DRAIN lasts at least 8 cycles, so that a pick made from the previous
    // cycle's scheduling enable is seen in flight and the crossbar has read
    // the last data bytes before the gate closes.
    always_comb begin
      state_next  = state;
      announce[k] = 1'b0;
      case (state)
        SERVICE_OFF: begin
          if (service_core[k]) begin
            state_next = SERVICE_CLEAR;
          end
        end
        SERVICE_CLEAR: begin
          if (dwell == 3'd7) begin
            state_next = SERVICE_FILL;
          end
        end
        SERVICE_FILL: begin
          if (!service_core[k]) begin
            state_next = SERVICE_DRAIN;
          end else if (boundary_s2 && stage_level[k] >= 6'd32) begin
            state_next  = SERVICE_RUN;
            announce[k] = 1'b1;
          end
        end
        SERVICE_RUN: begin
          if (boundary_s2 && service_core[k]) begin
            announce[k] = 1'b1;
          end else if (boundary_s2) begin
            state_next = SERVICE_LEAVE;
          end
        end
        SERVICE_LEAVE: begin
          if (boundary_s2) begin
            state_next = SERVICE_DRAIN;
          end
        end
        SERVICE_DRAIN: begin
          if (dwell == 3'd7 && !inflight[k]) begin
            state_next = SERVICE_OFF;
          end
        end
        default: begin
          state_next = SERVICE_OFF;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state                 <= SERVICE_OFF;
        dwell                 <= 3'd0;
        client_gate_enable[k] <= 1'b0;
        client_clear[k]       <= 1'b0;
        sched_enable[k]       <= 1'b0;
        accept_enable[k]      <= 1'b0;
        start_enable[k]       <= 1'b0;
        state_run[k]          <= 1'b0;
      end else begin
        state <= state_next;
        if (state_next != state) begin
          dwell <= 3'd0;
        end else if (dwell != 3'd7) begin
          dwell <= dwell + 3'd1;
        end
        client_gate_enable[k] <= (state_next != SERVICE_OFF);
        client_clear[k]       <= (state_next == SERVICE_CLEAR);
        sched_enable[k]       <= (state_next == SERVICE_FILL) ||
                                 (state_next == SERVICE_RUN) ||
                                 (state_next == SERVICE_LEAVE);
        accept_enable[k]      <= (state_next == SERVICE_FILL) ||
                                 (state_next == SERVICE_RUN);
        start_enable[k]       <= service_core[k] &&
                                 ((state_next == SERVICE_FILL) || (state_next == SERVICE_RUN));
        state_run[k]          <= (state_next == SERVICE_RUN);
      end
    end

    assign state_active[k] = client_gate_enable[k];

    // A staging write behind a closed gate would be lost
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(inflight[k] && state == SERVICE_OFF))
          else $error("pick of client %0d in flight while it is OFF", k);
      end
    end

    // Cm per multiframe, 14,650 + 142/237 on average
    assign frac_sum  = frac + FRAC_STEP;
    assign frac_wrap = (frac_sum >= FRAC_MODULUS);

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        frac         <= 9'd0;
        cm_effect    <= 14'd0;
        cm_announced <= 14'd0;
      end else if (boundary_s2) begin
        cm_effect <= cm_announced;
        if (announce[k]) begin
          frac         <= frac_wrap ? frac_sum - FRAC_MODULUS : frac_sum;
          cm_announced <= frac_wrap ? CM_HIGH : CM_LOW;
        end else begin
          cm_announced <= 14'd0;
        end
      end
    end

    assign cm_current[k] = cm_effect;
    assign cm_next[k]    = cm_announced;

  end

  // -------------------------------------------------------------------------
  // Stage 3: lane plan
  // -------------------------------------------------------------------------

  // Each client keeps its sigma-delta sum already advanced by Cm (a + Cm),
  // so the data flag of a new entity is a compare with Pserver and the add
  // stays off the lane path. Lanes ahead of the client's entity start in a
  // word still belong to its previous entity.

  logic [N-1:0]        entity_data;
  logic [16*N-1:0]     entity_lanes;
  logic [N-1:0][14:0]  gmp_sum;
  logic [N-1:0]        current_data;
  logic [15:0]         lane_data;

  for (genvar k = 0; k < N; k++) begin : g_gmp

    logic [14:0] sum_stuff;
    logic [14:0] sum_data;
    logic [14:0] sum;
    logic        previous;
    logic [3:0]  start_lane;

    assign entity_data[k] = (gmp_sum[k] >= PSERVER_VALUE);
    assign sum_stuff      = gmp_sum[k] + 15'(cm_current[k]);
    assign sum_data       = gmp_sum[k] + 15'(cm_current[k]) - PSERVER_VALUE;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        entity_lanes[16*k + i] = start_s2[k] && (4'(i) >= start_lane_s2[k]);
      end
    end

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        sum      <= 15'd0;
        previous <= 1'b0;
      end else if (boundary_s2) begin
        sum      <= 15'(cm_next[k]);
        previous <= 1'b0;
      end else if (valid_s2 && start_s2[k]) begin
        sum      <= entity_data[k] ? sum_data : sum_stuff;
        previous <= entity_data[k];
      end
    end

    assign gmp_sum[k]      = sum;
    assign current_data[k] = previous;
    assign start_lane      = start_lane_s2[k];

    // The derived first slot must be owned by the client at its entity start
    // wherever the start can reach the line, which is while the client's Cm
    // in effect or announced is nonzero. With both zero an entity start
    // leaves the sum at 0 and marks no data, and lane data follow the lane's
    // owner; the first and last slots of an OFF client may then still trail
    // a legal map write by up to two sweeps.
    always_ff @(posedge clk) begin
      if (rst_n && valid_s2 && start_s2[k] && (cm_current[k] != 14'd0 || cm_next[k] != 14'd0)) begin
        assert (owner_s2[start_lane] == 4'(k))
          else $error("entity start of client %0d on a lane it does not own", k);
      end
    end

  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_data[i] = 1'b0;
      for (int k = 0; k < N; k++) begin
        if (owner_s2[i] == 4'(k)) begin
          lane_data[i] = entity_lanes[16*k + i] ? entity_data[k] : current_data[k];
        end
      end
    end
  end

  // Word-0 overhead, JC bytes from the announced Cm
  logic [13:0] jc_cm;
  logic [7:0]  jc1;
  logic [7:0]  jc2;
  logic [7:0]  column16;

  always_comb begin
    jc_cm = 14'd0;
    for (int k = 0; k < N; k++) begin
      jc_cm = jc_cm | (jc_hit_s2[k] ? cm_next[k] : 14'd0);
    end
  end

  assign jc1 = jc_cm[13:6];
  assign jc2 = {jc_cm[5:0], 2'b00};

  always_comb begin
    case (row_s2)
      2'd0:    column16 = jc1;
      2'd1:    column16 = jc2;
      2'd2:    column16 = jc_crc({jc1, jc2});
      default: column16 = {1'b0, omfi_s2};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid    <= 1'b0;
      plan_data     <= '0;
      plan_column15 <= 8'd0;
      plan_column16 <= 8'd0;
    end else begin
      plan_valid    <= valid_s2;
      plan_data     <= valid_s2 ? lane_data : 16'd0;
      plan_column15 <= (overhead_s2 && row_s2 == 2'd3) ? psi_s2 : 8'd0;
      plan_column16 <= overhead_s2 ? column16 : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    plan_owner <= owner_s2;
  end

endmodule
