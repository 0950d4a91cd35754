// ===========================================================================
// kgmp_descriptor_queue.sv : shared frame descriptor RAM, six per client
// ===========================================================================

module kgmp_descriptor_queue #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        wr_valid,
  input  logic [3:0]                  wr_client,
  input  logic [18:0]                 wr_data,
  output logic                        wr_ready,

  input  logic                        rd_valid,
  input  logic [3:0]                  rd_client,
  output logic                        rd_data_valid,
  output logic [18:0]                 rd_data,

  output logic [NUM_CLIENTS-1:0][2:0] desc_count,
  input  logic [NUM_CLIENTS-1:0]      client_clear
);

  localparam int N     = NUM_CLIENTS;
  localparam int DEPTH = 6;

  logic [N-1:0][2:0] head;
  logic              write_accept;
  logic [2:0]        read_slot;
  logic [2:0]        write_slot;
  logic [3:0]        write_sum;
  logic [5:0]        read_addr;
  logic [5:0]        write_addr;

  // Read first, the write waits
  assign wr_ready     = !rd_valid;
  assign write_accept = wr_valid && !rd_valid;

  // =========================================================================
  // Ring positions
  // =========================================================================

  always_comb begin
    read_slot  = '0;
    write_sum  = '0;
    for (int k = 0; k < N; k++) begin
      if (rd_client == 4'(k)) begin
        read_slot = head[k];
      end
      if (wr_client == 4'(k)) begin
        write_sum = 4'(head[k]) + 4'(desc_count[k]);
      end
    end
    write_slot = (write_sum >= 4'(DEPTH)) ? 3'(write_sum - 4'(DEPTH)) : write_sum[2:0];
    read_addr  = 6'(rd_client) * 6'(DEPTH) + 6'(read_slot);
    write_addr = 6'(wr_client) * 6'(DEPTH) + 6'(write_slot);
  end

  for (genvar k = 0; k < N; k++) begin : g_client
    logic read_hit;
    logic write_hit;

    assign read_hit  = rd_valid && rd_client == 4'(k);
    assign write_hit = write_accept && wr_client == 4'(k);

    always_ff @(posedge clk) begin
      if (!rst_n || client_clear[k]) begin
        head[k]       <= '0;
        desc_count[k] <= '0;
      end else if (read_hit) begin
        head[k]       <= (head[k] == 3'(DEPTH - 1)) ? 3'd0 : head[k] + 1'b1;
        desc_count[k] <= desc_count[k] - 1'b1;
      end else if (write_hit) begin
        desc_count[k] <= desc_count[k] + 1'b1;
      end
    end
  end

  // =========================================================================
  // Channel registers and macro
  // =========================================================================

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic [27:0] macro_rdata;
  logic        read_issued;
  logic        read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce    <= 1'b0;
      macro_we    <= 1'b0;
      read_issued <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      macro_ce    <= rd_valid || write_accept;
      read_issued <= rd_valid;
      read_done   <= read_issued;
      if (rd_valid || write_accept) begin
        macro_we <= write_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      macro_addr <= read_addr;
    end else if (write_accept) begin
      macro_addr <= write_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      macro_wdata <= {9'd0, wr_data};
    end
  end

  kgmp_ram_64x28 u_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  assign rd_data_valid = read_done;
  assign rd_data       = macro_rdata[18:0];

endmodule
