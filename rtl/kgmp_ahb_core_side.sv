// ===========================================================================
// kgmp_ahb_core_side.sv : core-domain end of the register block
// ===========================================================================

module kgmp_ahb_core_side #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ahb_rst_n,

  input  logic                         req,
  input  logic [8:0]                   addr,
  input  logic                         write,
  input  logic [31:0]                  wdata,
  input  logic [NUM_CLIENTS-1:0]       service,
  output logic                         ack,
  output logic [31:0]                  rdata,
  output logic                         refused,

  input  logic [NUM_CLIENTS-1:0]       state_active,
  input  logic [NUM_CLIENTS-1:0]       state_run,
  input  logic [NUM_CLIENTS-1:0][13:0] cm_current,
  input  logic [NUM_CLIENTS-1:0][13:0] cm_next,
  input  logic [NUM_CLIENTS-1:0][15:0] frames_count,
  input  logic [NUM_CLIENTS-1:0][15:0] discard_count,

  output logic [79:0][3:0]             tsmap,

  output logic                         tti_req,
  output logic                         tti_write,
  output logic [7:0]                   tti_addr,
  output logic [31:0]                  tti_wdata,
  input  logic                         tti_ack,
  input  logic [31:0]                  tti_rdata
);

  localparam int N = NUM_CLIENTS;

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  logic port_rst_n;
  logic arrive;
  logic finish;

  assign port_rst_n = rst_n & ahb_rst_n;

  // A frame-builder request left over from an aborted access must end
  // before the next request is taken, because it still uses the operands.
  kgmp_handshake_far u_handshake (
    .clk    (clk),
    .rst_n  (port_rst_n),
    .req    (req),
    .hold   (tti_req),
    .finish (finish),
    .arrive (arrive),
    .ack    (ack)
  );

  // -------------------------------------------------------------------------
  // Operand capture
  // -------------------------------------------------------------------------

  // The hclk operands stay still from before the request until the
  // acknowledge, so they are loaded here without further synchronization.
  logic [8:0]   addr_q;
  logic         write_q;
  logic [31:0]  wdata_q;
  logic [N-1:0] service_q;

  always_ff @(posedge clk) begin
    if (arrive) begin
      addr_q    <= addr;
      write_q   <= write;
      wdata_q   <= wdata;
      service_q <= service;
    end
  end

  logic to_ram;
  logic to_map;

  assign to_ram = addr_q[8];
  assign to_map = addr_q[6];

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------

  logic read_step;
  logic check_step;
  logic commit_step;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      read_step   <= 1'b0;
      check_step  <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      read_step   <= arrive;
      check_step  <= read_step & ~to_ram & write_q;
      commit_step <= check_step;
    end
  end

  assign finish = (read_step & ~to_ram & ~write_q) | commit_step | (tti_req & tti_ack);

  // -------------------------------------------------------------------------
  // Register read
  // -------------------------------------------------------------------------

  logic [319:0]     tsmap_q;
  logic [31:0]      read_word;

  always_comb begin
    read_word = '0;
    if (addr_q[7]) begin
      for (int k = 0; k < N; k++) begin
        if (addr_q[5:2] == 4'(k)) begin
          case (addr_q[1:0])
            2'd1:    read_word = {16'd0, frames_count[k]};
            2'd2:    read_word = {16'd0, discard_count[k]};
            default: read_word = {2'd0, cm_next[k], 2'd0, cm_current[k]};
          endcase
        end
      end
    end else if (to_map) begin
      for (int i = 0; i < 10; i++) begin
        if (addr_q[3:0] == 4'(i)) begin
          read_word = tsmap_q[32*i +: 32];
        end
      end
    end else begin
      read_word[N-1:0]     = state_active;
      read_word[16 +: N]   = state_run;
    end
  end

  // A map write reads the old word into the capture register first; the
  // check step compares it with the new word.
  always_ff @(posedge clk) begin
    if (read_step && !to_ram) begin
      rdata <= read_word;
    end else if (tti_req && tti_ack) begin
      rdata <= tti_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Slot map write check
  // -------------------------------------------------------------------------

  logic [N-1:0] owners;
  logic         invalid;
  logic [3:0]   old_owner;
  logic [3:0]   new_owner;
  logic         refuse;

  always_comb begin
    owners  = '0;
    invalid = 1'b0;
    for (int j = 0; j < 8; j++) begin
      old_owner = rdata[4*j +: 4];
      new_owner = wdata_q[4*j +: 4];
      if (new_owner != 4'hF && new_owner >= 4'(N)) begin
        invalid = 1'b1;
      end
      if (old_owner != new_owner) begin
        for (int k = 0; k < N; k++) begin
          if (old_owner == 4'(k) || new_owner == 4'(k)) begin
            owners[k] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_step) begin
      refuse <= invalid | (|(owners & (service_q | state_active)));
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      refused <= commit_step & refuse;
    end
  end

  // -------------------------------------------------------------------------
  // Slot map copy
  // -------------------------------------------------------------------------

  // The map is cleared only when the core and AHB resets are asserted
  // together, as at power-up. It survives either reset alone, so clients
  // resume on their slots after rst_core_n and leave on them after rst_ahb_n.
  // The clear is held inside each word's enable, so that synthesis can gate
  // the map's clock.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if ((!rst_n && !ahb_rst_n) || (commit_step && !refuse && addr_q[3:0] == 4'(i))) begin
        tsmap_q[32*i +: 32] <= (!rst_n && !ahb_rst_n) ? '1 : wdata_q;
      end
    end
  end

  assign tsmap = tsmap_q;

  // -------------------------------------------------------------------------
  // Trail-trace RAM request
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tti_req <= 1'b0;
    end else if (read_step && to_ram) begin
      tti_req <= 1'b1;
    end else if (tti_ack) begin
      tti_req <= 1'b0;
    end
  end

  assign tti_write = write_q;
  assign tti_addr  = addr_q[7:0];
  assign tti_wdata = wdata_q;

endmodule
