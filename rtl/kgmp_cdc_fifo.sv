// ===========================================================================
// kgmp_cdc_fifo.sv : 64-entry client-to-core crossing FIFO
// ===========================================================================

module kgmp_cdc_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [255:0] wr_data,
  input  logic [11:0]  wr_side,
  output logic         wr_flushing,
  output logic         wr_free_valid,
  output logic [3:0]   wr_free_chan,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_ready,
  input  logic         rd_en,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic [11:0]  rd_side
);

  localparam int PTR_W = 7;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] rd_ptr_seen;
  logic [PTR_W-1:0] free_ptr;
  logic             rd_out_of_reset;
  logic             wr_out_of_reset;
  logic             rd_flushing;

  // Sideband written on the write side, read after the pointer has crossed
  logic [11:0]      side_mem [64];

  // =========================================================================
  // Data macros
  // =========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_macro
    kgmp_ram_fifo_64x64 u_ram (
      .wclk  (wr_clk),
      .wen   (wr_en),
      .waddr (wr_ptr[5:0]),
      .wdata (wr_data[64*i +: 64]),
      .rclk  (rd_clk),
      .ren   (rd_en),
      .raddr (rd_ptr[5:0]),
      .rdata (rd_data[64*i +: 64])
    );
  end

  // =========================================================================
  // Write side
  // =========================================================================

  // Crossing inputs
  kgmp_sync u_rd_reset_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (rd_out_of_reset)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_gray_sync
    kgmp_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  assign rd_ptr_seen = to_binary(rd_gray_seen);

  // Flush until the read side is out of reset
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_flushing <= 1'b1;
    end else begin
      wr_flushing <= !rd_out_of_reset;
    end
  end

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_flushing) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      side_mem[wr_ptr[5:0]] <= wr_side;
    end
  end

  // Freed entries, one per cycle behind the crossed read pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_flushing) begin
      free_ptr      <= '0;
      wr_free_valid <= 1'b0;
    end else if (free_ptr != rd_ptr_seen) begin
      free_ptr      <= free_ptr + 1'b1;
      wr_free_valid <= 1'b1;
    end else begin
      wr_free_valid <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (free_ptr != rd_ptr_seen) begin
      wr_free_chan <= side_mem[free_ptr[5:0]][11:8];
    end
  end

  // =========================================================================
  // Read side
  // =========================================================================

  // Crossing inputs
  kgmp_sync u_wr_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_out_of_reset)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_gray_sync
    kgmp_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  // Flush until the write side is out of reset
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_flushing <= 1'b1;
    end else begin
      rd_flushing <= !wr_out_of_reset;
    end
  end

  assign rd_ready = !rd_flushing && wr_gray_seen != rd_gray;

  // Read pointer
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_flushing) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_en;
      if (rd_en) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  // The macro output and this register both hold until the next rd_en, so
  // the reader may take an entry later than the rd_valid cycle.
  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      rd_side <= side_mem[rd_ptr[5:0]];
    end
  end

endmodule
