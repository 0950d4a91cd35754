// ===========================================================================
// kgmp_packet_buffers.sv : ten single-port packet buffers and read return
// ===========================================================================

module kgmp_packet_buffers #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [3:0]   wr_client,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [3:0]   rd_client,
  input  logic [7:0]   rd_addr,
  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  localparam int N = NUM_CLIENTS;

  // Read first, the write waits
  assign wr_ready = !(rd_valid && rd_client == wr_client);

  logic [N-1:0]          read_hit;
  logic [N-1:0]          write_hit;
  logic [N-1:0]          macro_ce;
  logic [N-1:0]          macro_we;
  logic [N-1:0][7:0]     macro_addr;
  logic [N-1:0][127:0]   macro_wdata;
  logic [N-1:0][127:0]   macro_rdata;
  logic [N-1:0]          read_issued;
  logic [N-1:0]          read_out;
  logic [127:0]          return_word;

  // =========================================================================
  // Channel registers and macros
  // =========================================================================

  // Each macro's registers load only on an access of that macro
  for (genvar k = 0; k < N; k++) begin : g_buffer
    assign read_hit[k]  = rd_valid && rd_client == 4'(k);
    assign write_hit[k] = wr_valid && wr_client == 4'(k) && !read_hit[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce[k]    <= 1'b0;
        macro_we[k]    <= 1'b0;
        read_issued[k] <= 1'b0;
        read_out[k]    <= 1'b0;
      end else begin
        macro_ce[k]    <= read_hit[k] || write_hit[k];
        read_issued[k] <= read_hit[k];
        read_out[k]    <= read_issued[k];
        if (read_hit[k] || write_hit[k]) begin
          macro_we[k] <= write_hit[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit[k]) begin
        macro_addr[k] <= rd_addr;
      end else if (write_hit[k]) begin
        macro_addr[k] <= wr_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit[k]) begin
        macro_wdata[k] <= wr_data;
      end
    end

    kgmp_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (macro_ce[k]),
      .we    (macro_we[k]),
      .addr  (macro_addr[k]),
      .wdata (macro_wdata[k]),
      .rdata (macro_rdata[k])
    );
  end

  // =========================================================================
  // Read return
  // =========================================================================

  // The macro outputs are the leaves of the AND-OR tree and a single
  // return register sits at its root, so the encapsulator's realignment
  // starts from a register and not from the far end of the macro row.
  always_comb begin
    return_word = '0;
    for (int k = 0; k < N; k++) begin
      return_word = return_word | ({128{read_out[k]}} & macro_rdata[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= |read_out;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_out) begin
      rd_data <= return_word;
    end
  end

endmodule
