// ===========================================================================
// kelowna_gmp.sv : multi-client 10GbE to OPU4 transmit mapper
// ===========================================================================

module kelowna_gmp #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cli,
  input  logic         rst_cli_n,
  input  logic         hclk,
  input  logic         rst_ahb_n,

  input  logic         cli_valid,
  input  logic [3:0]   cli_chan,
  input  logic         cli_sop,
  input  logic         cli_eop,
  input  logic [4:0]   cli_mty,
  input  logic         cli_err,
  input  logic [255:0] cli_data,
  output logic         cli_credit_valid,
  output logic [3:0]   cli_credit_chan,

  input  logic         line_req,
  input  logic         line_frame_start,
  input  logic [7:0]   line_mfas,
  output logic [127:0] line_data,
  output logic         line_valid,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = NUM_CLIENTS;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic         core_clk;
  logic         cli_clk;
  logic         cli_clk_gated;
  logic         ahb_clk;
  logic [N-1:0] client_clk;
  logic         core_rst_n;
  logic         cli_rst_n;
  logic         ahb_rst_n;
  logic         core_rst_in_cli_n;
  logic         cli_rst_in_core_n;
  logic         core_rst_in_ahb_n;
  logic         cli_rst_in_ahb_n;
  logic         core_rst_seen_cli_n;
  logic         cli_rst_seen_core_n;
  logic         ahb_rst_seen_core_n;
  logic         ahb_rst_seen_cli_n;
  logic         cli_gate_enable;
  logic [N-1:0] client_gate_enable;

  kgmp_clock_reset #(.NUM_CLIENTS(N)) u_clock_reset (
    .clk_core           (clk_core),
    .clk_cli            (clk_cli),
    .hclk               (hclk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .rst_core_n         (rst_core_n),
    .rst_cli_n          (rst_cli_n),
    .rst_ahb_n          (rst_ahb_n),
    .cli_gate_enable    (cli_gate_enable),
    .client_gate_enable (client_gate_enable),
    .core_clk           (core_clk),
    .cli_clk            (cli_clk),
    .cli_clk_gated      (cli_clk_gated),
    .ahb_clk            (ahb_clk),
    .client_clk         (client_clk),
    .core_rst_n         (core_rst_n),
    .cli_rst_n          (cli_rst_n),
    .ahb_rst_n          (ahb_rst_n),
    .core_rst_in_cli_n  (core_rst_in_cli_n),
    .cli_rst_in_core_n  (cli_rst_in_core_n),
    .core_rst_in_ahb_n  (core_rst_in_ahb_n),
    .cli_rst_in_ahb_n   (cli_rst_in_ahb_n),
    .core_rst_seen_cli_n (core_rst_seen_cli_n),
    .cli_rst_seen_core_n (cli_rst_seen_core_n),
    .ahb_rst_seen_core_n (ahb_rst_seen_core_n),
    .ahb_rst_seen_cli_n  (ahb_rst_seen_cli_n)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  logic [N-1:0]         service;
  logic [79:0][3:0]     tsmap;
  logic [N-1:0]         state_active;
  logic [N-1:0]         state_run;
  logic [N-1:0][13:0]   cm_current;
  logic [N-1:0][13:0]   cm_next;
  logic [N-1:0][15:0]   frames_count;
  logic [N-1:0][15:0]   discard_count;
  logic [N-1:0][15:0]   drop_count;
  logic                 tti_req;
  logic                 tti_write;
  logic [7:0]           tti_addr;
  logic [31:0]          tti_wdata;
  logic                 tti_ack;
  logic [31:0]          tti_rdata;

  kgmp_ahb_regs #(.NUM_CLIENTS(N)) u_ahb_regs (
    .ahb_clk           (ahb_clk),
    .ahb_rst_n         (ahb_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cli_clk           (cli_clk),
    .cli_rst_n         (cli_rst_n),
    .core_rst_in_ahb_n (core_rst_in_ahb_n),
    .cli_rst_in_ahb_n  (cli_rst_in_ahb_n),
    .ahb_rst_seen_core_n (ahb_rst_seen_core_n),
    .ahb_rst_seen_cli_n  (ahb_rst_seen_cli_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .service           (service),
    .tsmap             (tsmap),
    .state_active      (state_active),
    .state_run         (state_run),
    .cm_current        (cm_current),
    .cm_next           (cm_next),
    .frames_count      (frames_count),
    .discard_count     (discard_count),
    .drop_count        (drop_count),
    .tti_req           (tti_req),
    .tti_write         (tti_write),
    .tti_addr          (tti_addr),
    .tti_wdata         (tti_wdata),
    .tti_ack           (tti_ack),
    .tti_rdata         (tti_rdata)
  );

  // -------------------------------------------------------------------------
  // Client side and crossing
  // -------------------------------------------------------------------------

  logic [N-1:0]   space_ok;
  logic           fifo_wr_en;
  logic [255:0]   fifo_wr_data;
  logic [11:0]    fifo_wr_side;
  logic           fifo_wr_flushing;
  logic           fifo_free_valid;
  logic [3:0]     fifo_free_chan;
  logic           fifo_rd_ready;
  logic           fifo_rd_en;
  logic           fifo_rd_valid;
  logic [255:0]   fifo_rd_data;
  logic [11:0]    fifo_rd_side;

  kgmp_ingress #(.NUM_CLIENTS(N)) u_ingress (
    .clk               (cli_clk),
    .clk_gated         (cli_clk_gated),
    .rst_n             (cli_rst_n),
    .core_rst_n        (core_rst_seen_cli_n),
    .cli_valid         (cli_valid),
    .cli_chan          (cli_chan),
    .cli_sop           (cli_sop),
    .cli_eop           (cli_eop),
    .cli_mty           (cli_mty),
    .cli_err           (cli_err),
    .cli_data          (cli_data),
    .cli_credit_valid  (cli_credit_valid),
    .cli_credit_chan   (cli_credit_chan),
    .service_ahb       (service),
    .space_ok_core     (space_ok),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_wr_side      (fifo_wr_side),
    .fifo_wr_flushing  (fifo_wr_flushing),
    .fifo_free_valid   (fifo_free_valid),
    .fifo_free_chan    (fifo_free_chan),
    .cli_gate_enable   (cli_gate_enable),
    .drop_count        (drop_count)
  );

  kgmp_cdc_fifo u_cdc_fifo (
    .wr_clk          (cli_clk_gated),
    .wr_rst_n        (cli_rst_n & core_rst_in_cli_n),
    .wr_en           (fifo_wr_en),
    .wr_data         (fifo_wr_data),
    .wr_side         (fifo_wr_side),
    .wr_flushing     (fifo_wr_flushing),
    .wr_free_valid   (fifo_free_valid),
    .wr_free_chan    (fifo_free_chan),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n & cli_rst_in_core_n),
    .rd_ready        (fifo_rd_ready),
    .rd_en           (fifo_rd_en),
    .rd_valid        (fifo_rd_valid),
    .rd_data         (fifo_rd_data),
    .rd_side         (fifo_rd_side)
  );

  // -------------------------------------------------------------------------
  // Packet store
  // -------------------------------------------------------------------------

  logic           pb_wr_valid;
  logic [3:0]     pb_wr_client;
  logic [7:0]     pb_wr_addr;
  logic [127:0]   pb_wr_data;
  logic           pb_wr_ready;
  logic           pb_rd_valid;
  logic [3:0]     pb_rd_client;
  logic [7:0]     pb_rd_addr;
  logic           pb_rd_data_valid;
  logic [127:0]   pb_rd_data;
  logic           desc_wr_valid;
  logic [3:0]     desc_wr_client;
  logic [18:0]    desc_wr_data;
  logic           desc_wr_ready;
  logic           desc_rd_valid;
  logic [3:0]     desc_rd_client;
  logic           desc_rd_data_valid;
  logic [18:0]    desc_rd_data;
  logic [N-1:0][2:0] desc_count;
  logic [N-1:0]   client_clear;
  logic [N-1:0]   accept_enable;
  logic [N-1:0]   start_enable;
  logic [N-1:0]   sched_enable;
  logic [N-1:0]   inflight;

  kgmp_buffer_manager #(.NUM_CLIENTS(N)) u_buffer_manager (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cli_rst_n          (cli_rst_seen_core_n),
    .fifo_rd_ready      (fifo_rd_ready),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_valid      (fifo_rd_valid),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_rd_side       (fifo_rd_side),
    .pb_wr_valid        (pb_wr_valid),
    .pb_wr_client       (pb_wr_client),
    .pb_wr_addr         (pb_wr_addr),
    .pb_wr_data         (pb_wr_data),
    .pb_wr_ready        (pb_wr_ready),
    .pb_rd_valid        (pb_rd_valid),
    .pb_rd_client       (pb_rd_client),
    .desc_wr_valid      (desc_wr_valid),
    .desc_wr_client     (desc_wr_client),
    .desc_wr_data       (desc_wr_data),
    .desc_wr_ready      (desc_wr_ready),
    .desc_count         (desc_count),
    .accept_enable      (accept_enable),
    .client_clear       (client_clear),
    .space_ok           (space_ok),
    .frames_count       (frames_count),
    .discard_count      (discard_count)
  );

  kgmp_packet_buffers #(.NUM_CLIENTS(N)) u_packet_buffers (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .wr_valid       (pb_wr_valid),
    .wr_client      (pb_wr_client),
    .wr_addr        (pb_wr_addr),
    .wr_data        (pb_wr_data),
    .wr_ready       (pb_wr_ready),
    .rd_valid       (pb_rd_valid),
    .rd_client      (pb_rd_client),
    .rd_addr        (pb_rd_addr),
    .rd_data_valid  (pb_rd_data_valid),
    .rd_data        (pb_rd_data)
  );

  kgmp_descriptor_queue #(.NUM_CLIENTS(N)) u_descriptor_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .wr_valid       (desc_wr_valid),
    .wr_client      (desc_wr_client),
    .wr_data        (desc_wr_data),
    .wr_ready       (desc_wr_ready),
    .rd_valid       (desc_rd_valid),
    .rd_client      (desc_rd_client),
    .rd_data_valid  (desc_rd_data_valid),
    .rd_data        (desc_rd_data),
    .desc_count     (desc_count),
    .client_clear   (client_clear)
  );

  // -------------------------------------------------------------------------
  // Shared pipeline
  // -------------------------------------------------------------------------

  logic           pick_valid;
  logic [3:0]     pick_client;
  logic           fb_gfp_word;
  logic           enc_valid;
  logic [3:0]     enc_client;
  logic [127:0]   enc_data;
  logic           stage_wr_valid;
  logic [3:0]     stage_wr_client;
  logic [127:0]   stage_wr_data;
  logic [N-1:0][5:0] stage_level;

  kgmp_scheduler #(.NUM_CLIENTS(N)) u_scheduler (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .sched_enable  (sched_enable),
    .stage_level   (stage_level),
    .pick_valid    (pick_valid),
    .pick_client   (pick_client),
    .inflight      (inflight)
  );

  kgmp_encapsulator #(.NUM_CLIENTS(N)) u_encapsulator (
    .clk                 (core_clk),
    .client_clk          (client_clk),
    .rst_n               (core_rst_n),
    .pick_valid          (pick_valid),
    .pick_client         (pick_client),
    .fb_gfp_word         (fb_gfp_word),
    .pb_rd_valid         (pb_rd_valid),
    .pb_rd_client        (pb_rd_client),
    .pb_rd_addr          (pb_rd_addr),
    .pb_rd_data_valid    (pb_rd_data_valid),
    .pb_rd_data          (pb_rd_data),
    .desc_rd_valid       (desc_rd_valid),
    .desc_rd_client      (desc_rd_client),
    .desc_rd_data_valid  (desc_rd_data_valid),
    .desc_rd_data        (desc_rd_data),
    .desc_count          (desc_count),
    .start_enable        (start_enable),
    .client_clear        (client_clear),
    .enc_valid           (enc_valid),
    .enc_client          (enc_client),
    .enc_data            (enc_data)
  );

  kgmp_frame_builder #(.NUM_CLIENTS(N)) u_frame_builder (
    .clk              (core_clk),
    .client_clk       (client_clk),
    .rst_n            (core_rst_n),
    .pick_valid       (pick_valid),
    .pick_client      (pick_client),
    .fb_gfp_word      (fb_gfp_word),
    .enc_valid        (enc_valid),
    .enc_client       (enc_client),
    .enc_data         (enc_data),
    .stage_wr_valid   (stage_wr_valid),
    .stage_wr_client  (stage_wr_client),
    .stage_wr_data    (stage_wr_data),
    .client_clear     (client_clear),
    .tti_req          (tti_req),
    .tti_write        (tti_write),
    .tti_addr         (tti_addr),
    .tti_wdata        (tti_wdata),
    .tti_ack          (tti_ack),
    .tti_rdata        (tti_rdata)
  );

  // -------------------------------------------------------------------------
  // Line side
  // -------------------------------------------------------------------------

  logic                     plan_valid;
  logic [15:0]              plan_data;
  logic [15:0][3:0]         plan_owner;
  logic [7:0]               plan_column15;
  logic [7:0]               plan_column16;
  logic [N-1:0][3:0]        consume_count;
  logic [N-1:0][2:0][127:0] stage_slots;

  kgmp_gmp_engine #(.NUM_CLIENTS(N)) u_gmp_engine (
    .clk                 (core_clk),
    .client_clk          (client_clk),
    .rst_n               (core_rst_n),
    .line_req            (line_req),
    .line_frame_start    (line_frame_start),
    .line_mfas           (line_mfas),
    .service_ahb         (service),
    .tsmap               (tsmap),
    .stage_level         (stage_level),
    .inflight            (inflight),
    .plan_valid          (plan_valid),
    .plan_data           (plan_data),
    .plan_owner          (plan_owner),
    .plan_column15       (plan_column15),
    .plan_column16       (plan_column16),
    .client_gate_enable  (client_gate_enable),
    .client_clear        (client_clear),
    .sched_enable        (sched_enable),
    .accept_enable       (accept_enable),
    .start_enable        (start_enable),
    .state_active        (state_active),
    .state_run           (state_run),
    .cm_current          (cm_current),
    .cm_next             (cm_next)
  );

  kgmp_staging #(.NUM_CLIENTS(N)) u_staging (
    .client_clk       (client_clk),
    .rst_n            (core_rst_n),
    .client_clear     (client_clear),
    .stage_wr_valid   (stage_wr_valid),
    .stage_wr_client  (stage_wr_client),
    .stage_wr_data    (stage_wr_data),
    .consume_count    (consume_count),
    .stage_level      (stage_level),
    .stage_slots      (stage_slots)
  );

  kgmp_crossbar #(.NUM_CLIENTS(N)) u_crossbar (
    .clk            (core_clk),
    .client_clk     (client_clk),
    .rst_n          (core_rst_n),
    .client_clear   (client_clear),
    .plan_valid     (plan_valid),
    .plan_data      (plan_data),
    .plan_owner     (plan_owner),
    .plan_column15  (plan_column15),
    .plan_column16  (plan_column16),
    .stage_slots    (stage_slots),
    .consume_count  (consume_count),
    .line_data      (line_data),
    .line_valid     (line_valid)
  );

  // -------------------------------------------------------------------------
  // Scan outputs, driven by the chains that the flow stitches
  // -------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
