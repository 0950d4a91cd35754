// ===========================================================================
// kgmp_scheduler.sv : picks one client per core cycle
// ===========================================================================

module kgmp_scheduler #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [NUM_CLIENTS-1:0]      sched_enable,
  input  logic [NUM_CLIENTS-1:0][5:0] stage_level,
  output logic                        pick_valid,
  output logic [3:0]                  pick_client,
  output logic [NUM_CLIENTS-1:0]      inflight
);

  localparam int N = NUM_CLIENTS;

  // ---------------------------------------------------------------------------
  // Pick history
  // ---------------------------------------------------------------------------

  // hold_count is 7 in the cycle after a pick and counts down to 0, so it is
  // nonzero exactly while the pick is in flight. The pick register itself
  // covers the cycle of the pick. write_pending is set in the cycle of the
  // pick's staging write, when hold_count is 1.
  logic [N-1:0]      pick_onehot;
  logic [N-1:0][2:0] hold_count;
  logic [N-1:0]      write_pending;
  logic [N-1:0]      recent;
  logic [N-1:0]      eligible;

  for (genvar k = 0; k < N; k++) begin : g_history
    assign inflight[k] = hold_count[k] != 3'd0;
    assign recent[k]   = pick_onehot[k] | (hold_count[k][2:1] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pending[k] <= 1'b0;
      end else begin
        write_pending[k] <= hold_count[k] == 3'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count[k] <= 3'd0;
      end else if (pick_onehot[k]) begin
        hold_count[k] <= 3'd7;
      end else if (inflight[k]) begin
        hold_count[k] <= hold_count[k] - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  // The pick is decided one cycle before it shows. Of the words in flight at
  // that point, only one picked 7 cycles earlier can belong to an eligible
  // client, and its staging write is not yet in stage_level.
  logic [N-1:0][6:0] fill;

  for (genvar k = 0; k < N; k++) begin : g_eligible
    assign fill[k]     = {1'b0, stage_level[k]} + (write_pending[k] ? 7'd16 : 7'd0);
    assign eligible[k] = sched_enable[k] & ~recent[k] & (fill[k] <= 7'd32);
  end

  // ---------------------------------------------------------------------------
  // Fewest staged bytes, lowest number on a tie
  // ---------------------------------------------------------------------------

  // All pairs are compared in parallel, so the select is one compare and one
  // wide AND deep instead of a tree of compare-and-mux levels.
  logic [N-1:0][N-1:0] beats;
  logic [N-1:0]        winner;

  for (genvar i = 0; i < N; i++) begin : g_row
    for (genvar j = 0; j < N; j++) begin : g_col
      if (i < j) begin : g_lower
        assign beats[i][j] = fill[i] <= fill[j];
      end else if (i > j) begin : g_upper
        assign beats[i][j] = ~beats[j][i];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_winner
    logic [N-1:0] wins;

    for (genvar j = 0; j < N; j++) begin : g_against
      assign wins[j] = beats[i][j] | ~eligible[j];
    end

    assign winner[i] = eligible[i] & (&wins);
  end

  // ---------------------------------------------------------------------------
  // Pick register
  // ---------------------------------------------------------------------------

  logic [3:0] winner_number;

  always_comb begin
    winner_number = 4'd0;
    for (int k = 0; k < N; k++) begin
      if (winner[k]) begin
        winner_number = winner_number | 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_onehot <= '0;
      pick_valid  <= 1'b0;
      pick_client <= 4'd0;
    end else begin
      pick_onehot <= winner;
      pick_valid  <= |eligible;
      pick_client <= winner_number;
    end
  end

endmodule
