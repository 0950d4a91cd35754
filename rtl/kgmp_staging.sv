// ===========================================================================
// kgmp_staging.sv : three 16-byte staging slots per client
// ===========================================================================

module kgmp_staging #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic [NUM_CLIENTS-1:0]             client_clk,
  input  logic                               rst_n,
  input  logic [NUM_CLIENTS-1:0]             client_clear,
  input  logic                               stage_wr_valid,
  input  logic [3:0]                         stage_wr_client,
  input  logic [127:0]                       stage_wr_data,
  input  logic [NUM_CLIENTS-1:0][3:0]        consume_count,
  output logic [NUM_CLIENTS-1:0][5:0]        stage_level,
  output logic [NUM_CLIENTS-1:0][2:0][127:0] stage_slots
);

  localparam int N = NUM_CLIENTS;

  for (genvar k = 0; k < N; k++) begin : g_client

    logic              write;
    logic [1:0]        write_slot;
    logic [5:0]        write_bytes;
    logic [5:0]        level;
    logic [2:0][127:0] slots;

    assign write       = stage_wr_valid && (stage_wr_client == 4'(k));
    assign write_bytes = write ? 6'd16 : 6'd0;

    // Write slot and level
    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        write_slot <= 2'd0;
        level      <= 6'd0;
      end else begin
        if (write) begin
          write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        end
        level <= level + write_bytes - 6'(consume_count[k]);
      end
    end

    // Slot storage
    for (genvar s = 0; s < 3; s++) begin : g_slot
      always_ff @(posedge client_clk[k]) begin
        if (write && write_slot == 2'(s)) begin
          slots[s] <= stage_wr_data;
        end
      end
    end

    assign stage_level[k] = level;
    assign stage_slots[k] = slots;

    // The crossbar reads a word's bytes in the cycle in which its count
    // arrives here, so a write may only land in a slot that holds no unread
    // byte at that time, which is a level of 32 or less.
    always_ff @(posedge client_clk[k]) begin
      if (rst_n && !client_clear[k]) begin
        assert (!(write && level > 6'd32))
          else $error("staging overflow: client %0d, level %0d", k, level);
        assert (6'(consume_count[k]) <= level)
          else $error("staging underflow: client %0d, level %0d, consumed %0d",
                      k, level, consume_count[k]);
      end
    end

  end

endmodule
