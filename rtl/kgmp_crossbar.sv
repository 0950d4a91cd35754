// ===========================================================================
// kgmp_crossbar.sv : read pointers and 16-lane byte select
// ===========================================================================

module kgmp_crossbar #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                               clk,
  input  logic [NUM_CLIENTS-1:0]             client_clk,
  input  logic                               rst_n,
  input  logic [NUM_CLIENTS-1:0]             client_clear,
  input  logic                               plan_valid,
  input  logic [15:0]                        plan_data,
  input  logic [15:0][3:0]                   plan_owner,
  input  logic [7:0]                         plan_column15,
  input  logic [7:0]                         plan_column16,
  input  logic [NUM_CLIENTS-1:0][2:0][127:0] stage_slots,
  output logic [NUM_CLIENTS-1:0][3:0]        consume_count,
  output logic [127:0]                       line_data,
  output logic                               line_valid
);

  localparam int N = NUM_CLIENTS;

  // Balanced adder tree, so that the count does not become a ripple chain
  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [7:0][1:0] sum2;
    logic [3:0][2:0] sum4;
    logic [1:0][3:0] sum8;
    for (int n = 0; n < 8; n++) begin
      sum2[n] = 2'(bits[2*n]) + 2'(bits[2*n+1]);
    end
    for (int n = 0; n < 4; n++) begin
      sum4[n] = 3'(sum2[2*n]) + 3'(sum2[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      sum8[n] = 4'(sum4[2*n]) + 4'(sum4[2*n+1]);
    end
    return 5'(sum8[0]) + 5'(sum8[1]);
  endfunction

  // -------------------------------------------------------------------------
  // Stage 4: data counts and lane ranks
  // -------------------------------------------------------------------------

  // The count of a word is registered here and added to the read pointer in
  // stage 5, where the pointer also addresses the rotation. The one-cycle
  // loop is thereby only the add modulo 48.

  logic [15:0][2:0] lane_rank;

  // Same owner's data lanes below each lane
  always_comb begin
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below = '0;
      for (int j = 0; j < i; j++) begin
        below[j] = plan_data[j] && (plan_owner[j] == plan_owner[i]);
      end
      lane_rank[i] = 3'(popcount16(below));
    end
  end

  logic [15:0]      data_s4;
  logic [15:0][3:0] owner_s4;
  logic [15:0][2:0] rank_s4;
  logic [7:0]       column15_s4;
  logic [7:0]       column16_s4;
  logic             valid_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s4    <= 1'b0;
      data_s4     <= '0;
      column15_s4 <= 8'd0;
      column16_s4 <= 8'd0;
    end else begin
      valid_s4    <= plan_valid;
      data_s4     <= plan_data;
      column15_s4 <= plan_column15;
      column16_s4 <= plan_column16;
    end
  end

  always_ff @(posedge clk) begin
    owner_s4 <= plan_owner;
    rank_s4  <= lane_rank;
  end

  for (genvar k = 0; k < N; k++) begin : g_count

    logic [15:0] lanes;
    logic [3:0]  count;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        lanes[i] = plan_data[i] && (plan_owner[i] == 4'(k));
      end
    end

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n) begin
        count <= 4'd0;
      end else begin
        count <= 4'(popcount16(lanes));
      end
    end

    assign consume_count[k] = count;

  end

  // -------------------------------------------------------------------------
  // Stage 5: read pointers and staging rotation
  // -------------------------------------------------------------------------

  // Byte r of client k's window is source 8k + r of the lane select
  logic [8*N-1:0][7:0] window;

  for (genvar k = 0; k < N; k++) begin : g_rotate

    logic [5:0]        read_pointer;
    logic [6:0]        pointer_sum;
    logic [1:0]        slot_first;
    logic [1:0]        slot_second;
    logic [127:0]      word_first;
    logic [127:0]      word_second;
    logic [3:0]        offset;
    logic [22:0][7:0]  pool;
    logic [14:0][7:0]  shift8;
    logic [10:0][7:0]  shift4;
    logic [8:0][7:0]   shift2;
    logic [7:0][7:0]   shift1;
    logic [7:0][7:0]   bytes;

    // Pointer loop
    assign pointer_sum = 7'(read_pointer) + 7'(consume_count[k]);

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        read_pointer <= 6'd0;
      end else if (pointer_sum >= 7'd48) begin
        read_pointer <= 6'(pointer_sum - 7'd48);
      end else begin
        read_pointer <= 6'(pointer_sum);
      end
    end

    // Eight bytes from the pointer span at most two slots
    assign slot_first  = read_pointer[5:4];
    assign slot_second = (slot_first == 2'd2) ? 2'd0 : slot_first + 2'd1;
    assign offset      = read_pointer[3:0];
    assign word_first  = stage_slots[k][slot_first];
    assign word_second = stage_slots[k][slot_second];

    always_comb begin
      for (int b = 0; b < 16; b++) begin
        pool[b] = word_first[127-8*b -: 8];
      end
      for (int b = 0; b < 7; b++) begin
        pool[16+b] = word_second[127-8*b -: 8];
      end
    end

    // Byte shifter by the offset within the first slot
    always_comb begin
      for (int b = 0; b < 15; b++) begin
        shift8[b] = offset[3] ? pool[b+8] : pool[b];
      end
      for (int b = 0; b < 11; b++) begin
        shift4[b] = offset[2] ? shift8[b+4] : shift8[b];
      end
      for (int b = 0; b < 9; b++) begin
        shift2[b] = offset[1] ? shift4[b+2] : shift4[b];
      end
      for (int b = 0; b < 8; b++) begin
        shift1[b] = offset[0] ? shift2[b+1] : shift2[b];
      end
    end

    always_ff @(posedge client_clk[k]) begin
      bytes <= shift1;
    end

    assign window[8*k +: 8] = bytes;

  end

  logic [15:0]      data_s5;
  logic [15:0][3:0] owner_s5;
  logic [15:0][2:0] rank_s5;
  logic [7:0]       column15_s5;
  logic [7:0]       column16_s5;
  logic             valid_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5    <= 1'b0;
      data_s5     <= '0;
      column15_s5 <= 8'd0;
      column16_s5 <= 8'd0;
    end else begin
      valid_s5    <= valid_s4;
      data_s5     <= data_s4;
      column15_s5 <= column15_s4;
      column16_s5 <= column16_s4;
    end
  end

  always_ff @(posedge clk) begin
    owner_s5 <= owner_s4;
    rank_s5  <= rank_s4;
  end

  // -------------------------------------------------------------------------
  // Stage 6: lane select
  // -------------------------------------------------------------------------

  logic [15:0][7:0] lane_byte;

  always_comb begin
    logic select;
    for (int i = 0; i < 16; i++) begin
      lane_byte[i] = 8'd0;
      for (int k = 0; k < N; k++) begin
        for (int r = 0; r < 8; r++) begin
          select       = data_s5[i] && (owner_s5[i] == 4'(k)) && (rank_s5[i] == 3'(r));
          lane_byte[i] = lane_byte[i] | ({8{select}} & window[8*k + r]);
        end
      end
    end
    lane_byte[14] = lane_byte[14] | column15_s5;
    lane_byte[15] = lane_byte[15] | column16_s5;
  end

  // Stage 6 is the output register: the lane select loads line_data
  // directly, so a request of cycle n is answered in cycle n + 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_data  <= '0;
    end else begin
      line_valid <= valid_s5;
      for (int i = 0; i < 16; i++) begin
        line_data[127-8*i -: 8] <= lane_byte[i];
      end
    end
  end

endmodule
