// ===========================================================================
// kgmp_ahb_regs.sv : AHB-Lite slave and register file
// ===========================================================================

module kgmp_ahb_regs #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                         ahb_clk,
  input  logic                         ahb_rst_n,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         cli_clk,
  input  logic                         cli_rst_n,
  input  logic                         core_rst_in_ahb_n,
  input  logic                         cli_rst_in_ahb_n,
  input  logic                         ahb_rst_seen_core_n,
  input  logic                         ahb_rst_seen_cli_n,

  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  output logic [NUM_CLIENTS-1:0]       service,
  output logic [79:0][3:0]             tsmap,
  input  logic [NUM_CLIENTS-1:0]       state_active,
  input  logic [NUM_CLIENTS-1:0]       state_run,
  input  logic [NUM_CLIENTS-1:0][13:0] cm_current,
  input  logic [NUM_CLIENTS-1:0][13:0] cm_next,
  input  logic [NUM_CLIENTS-1:0][15:0] frames_count,
  input  logic [NUM_CLIENTS-1:0][15:0] discard_count,
  input  logic [NUM_CLIENTS-1:0][15:0] drop_count,

  output logic                         tti_req,
  output logic                         tti_write,
  output logic [7:0]                   tti_addr,
  output logic [31:0]                  tti_wdata,
  input  logic                         tti_ack,
  input  logic [31:0]                  tti_rdata
);

  localparam int          N        = NUM_CLIENTS;
  localparam logic [31:0] ID_VALUE = 32'h4B47_4D50;

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  logic       address_phase;
  logic [9:0] word;
  logic       size_ok;
  logic       sel_id;
  logic       sel_config;
  logic       sel_service;
  logic       sel_state;
  logic       sel_map;
  logic       sel_client;
  logic       sel_drops;
  logic       sel_ram;
  logic       core_read;
  logic       core_write;
  logic       to_core;
  logic       to_cli;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word          = ahb_haddr[11:2];
  assign size_ok       = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  assign sel_id      = (word == 10'h000);
  assign sel_config  = (word == 10'h001);
  assign sel_service = (word == 10'h002);
  assign sel_state   = (word == 10'h003);
  assign sel_map     = (ahb_haddr[11:8] == 4'h1) & (ahb_haddr[7:2] < 6'd10);
  assign sel_client  = (ahb_haddr[11:8] == 4'h2) & (ahb_haddr[7:4] < 4'(N));
  assign sel_drops   = sel_client & (ahb_haddr[3:2] == 2'd0);
  assign sel_ram     = (ahb_haddr[11:10] == 2'b01);

  // Writes to read-only registers end at once with OKAY and reach no domain
  assign core_read  = sel_state | sel_map | (sel_client & ~sel_drops) | sel_ram;
  assign core_write = sel_map | sel_ram;
  assign to_core    = ahb_hwrite ? core_write : core_read;
  assign to_cli     = ~ahb_hwrite & sel_drops;

  // -------------------------------------------------------------------------
  // Far domains seen from hclk
  // -------------------------------------------------------------------------

  // The reset views assert asynchronously, so they pass one more
  // synchronizer before the bus state machine decides on them.
  logic core_up;
  logic cli_up;
  logic core_ack;
  logic cli_ack;
  logic core_ack_sync;
  logic cli_ack_sync;

  kgmp_sync u_core_up (
    .clk   (ahb_clk),
    .rst_n (1'b1),
    .d     (core_rst_in_ahb_n),
    .q     (core_up)
  );

  kgmp_sync u_cli_up (
    .clk   (ahb_clk),
    .rst_n (1'b1),
    .d     (cli_rst_in_ahb_n),
    .q     (cli_up)
  );

  // Without reset, so that an acknowledge still high from before a reset of
  // this domain is seen and waited out before the next request is raised.
  kgmp_sync u_core_ack (
    .clk   (ahb_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  kgmp_sync u_cli_ack (
    .clk   (ahb_clk),
    .rst_n (1'b1),
    .d     (cli_ack),
    .q     (cli_ack_sync)
  );

  // -------------------------------------------------------------------------
  // Bus state
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BUS_READY,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST,
    BUS_FAR_DATA,
    BUS_FAR_WAIT
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;

  logic        target_cli;
  logic        write_hold;
  logic [8:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        req_core;
  logic        req_cli;
  logic [31:0] core_rdata;
  logic [15:0] cli_rdata;
  logic        core_refused;

  logic accept;
  logic far_up;
  logic far_req;
  logic far_ack;
  logic far_done;
  logic raise;
  logic release_req;

  assign accept   = address_phase & ahb_hreadyout;
  assign far_up   = target_cli ? cli_up : core_up;
  assign far_req  = target_cli ? req_cli : req_core;
  assign far_ack  = target_cli ? cli_ack_sync : core_ack_sync;
  assign far_done = (bus_state == BUS_FAR_WAIT) & far_req & far_ack;

  // A request is raised only once the previous acknowledge has been seen
  // low, so an acknowledge can never complete a request it does not belong to.
  assign raise       = (bus_state == BUS_FAR_WAIT) & far_up & ~far_req & ~far_ack;
  assign release_req = (bus_state == BUS_FAR_WAIT) & (~far_up | far_done);

  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_READY,
      BUS_ERROR_LAST: begin
        bus_next = BUS_READY;
        if (accept) begin
          if (!size_ok || (to_core && !core_up) || (to_cli && !cli_up)) begin
            bus_next = BUS_ERROR_FIRST;
          end else if (to_core || to_cli) begin
            bus_next = BUS_FAR_DATA;
          end
        end
      end
      BUS_ERROR_FIRST: begin
        bus_next = BUS_ERROR_LAST;
      end
      BUS_FAR_DATA: begin
        bus_next = BUS_FAR_WAIT;
      end
      BUS_FAR_WAIT: begin
        if (!far_up) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (far_done && !target_cli && core_refused) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (far_done) begin
          bus_next = BUS_READY;
        end
      end
      default: begin
        bus_next = BUS_READY;
      end
    endcase
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      bus_state     <= BUS_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      bus_state     <= bus_next;
      ahb_hreadyout <= (bus_next == BUS_READY) | (bus_next == BUS_ERROR_LAST);
      ahb_hresp     <= (bus_next == BUS_ERROR_FIRST) | (bus_next == BUS_ERROR_LAST);
    end
  end

  // -------------------------------------------------------------------------
  // Far access operands
  // -------------------------------------------------------------------------

  always_ff @(posedge ahb_clk) begin
    if (accept && (to_core || to_cli)) begin
      target_cli <= to_cli;
      write_hold <= ahb_hwrite;
      addr_hold  <= word[8:0];
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (bus_state == BUS_FAR_DATA && write_hold) begin
      wdata_hold <= ahb_hwdata;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      req_core <= 1'b0;
      req_cli  <= 1'b0;
    end else if (raise) begin
      req_core <= ~target_cli;
      req_cli  <= target_cli;
    end else if (release_req) begin
      req_core <= 1'b0;
      req_cli  <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Service register
  // -------------------------------------------------------------------------

  logic         service_write;
  logic [N-1:0] service_now;

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      service_write <= 1'b0;
    end else begin
      service_write <= accept & size_ok & ahb_hwrite & sel_service;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      service <= '0;
    end else if (service_write) begin
      service <= ahb_hwdata[N-1:0];
    end
  end

  // A read in the address phase that meets the write's data phase sees the
  // new value
  assign service_now = service_write ? ahb_hwdata[N-1:0] : service;

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] local_word;

  always_comb begin
    local_word = '0;
    if (sel_id) begin
      local_word = ID_VALUE;
    end else if (sel_config) begin
      local_word = 32'(N);
    end else if (sel_service) begin
      local_word[N-1:0] = service_now;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= '0;
    end else if (accept && size_ok && !ahb_hwrite && !to_core && !to_cli) begin
      ahb_hrdata <= local_word;
    end else if (far_done && !write_hold) begin
      ahb_hrdata <= target_cli ? {16'd0, cli_rdata} : core_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Core-domain end
  // -------------------------------------------------------------------------

  kgmp_ahb_core_side #(.NUM_CLIENTS(N)) u_core_side (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ahb_rst_n     (ahb_rst_seen_core_n),
    .req           (req_core),
    .addr          (addr_hold),
    .write         (write_hold),
    .wdata         (wdata_hold),
    .service       (service),
    .ack           (core_ack),
    .rdata         (core_rdata),
    .refused       (core_refused),
    .state_active  (state_active),
    .state_run     (state_run),
    .cm_current    (cm_current),
    .cm_next       (cm_next),
    .frames_count  (frames_count),
    .discard_count (discard_count),
    .tsmap         (tsmap),
    .tti_req       (tti_req),
    .tti_write     (tti_write),
    .tti_addr      (tti_addr),
    .tti_wdata     (tti_wdata),
    .tti_ack       (tti_ack),
    .tti_rdata     (tti_rdata)
  );

  // -------------------------------------------------------------------------
  // Client-domain end
  // -------------------------------------------------------------------------

  kgmp_ahb_cli_side #(.NUM_CLIENTS(N)) u_cli_side (
    .clk        (cli_clk),
    .rst_n      (cli_rst_n),
    .ahb_rst_n  (ahb_rst_seen_cli_n),
    .req        (req_cli),
    .client     (addr_hold[5:2]),
    .ack        (cli_ack),
    .rdata      (cli_rdata),
    .drop_count (drop_count)
  );

endmodule
