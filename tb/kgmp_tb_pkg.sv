// ===========================================================================
// kgmp_tb_pkg.sv : testbench constants, shared records and checks
// ===========================================================================

`timescale 1ns/1ps

package kgmp_tb_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------

  localparam int CLIENTS          = 8;
  localparam int LAST_CLIENT      = CLIENTS - 1;
  localparam int SLOTS            = 80;
  localparam int SLOTS_PER_CLIENT = 8;
  localparam int MAP_WORDS        = SLOTS / 8;
  localparam int INTERLEAVE       = SLOTS / SLOTS_PER_CLIENT;
  localparam int PAIR_GROUP       = 20;
  localparam int NO_OWNER         = 15;
  localparam int ROW_WORDS        = 239;
  localparam int FRAME_WORDS      = 4 * ROW_WORDS;
  localparam int MULTIFRAME       = 80;
  localparam int MULTIFRAME_WORDS = MULTIFRAME * FRAME_WORDS;
  localparam int ROW_PAYLOAD      = 3800;
  localparam int ENTITIES_FRAME   = 190;
  localparam int PSERVER          = 15200;
  localparam int ODU2_COLUMNS     = 3824;
  localparam int ODU2_BYTES       = 4 * ODU2_COLUMNS;
  localparam int MAX_CREDITS      = 6;
  localparam int MAX_FRAME        = 2000;
  localparam int MIN_FRAME        = 64;
  localparam int TRAIL_WORDS      = 4;
  localparam int MAX_RECORDS      = 4096;

  // Slot map layouts
  localparam int MAP_CONTIGUOUS  = 0;
  localparam int MAP_INTERLEAVED = 1;
  localparam int MAP_PAIRS       = 2;
  localparam int MAP_HIGH        = 3;

  // Client masks
  localparam logic [15:0] ALL_CLIENTS = 16'((32'd1 << CLIENTS) - 1);
  localparam logic [15:0] LAST_BIT    = 16'(32'd1 << LAST_CLIENT);

  // Core-header scrambling word of ITU-T G.7041
  localparam logic [31:0] CORE_HEADER_XOR = 32'hB6AB31E0;

  // -------------------------------------------------------------------------
  // Frame records
  // -------------------------------------------------------------------------

  localparam int MUST     = 0;
  localparam int OPTIONAL = 1;
  localparam int BAD      = 2;

  localparam int KIND_GOOD      = 0;
  localparam int KIND_ERRORED   = 1;
  localparam int KIND_RUNT      = 2;
  localparam int KIND_OVERSIZE  = 3;
  localparam int KIND_TRUNCATED = 4;

  typedef struct {
    int      length;
    int      kind;
    int      status;
    bit      received;
    bit      complete;
    realtime earliest;
    realtime first_beat;
    realtime last_beat;
  } frame_record_t;

  // The index equals the frame's sequence number
  frame_record_t sent       [CLIENTS][MAX_RECORDS];
  int            sent_count [CLIENTS] = '{default: 0};

  function automatic void set_status(int client, int number, int status);
    frame_record_t record;
    record = sent[client][number];
    record.status = status;
    sent[client][number] = record;
  endfunction

  function automatic void set_received(int client, int number);
    frame_record_t record;
    record = sent[client][number];
    record.received = 1'b1;
    sent[client][number] = record;
  endfunction

  function automatic void set_last_beat(int client, int number, bit complete);
    frame_record_t record;
    record = sent[client][number];
    record.last_beat = $realtime;
    record.complete = complete;
    sent[client][number] = record;
  endfunction

  // -------------------------------------------------------------------------
  // Fabric controls
  // -------------------------------------------------------------------------

  localparam int PATTERN_MIXED  = 0;
  localparam int PATTERN_64     = 1;
  localparam int PATTERN_SHORT  = 2;
  localparam int PATTERN_ERRORS = 3;
  localparam int PATTERN_LONG   = 4;

  bit      fabric_enable   [CLIENTS] = '{default: 0};
  bit      fabric_pause    [CLIENTS] = '{default: 0};
  int      fabric_pattern  [CLIENTS] = '{default: 0};
  int      fabric_budget   [CLIENTS] = '{default: 0};
  realtime optional_until  [CLIENTS] = '{default: 0.0};
  real     fabric_bytes_per_ns = 1.25;

  int      credits_held    [CLIENTS] = '{default: 0};
  int      beats_sent      [CLIENTS] = '{default: 0};
  int      good_frames     [CLIENTS] = '{default: 0};
  int      bad_frames      [CLIENTS] = '{default: 0};
  int      expected_drops  [CLIENTS] = '{default: 0};

  // Every beat sent, with the time it was driven and its frame
  typedef struct {
    realtime driven;
    int      number;
  } beat_record_t;

  beat_record_t beat_log [CLIENTS][$];

  // -------------------------------------------------------------------------
  // Configuration seen by the checker
  // -------------------------------------------------------------------------

  int      slot_owner      [SLOTS] = '{default: 0};
  bit      service_bit     [CLIENTS] = '{default: 0};
  realtime service_changed [CLIENTS] = '{default: 0.0};
  realtime core_reset_end = 0.0;
  byte     trail_trace     [CLIENTS][64];

  // Framer state
  bit      framer_run = 0;
  int      framer_position = 0;
  int      framer_mfas_start = 0;
  int      framer_skip_frame = -1;

  // -------------------------------------------------------------------------
  // Checker results
  // -------------------------------------------------------------------------

  int      frames_received [CLIENTS] = '{default: 0};
  longint  frame_bytes_received [CLIENTS] = '{default: 0};
  int      idles_received  [CLIENTS] = '{default: 0};
  int      odu2_frames     [CLIENTS] = '{default: 0};
  int      bip_checked     [CLIENTS] = '{default: 0};
  int      announcements   [CLIENTS] = '{default: 0};
  int      cm_in_effect    [CLIENTS] = '{default: 0};
  int      multiframes_seen = 0;
  realtime multiframe_start = 0.0;
  bit      window_open = 0;
  longint  window_cycles = 0;
  longint  window_valid_words = 0;
  longint  window_data_bytes = 0;

  // Raw GFP stream of one client, for the typed-in header case
  int      capture_client = -1;
  byte     capture [$];

  // -------------------------------------------------------------------------
  // Error reporting
  // -------------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (error_count == 41) begin
      $display("ERROR further errors not printed");
    end
  endfunction

  // -------------------------------------------------------------------------
  // CRCs
  // -------------------------------------------------------------------------

  // x^16 + x^12 + x^5 + 1, initial 0, no inversion, most significant bit first
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      if (crc[15]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_pair(logic [7:0] first, logic [7:0] second);
    return crc16(crc16(16'h0000, first), second);
  endfunction

  // x^8 + x^3 + x^2 + 1, initial 0, most significant bit first
  function automatic logic [7:0] crc8_pair(logic [7:0] first, logic [7:0] second);
    logic [7:0] crc;
    logic [15:0] data;
    crc = 8'h00;
    data = {first, second};
    for (int i = 15; i >= 0; i--) begin
      if (crc[7] ^ data[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h0D;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // -------------------------------------------------------------------------
  // Frame contents
  // -------------------------------------------------------------------------

  // Bytes 0 to 3 carry the client and sequence number, so that the checker
  // can tell which frame arrives; the rest is a hash of client, frame, byte.
  function automatic logic [7:0] frame_byte(int client, int number, int index);
    logic [31:0] tag;
    logic [31:0] hash;
    if (index < 4) begin
      tag = {client[3:0], number[27:0]};
      return tag[31 - 8 * index -: 8];
    end
    hash = (client * 32'h01000193) ^ (number * 32'h9E3779B1) ^ (index * 32'h85EBCA77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7:0];
  endfunction

  function automatic logic [7:0] trail_trace_byte(int client, int index, int run_seed);
    logic [31:0] hash;
    hash = (client * 32'h27D4EB2F) ^ (index * 32'h165667B1) ^ (run_seed * 32'h9E3779B1);
    hash = hash ^ (hash >> 13);
    hash = hash * 32'h85EBCA77;
    hash = hash ^ (hash >> 16);
    return hash[7:0];
  endfunction

  // -------------------------------------------------------------------------
  // Frames that may be lost
  // -------------------------------------------------------------------------

  // Frames of a client with a beat in [from, to] get the status given, and
  // frames that the fabric starts up to 'to' are optional.
  function automatic void mark_frames(int client, realtime from, realtime to, int status);
    for (int s = 0; s < sent_count[client]; s++) begin
      if (sent[client][s].status == MUST && !sent[client][s].received &&
          sent[client][s].last_beat >= from && sent[client][s].first_beat <= to) begin
        set_status(client, s, status);
      end
    end
    if (to > optional_until[client]) begin
      optional_until[client] = to;
    end
  endfunction

  function automatic void mark_unreceived(int client, realtime to);
    mark_frames(client, 0.0, to, OPTIONAL);
    for (int s = 0; s < sent_count[client]; s++) begin
      if (sent[client][s].status == MUST && !sent[client][s].received) begin
        set_status(client, s, OPTIONAL);
      end
    end
  endfunction

  // Expected announcement: 0 for Cm 0, 1 for nonzero, 2 when either is allowed
  function automatic int service_expectation(int client, realtime boundary);
    if (boundary - core_reset_end < 2000.0) begin
      return 2;
    end
    if (boundary - service_changed[client] < 2000.0) begin
      return 2;
    end
    return service_bit[client] ? 1 : 0;
  endfunction

  function automatic void set_service_bits(logic [15:0] bits);
    for (int k = 0; k < CLIENTS; k++) begin
      if (service_bit[k] != bits[k]) begin
        service_changed[k] = $realtime;
      end
      service_bit[k] = bits[k];
    end
  endfunction

endpackage
