// ===========================================================================
// kgmp_frame_builder.sv : ODU2 framing, overhead and BIP-8 per client
// ===========================================================================

module kgmp_frame_builder #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                   clk,
  input  logic [NUM_CLIENTS-1:0] client_clk,
  input  logic                   rst_n,
  input  logic                   pick_valid,
  input  logic [3:0]             pick_client,
  output logic                   fb_gfp_word,
  input  logic                   enc_valid,
  input  logic [3:0]             enc_client,
  input  logic [127:0]           enc_data,
  output logic                   stage_wr_valid,
  output logic [3:0]             stage_wr_client,
  output logic [127:0]           stage_wr_data,
  input  logic [NUM_CLIENTS-1:0] client_clear,
  input  logic                   tti_req,
  input  logic                   tti_write,
  input  logic [7:0]             tti_addr,
  input  logic [31:0]            tti_wdata,
  output logic                   tti_ack,
  output logic [31:0]            tti_rdata
);

  localparam int N = NUM_CLIENTS;

  localparam logic [7:0] LAST_WORD = 8'd238;
  localparam logic [7:0] PM_STATUS = 8'h01;
  localparam logic [7:0] PSI_GFP   = 8'h05;

  // ---------------------------------------------------------------------------
  // Client contexts
  // ---------------------------------------------------------------------------

  logic [N-1:0][1:0] ctx_row;
  logic [N-1:0][7:0] ctx_mfas;
  logic [N-1:0][7:0] ctx_bip_send;
  logic [N-1:0]      ctx_overhead;

  // ---------------------------------------------------------------------------
  // Stage 0: position of the picked word
  // ---------------------------------------------------------------------------

  logic       f1_valid;
  logic [3:0] f1_client;
  logic       f1_overhead;
  logic [1:0] f1_row;
  logic [5:0] f1_trace_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid    <= 1'b0;
      fb_gfp_word <= 1'b0;
    end else begin
      f1_valid    <= pick_valid;
      fb_gfp_word <= pick_valid & ~ctx_overhead[pick_client];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      f1_client     <= pick_client;
      f1_overhead   <= ctx_overhead[pick_client];
      f1_row        <= ctx_row[pick_client];
      f1_trace_byte <= 6'(ctx_mfas[pick_client]);
    end
  end

  // ---------------------------------------------------------------------------
  // Trail-trace RAM
  // ---------------------------------------------------------------------------

  // The frame builder reads the trace byte for word 0 of row 3. A core-side
  // register access takes the RAM in any other cycle. tti_hold stays set
  // from the access until tti_req falls, so a request still held after its
  // acknowledge is not served twice.
  logic        trace_read;
  logic        tti_serve;
  logic        tti_hold;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  assign trace_read = f1_valid & f1_overhead & (f1_row == 2'd2);
  assign tti_serve  = tti_req & ~tti_hold & ~trace_read;
  assign ram_ce     = trace_read | tti_serve;
  assign ram_we     = tti_serve & tti_write;
  assign ram_addr   = trace_read ? {f1_client, f1_trace_byte[5:2]} : tti_addr;

  kgmp_ram_256x32 u_trace_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tti_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tti_ack  <= 1'b0;
      tti_hold <= 1'b0;
    end else begin
      tti_ack  <= tti_serve;
      tti_hold <= tti_serve | (tti_hold & tti_req);
    end
  end

  assign tti_rdata = ram_rdata;

  // ---------------------------------------------------------------------------
  // Stages 1 to 5: overhead fields
  // ---------------------------------------------------------------------------

  logic       f2_valid;
  logic [3:0] f2_client;
  logic       f2_overhead;
  logic [1:0] f2_row;
  logic [1:0] f2_trace_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_client     <= f1_client;
      f2_overhead   <= f1_overhead;
      f2_row        <= f1_row;
      f2_trace_lane <= f1_trace_byte[1:0];
    end
  end

  logic [7:0] trace_byte;

  assign trace_byte = ram_rdata[{~f2_trace_lane, 3'd0} +: 8];

  // The trace byte is caught as it leaves the RAM. The MFAS and the BIP-8 to
  // send do not change between a frame's overhead words, so they are read
  // from the context only in stage 5.
  logic [3:1]       carry_valid;
  logic [3:1][3:0]  carry_client;
  logic [3:1]       carry_overhead;
  logic [3:1][1:0]  carry_row;
  logic [3:1][7:0]  carry_trace;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[2:1], f2_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid || carry_valid != '0) begin
      carry_client   <= {carry_client[2:1], f2_client};
      carry_overhead <= {carry_overhead[2:1], f2_overhead};
      carry_row      <= {carry_row[2:1], f2_row};
      carry_trace    <= {carry_trace[2:1], trace_byte};
    end
  end

  logic       f6_valid;
  logic [3:0] f6_client;
  logic       f6_overhead;
  logic [1:0] f6_row;
  logic [7:0] f6_trace;
  logic [7:0] f6_mfas;
  logic [7:0] f6_bip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f6_valid <= 1'b0;
    end else begin
      f6_valid <= carry_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (carry_valid[3]) begin
      f6_client   <= carry_client[3];
      f6_overhead <= carry_overhead[3];
      f6_row      <= carry_row[3];
      f6_trace    <= carry_trace[3];
      f6_mfas     <= ctx_mfas[carry_client[3]];
      f6_bip      <= ctx_bip_send[carry_client[3]];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: overhead word or GFP word
  // ---------------------------------------------------------------------------

  logic [0:15][7:0] overhead_bytes;

  always_comb begin
    overhead_bytes = '0;
    case (f6_row)
      2'd0: begin
        overhead_bytes[0] = 8'hF6;
        overhead_bytes[1] = 8'hF6;
        overhead_bytes[2] = 8'hF6;
        overhead_bytes[3] = 8'h28;
        overhead_bytes[4] = 8'h28;
        overhead_bytes[5] = 8'h28;
        overhead_bytes[6] = f6_mfas;
      end
      2'd2: begin
        overhead_bytes[9]  = f6_trace;
        overhead_bytes[10] = f6_bip;
        overhead_bytes[11] = PM_STATUS;
      end
      2'd3: begin
        overhead_bytes[14] = (f6_mfas == 8'd0) ? PSI_GFP : 8'd0;
      end
      default: begin
        overhead_bytes = '0;
      end
    endcase
  end

  logic stage_first;
  logic stage_overhead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wr_valid <= 1'b0;
    end else begin
      stage_wr_valid <= f6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f6_valid) begin
      stage_wr_client <= f6_client;
      stage_wr_data   <= f6_overhead ? overhead_bytes : enc_data;
      stage_first     <= f6_overhead & (f6_row == 2'd0);
      stage_overhead  <= f6_overhead;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: BIP-8 over columns 15 to 3824
  // ---------------------------------------------------------------------------

  // Of an overhead word only bytes 14 and 15 (columns 15 and 16) count.
  logic [0:15][7:0] stage_bytes;
  logic [7:0]       column_sum;
  logic [7:0]       word_parity;

  assign stage_bytes = stage_wr_data;

  always_comb begin
    column_sum = 8'd0;
    for (int j = 0; j < 14; j++) begin
      column_sum = column_sum ^ stage_bytes[j];
    end
  end

  assign word_parity = (stage_overhead ? 8'd0 : column_sum) ^ stage_bytes[14] ^ stage_bytes[15];

  // ---------------------------------------------------------------------------
  // Context updates
  // ---------------------------------------------------------------------------

  // The position and MFAS change in the pick cycle, the BIP-8 registers with
  // the staging write. Each is read again only by a later pick of the client.
  for (genvar k = 0; k < N; k++) begin : g_context
    logic [1:0] row_q;
    logic [7:0] word_q;
    logic       overhead_q;
    logic [7:0] mfas_q;
    logic [7:0] bip_sum_q;
    logic [7:0] bip_last_q;
    logic [7:0] bip_send_q;
    logic       position_write;
    logic       parity_write;
    logic       row_end;

    assign position_write = pick_valid & (pick_client == 4'(k));
    assign parity_write   = stage_wr_valid & (stage_wr_client == 4'(k));
    assign row_end        = word_q == LAST_WORD;

    assign ctx_row[k]      = row_q;
    assign ctx_overhead[k] = overhead_q;
    assign ctx_mfas[k]     = mfas_q;
    assign ctx_bip_send[k] = bip_send_q;

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        row_q      <= 2'd0;
        word_q     <= 8'd0;
        overhead_q <= 1'b1;
        mfas_q     <= 8'd0;
      end else if (position_write) begin
        word_q     <= row_end ? 8'd0 : word_q + 8'd1;
        overhead_q <= row_end;
        if (row_end) begin
          row_q <= row_q + 2'd1;
        end
        if (row_end && row_q == 2'd3) begin
          mfas_q <= mfas_q + 8'd1;
        end
      end
    end

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        bip_sum_q  <= 8'd0;
        bip_last_q <= 8'd0;
        bip_send_q <= 8'd0;
      end else if (parity_write && stage_first) begin
        bip_sum_q  <= word_parity;
        bip_last_q <= bip_sum_q;
        bip_send_q <= bip_last_q;
      end else if (parity_write) begin
        bip_sum_q  <= bip_sum_q ^ word_parity;
      end
    end
  end

endmodule
