// ===========================================================================
// kgmp_encapsulator.sv : per-client GFP-F stream with idle fill
// ===========================================================================

module kgmp_encapsulator #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                        clk,
  input  logic [NUM_CLIENTS-1:0]      client_clk,
  input  logic                        rst_n,
  input  logic                        pick_valid,
  input  logic [3:0]                  pick_client,
  input  logic                        fb_gfp_word,
  output logic                        pb_rd_valid,
  output logic [3:0]                  pb_rd_client,
  output logic [7:0]                  pb_rd_addr,
  input  logic                        pb_rd_data_valid,
  input  logic [127:0]                pb_rd_data,
  output logic                        desc_rd_valid,
  output logic [3:0]                  desc_rd_client,
  input  logic                        desc_rd_data_valid,
  input  logic [18:0]                 desc_rd_data,
  input  logic [NUM_CLIENTS-1:0][2:0] desc_count,
  input  logic [NUM_CLIENTS-1:0]      start_enable,
  input  logic [NUM_CLIENTS-1:0]      client_clear,
  output logic                        enc_valid,
  output logic [3:0]                  enc_client,
  output logic [127:0]                enc_data
);

  localparam int N         = NUM_CLIENTS;
  localparam int RES_BYTES = 23;
  localparam int EXT_BYTES = 16 + RES_BYTES;

  // The split is at most 31, so bytes 31 to 38 of the extended word always
  // take the new buffer word and need no select register; only bytes 0 to
  // 15 read the residue select.
  localparam int SEL_BYTES = 31;

  // The merge shift is held in one copy for each group of four bytes of the
  // extended word, so that no single register drives the whole shifter.
  localparam int SHIFT_GROUP  = 4;
  localparam int SHIFT_COPIES = (EXT_BYTES + SHIFT_GROUP - 1) / SHIFT_GROUP;

  localparam logic [31:0] CORE_MASK  = 32'hB6AB31E0;
  localparam logic [31:0] TYPE_FIELD = 32'h00011021;

  // CRC-16, generator x^16 + x^12 + x^5 + 1, initial value 0, MSB first
  function automatic logic [15:0] header_crc(input logic [15:0] pli);
    logic [15:0] crc;
    crc = 16'd0;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ pli[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Client contexts
  // ---------------------------------------------------------------------------

  // Residue bytes are front aligned: byte 0 is the next payload byte to send.
  // hdr_left counts the header bytes of the current frame not yet sent, and
  // last_bytes is the count of valid bytes in its last buffer word less one.
  logic [N-1:0][2:0]             ctx_hdr_left;
  logic [N-1:0][4:0]             ctx_res_count;
  logic [N-1:0][6:0]             ctx_words_left;
  logic [N-1:0][3:0]             ctx_last_bytes;
  logic [N-1:0][7:0]             ctx_rd_addr;
  logic [N-1:0][10:0]            ctx_cur_len;
  logic [N-1:0][1:0]             ctx_idle_phase;
  logic [N-1:0]                  ctx_desc_valid;
  logic [N-1:0][7:0]             ctx_desc_start;
  logic [N-1:0][10:0]            ctx_desc_len;
  logic [N-1:0][RES_BYTES*8-1:0] ctx_res_data;
  logic [N-1:0][42:0]            ctx_scr_state;

  // ---------------------------------------------------------------------------
  // Stage 0: read plan (pick cycle)
  // ---------------------------------------------------------------------------

  logic [2:0]  p_hdr_left;
  logic [4:0]  p_res_count;
  logic [6:0]  p_words_left;
  logic        p_more_words;
  logic        p_fits;
  logic        p_start;
  logic [7:0]  p_read_addr;

  assign p_hdr_left   = ctx_hdr_left[pick_client];
  assign p_res_count  = ctx_res_count[pick_client];
  assign p_words_left = ctx_words_left[pick_client];
  assign p_more_words = p_words_left != 7'd0;
  assign p_fits       = ({2'd0, p_hdr_left} + p_res_count) < 5'd16;
  assign p_read_addr  = p_more_words ? ctx_rd_addr[pick_client] : ctx_desc_start[pick_client];

  // A frame starts only after every word of the current frame has been read,
  // so the read of this pick is free for the new frame's first word.
  assign p_start = ~p_more_words & p_fits & ctx_desc_valid[pick_client] & start_enable[pick_client];

  logic        s1_valid;
  logic [3:0]  s1_client;
  logic [2:0]  s1_hdr_left;
  logic [4:0]  s1_res_count;
  logic [6:0]  s1_words_left;
  logic [3:0]  s1_last_bytes;
  logic [10:0] s1_cur_len;
  logic [1:0]  s1_idle_phase;
  logic        s1_desc_valid;
  logic [10:0] s1_desc_len;
  logic        s1_desc_avail;
  logic        s1_start;
  logic        s1_read;
  logic [7:0]  s1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_valid;
    end
  end

  // Stage registers load only behind a valid pick, so that their clock
  // gates stay shut while every client is out of service.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s1_client     <= pick_client;
      s1_hdr_left   <= p_hdr_left;
      s1_res_count  <= p_res_count;
      s1_words_left <= p_words_left;
      s1_last_bytes <= ctx_last_bytes[pick_client];
      s1_cur_len    <= ctx_cur_len[pick_client];
      s1_idle_phase <= ctx_idle_phase[pick_client];
      s1_desc_valid <= ctx_desc_valid[pick_client];
      s1_desc_len   <= ctx_desc_len[pick_client];
      s1_desc_avail <= desc_count[pick_client] != 3'd0;
      s1_start      <= p_start;
      s1_read       <= p_more_words | p_start;
      s1_addr       <= p_read_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: buffer and descriptor reads, word plan
  // ---------------------------------------------------------------------------

  logic s1_gfp;

  assign s1_gfp = s1_valid & fb_gfp_word;

  assign pb_rd_valid    = s1_gfp & s1_read;
  assign pb_rd_client   = s1_client;
  assign pb_rd_addr     = s1_addr;

  // The descriptor slot is refilled in the pick that empties it. The data
  // land in stage 3, before the next pick of the client looks at the slot.
  assign desc_rd_valid  = s1_valid & s1_desc_avail & (~s1_desc_valid | (s1_gfp & s1_start));
  assign desc_rd_client = s1_client;

  // Position of the first frame boundary in the word
  logic       active;
  logic       last_read;
  logic [4:0] last_valid;
  logic [5:0] remaining;
  logic       boundary;
  logic [3:0] idle_tail;
  logic [3:0] bound_pos;

  assign active     = (s1_hdr_left != 3'd0) | (s1_res_count != 5'd0) | (s1_words_left != 7'd0);
  assign last_read  = s1_words_left == 7'd1;
  assign last_valid = {1'b0, s1_last_bytes} + 5'd1;
  assign remaining  = {3'd0, s1_hdr_left} + {1'b0, s1_res_count} + (last_read ? {1'b0, last_valid} : 6'd0);
  assign boundary   = ~active | ((s1_words_left[6:1] == 6'd0) & (remaining < 6'd16));
  assign idle_tail  = (s1_idle_phase == 2'd0) ? 4'd0 : 4'd4 - {2'd0, s1_idle_phase};
  assign bound_pos  = active ? remaining[3:0] : idle_tail;

  // Frame continuing through the word
  logic [4:0] read_bytes;
  logic [4:0] cont_res_count;

  assign read_bytes     = ~s1_read ? 5'd0 : (last_read ? last_valid : 5'd16);
  assign cont_res_count = s1_res_count + {2'd0, s1_hdr_left} + read_bytes - 5'd16;

  // New frame started at bound_pos
  logic [6:0] new_words;
  logic [3:0] new_payload;
  logic [2:0] new_hdr_left;
  logic [4:0] new_res_count;

  assign new_words     = 7'((s1_desc_len + 11'd15) >> 4);
  assign new_payload   = bound_pos[3] ? 4'd0 : 4'd8 - bound_pos;
  assign new_hdr_left  = bound_pos[3] ? bound_pos[2:0] : 3'd0;
  assign new_res_count = 5'd16 - {1'b0, new_payload};

  // Next context
  logic [2:0]  next_hdr_left;
  logic [4:0]  next_res_count;
  logic [6:0]  next_words_left;
  logic [3:0]  next_last_bytes;
  logic [10:0] next_cur_len;
  logic [1:0]  next_idle_phase;

  always_comb begin
    next_hdr_left   = 3'd0;
    next_res_count  = cont_res_count;
    next_words_left = s1_words_left - {6'd0, s1_read};
    next_last_bytes = s1_last_bytes;
    next_cur_len    = s1_cur_len;
    next_idle_phase = 2'd0;
    if (s1_start) begin
      next_hdr_left   = new_hdr_left;
      next_res_count  = new_res_count;
      next_words_left = new_words - 7'd1;
      next_last_bytes = 4'(s1_desc_len - 11'd1);
      next_cur_len    = s1_desc_len;
    end else if (boundary) begin
      next_res_count  = 5'd0;
      next_words_left = 7'd0;
      next_idle_phase = 2'(5'd16 - {1'b0, bound_pos});
    end
  end

  // Shift of the new buffer word into the extended word
  logic [4:0] split;
  logic [4:0] new_shift;

  assign split     = {2'd0, s1_hdr_left} + s1_res_count;
  assign new_shift = ~s1_start ? split : (bound_pos[3] ? 5'd16 : {1'b0, bound_pos} + 5'd8);

  logic        s2_valid;
  logic        s2_gfp;
  logic [3:0]  s2_client;
  logic [2:0]  s2_next_hdr_left;
  logic [4:0]  s2_next_res_count;
  logic [6:0]  s2_next_words_left;
  logic [3:0]  s2_next_last_bytes;
  logic [7:0]  s2_next_rd_addr;
  logic [10:0] s2_next_cur_len;
  logic [1:0]  s2_next_idle_phase;
  logic        s2_active;
  logic        s2_boundary;
  logic        s2_start;
  logic [2:0]  s2_hdr_left;
  logic [3:0]  s2_bound_pos;
  logic [4:0]  s2_split;
  logic [4:0]  s2_new_shift;
  logic [10:0] s2_hdr_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_gfp   <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_gfp   <= s1_gfp;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_client          <= s1_client;
      s2_next_hdr_left   <= next_hdr_left;
      s2_next_res_count  <= next_res_count;
      s2_next_words_left <= next_words_left;
      s2_next_last_bytes <= next_last_bytes;
      s2_next_rd_addr    <= s1_addr + 8'd1;
      s2_next_cur_len    <= next_cur_len;
      s2_next_idle_phase <= next_idle_phase;
      s2_active          <= active;
      s2_boundary        <= boundary;
      s2_start           <= s1_start;
      s2_hdr_left        <= s1_hdr_left;
      s2_bound_pos       <= bound_pos;
      s2_split           <= split;
      s2_new_shift       <= new_shift;
      s2_hdr_len         <= s1_start ? s1_desc_len : s1_cur_len;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: core header, byte sources
  // ---------------------------------------------------------------------------

  // Byte j of the extended word (0 to 15 sent, 16 to 38 kept as residue)
  // comes from the residue, the new buffer word, or the header and idle
  // generator. Only positions 0 to 15 can hold header or idle bytes.
  logic [15:0]          pli;
  logic [31:0]          core_header;
  logic [4:0]           pay_end;
  logic [EXT_BYTES-1:0] from_res;
  logic [EXT_BYTES-1:0] from_new;
  logic [15:0]          from_hdr;

  assign pli         = 16'(s2_hdr_len) + 16'd4;
  assign core_header = {pli, header_crc(pli)} ^ CORE_MASK;
  assign pay_end     = ~s2_active ? 5'd0 : (s2_boundary ? {1'b0, s2_bound_pos} : 5'd16);

  always_comb begin
    for (int j = 0; j < EXT_BYTES; j++) begin
      logic cur_payload;
      logic new_payload_byte;
      cur_payload      = (j >= 16) | ((5'(j) >= {2'd0, s2_hdr_left}) & (5'(j) < pay_end));
      new_payload_byte = s2_start & (j < 16) & (6'(j) >= {2'd0, s2_bound_pos} + 6'd8);
      from_res[j]      = cur_payload & (6'(j) < {1'b0, s2_split});
      from_new[j]      = (cur_payload & (6'(j) >= {1'b0, s2_split})) | new_payload_byte;
    end
    for (int j = 0; j < 16; j++) begin
      from_hdr[j] = (5'(j) < {2'd0, s2_hdr_left})
                  | (s2_start & (5'(j) >= {1'b0, s2_bound_pos}) & (5'(j) < {1'b0, s2_bound_pos} + 5'd8));
    end
  end

  // Word byte j takes byte j + 7 of a header line that holds the 8 header
  // bytes from byte header_shift on. A header spilled from the previous word
  // gives a shift below 7.
  logic [4:0] header_shift;

  assign header_shift = s2_start ? {1'b0, s2_bound_pos} + 5'd7 : {2'd0, s2_hdr_left} - 5'd1;

  logic                 s3_valid;
  logic                 s3_gfp;
  logic [3:0]           s3_client;
  logic                 s3_active;
  logic                 s3_boundary;
  logic                 s3_start;
  logic [2:0]           s3_hdr_left;
  logic [3:0]           s3_bound_pos;
  logic [4:0]           s3_new_shift;
  logic [27:0]          s3_core_header;
  logic [4:0]           s3_header_shift;
  logic [1:0]           s3_idle_shift;
  logic [15:0]          s3_from_res;
  logic [SEL_BYTES-1:0] s3_from_new;
  logic [15:0]          s3_from_hdr;
  logic [0:RES_BYTES-1][7:0] s3_res_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_gfp   <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_gfp   <= s2_gfp;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_client       <= s2_client;
      s3_active       <= s2_active;
      s3_boundary     <= s2_boundary;
      s3_start        <= s2_start;
      s3_hdr_left     <= s2_hdr_left;
      s3_bound_pos    <= s2_bound_pos;
      s3_new_shift    <= s2_new_shift;
      s3_core_header  <= core_header[27:0];
      s3_header_shift <= header_shift;
      s3_idle_shift   <= 2'(3'd4 - {1'b0, s2_bound_pos[1:0]});
      s3_from_res     <= from_res[15:0];
      s3_from_new     <= from_new[SEL_BYTES-1:0];
      s3_from_hdr     <= from_hdr;
    end
  end

  // The residue is read one stage ahead of its alignment, so that the wide
  // client select and the shift fall in different cycles. The previous pick
  // of the same client wrote it at least three cycles before this read.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_res_bytes <= ctx_res_data[s2_client];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: residue alignment, generated bytes
  // ---------------------------------------------------------------------------

  logic [0:RES_BYTES-1][7:0] res_bytes;
  logic [0:EXT_BYTES-1][7:0] res_shifted;
  logic [0:29][7:0]          header_line;
  logic [0:18][7:0]          idle_line;
  logic [0:EXT_BYTES-1][7:0] prefill;

  assign res_bytes   = s3_res_bytes;
  assign res_shifted = {res_bytes, 128'd0} >> (8 * s3_hdr_left);
  // The PLI is at most 2,047 + 4, so its bits 12 to 15 are zero and the top
  // four header bits are those of the core header mask.
  assign header_line = {CORE_MASK[31:28], s3_core_header, TYPE_FIELD, 176'd0} >> (8 * s3_header_shift);
  assign idle_line   = {CORE_MASK, CORE_MASK, CORE_MASK, CORE_MASK, CORE_MASK[31:8]} << (8 * s3_idle_shift);

  always_comb begin
    prefill = res_shifted;
    for (int j = 0; j < 16; j++) begin
      if (!s3_from_res[j]) begin
        prefill[j] = s3_from_hdr[j] ? header_line[j + 7] : idle_line[j];
      end
    end
  end

  logic                      s4_valid;
  logic                      s4_gfp;
  logic [3:0]                s4_client;
  logic                      s4_active;
  logic                      s4_boundary;
  logic                      s4_start;
  logic [2:0]                s4_hdr_left;
  logic [3:0]                s4_bound_pos;
  logic [SHIFT_COPIES-1:0][4:0] s4_new_shift;
  logic [SEL_BYTES-1:0]      s4_from_new;
  logic [0:SEL_BYTES-1][7:0] s4_prefill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_gfp   <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_gfp   <= s3_gfp;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_client    <= s3_client;
      s4_active    <= s3_active;
      s4_boundary  <= s3_boundary;
      s4_start     <= s3_start;
      s4_hdr_left  <= s3_hdr_left;
      s4_bound_pos <= s3_bound_pos;
      s4_new_shift <= {SHIFT_COPIES{s3_new_shift}};
      s4_from_new  <= s3_from_new;
      s4_prefill   <= prefill[0:SEL_BYTES-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: new buffer word merge
  // ---------------------------------------------------------------------------

  // The buffer word is valid in this cycle, 3 cycles after its read in
  // stage 1. Every control input of the merge is a register.
  logic [0:15][7:0]          new_bytes;
  logic [0:EXT_BYTES-1][7:0] new_shifted;
  logic [0:EXT_BYTES-1][7:0] merged;
  logic [SHIFT_COPIES-1:0][0:EXT_BYTES-1][7:0] group_shifted;

  assign new_bytes = pb_rd_data;

  // Each group of four bytes takes its bytes from a shifter on its own copy
  // of the shift; synthesis keeps only the bytes that each group uses.
  for (genvar g = 0; g < SHIFT_COPIES; g++) begin : g_shift_group
    assign group_shifted[g] = {new_bytes, 184'd0} >> (8 * s4_new_shift[g]);
  end

  for (genvar j = 0; j < EXT_BYTES; j++) begin : g_merge
    assign new_shifted[j] = group_shifted[j / SHIFT_GROUP][j];
    if (j < SEL_BYTES) begin : g_select
      assign merged[j] = s4_from_new[j] ? new_shifted[j] : s4_prefill[j];
    end else begin : g_new_word
      assign merged[j] = new_shifted[j];
    end
  end

  // Scrambled bytes sit in [scr_first, pay_end) and, after a frame start, in
  // [bound_pos + 4, 16). They are packed to the front for the scrambler,
  // which takes gap_shift + 4 as the offset of the second interval.
  logic [1:0]  scr_first;
  logic [4:0]  pay_end_s4;
  logic [4:0]  first_count;
  logic [4:0]  second_count;
  logic [1:0]  gap_shift;
  logic [15:0] scr_mask;
  logic [15:0] first_span;
  logic [15:0] first_packed;

  assign scr_first    = (s4_hdr_left > 3'd4) ? 2'(s4_hdr_left - 3'd4) : 2'd0;
  assign pay_end_s4   = ~s4_active ? 5'd0 : (s4_boundary ? {1'b0, s4_bound_pos} : 5'd16);
  assign first_count  = pay_end_s4 - {3'd0, scr_first};
  assign second_count = (s4_start & (s4_bound_pos < 4'd12)) ? 5'd12 - {1'b0, s4_bound_pos} : 5'd0;
  assign gap_shift    = s4_active ? scr_first : s4_bound_pos[1:0];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      first_packed[j] = 5'(j) < first_count;
      first_span[j]   = 5'(j) < pay_end_s4;
      scr_mask[j]     = ((5'(j) >= {3'd0, scr_first}) & first_span[j])
                      | (s4_start & (5'(j) >= {1'b0, s4_bound_pos} + 5'd4));
    end
  end

  logic                   s5_valid;
  logic                   s5_gfp;
  logic [3:0]             s5_client;
  logic [0:15][7:0]       s5_word;
  logic [RES_BYTES*8-1:0] s5_res_data;
  logic [42:0]            s5_scr_state;
  logic [1:0]             s5_scr_first;
  logic [15:0]            s5_first_packed;
  logic [4:0]             s5_scr_count;
  logic [1:0]             s5_gap_shift;
  logic [15:0]            s5_scr_mask;
  logic [15:0]            s5_first_span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_gfp   <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_gfp   <= s4_gfp;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_client       <= s4_client;
      s5_word         <= merged[0:15];
      s5_res_data     <= merged[16:EXT_BYTES-1];
      s5_scr_state    <= ctx_scr_state[s4_client];
      s5_scr_first    <= scr_first;
      s5_first_packed <= first_packed;
      s5_scr_count    <= first_count + second_count;
      s5_gap_shift    <= gap_shift;
      s5_scr_mask     <= scr_mask;
      s5_first_span   <= first_span;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: payload scrambling
  // ---------------------------------------------------------------------------

  logic [0:15][7:0] first_source;
  logic [0:15][7:0] second_source;
  logic [0:15][7:0] packed_bytes;
  logic [0:15][7:0] scrambled_bytes;
  logic [0:15][7:0] first_result;
  logic [0:15][7:0] second_result;
  logic [0:15][7:0] line_bytes;
  logic [42:0]      next_scr_state;

  assign first_source  = s5_word << (8 * s5_scr_first);
  assign second_source = s5_word << (8 * ({1'b0, s5_gap_shift} + 3'd4));

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      packed_bytes[t] = s5_first_packed[t] ? first_source[t] : second_source[t];
    end
  end

  kgmp_gfp_scrambler u_scrambler (
    .data_in    (packed_bytes),
    .state_in   (s5_scr_state),
    .byte_count (s5_scr_count),
    .data_out   (scrambled_bytes),
    .state_out  (next_scr_state)
  );

  assign first_result  = scrambled_bytes >> (8 * s5_scr_first);
  assign second_result = scrambled_bytes >> (8 * ({1'b0, s5_gap_shift} + 3'd4));

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      line_bytes[j] = s5_word[j];
      if (s5_scr_mask[j]) begin
        line_bytes[j] = s5_first_span[j] ? first_result[j] : second_result[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
    end else begin
      enc_valid <= s5_gfp;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      enc_client <= s5_client;
      enc_data   <= line_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Context updates
  // ---------------------------------------------------------------------------

  // Writes land in stages 2, 3 and 5 of a pick, and every field is read in
  // stages 0 to 4 of the next pick of the client, at least 8 cycles later.
  for (genvar k = 0; k < N; k++) begin : g_context
    logic [2:0]             hdr_left_q;
    logic [4:0]             res_count_q;
    logic [6:0]             words_left_q;
    logic [3:0]             last_bytes_q;
    logic [7:0]             rd_addr_q;
    logic [10:0]            cur_len_q;
    logic [1:0]             idle_phase_q;
    logic                   desc_valid_q;
    logic [7:0]             desc_start_q;
    logic [10:0]            desc_len_q;
    logic [42:0]            scr_state_q;
    logic [RES_BYTES*8-1:0] res_data_q;
    logic                   control_write;
    logic                   desc_write;
    logic                   data_write;

    assign control_write = s2_gfp & (s2_client == 4'(k));
    assign desc_write    = desc_rd_data_valid & (s3_client == 4'(k));
    assign data_write    = s5_gfp & (s5_client == 4'(k));

    assign ctx_hdr_left[k]   = hdr_left_q;
    assign ctx_res_count[k]  = res_count_q;
    assign ctx_words_left[k] = words_left_q;
    assign ctx_last_bytes[k] = last_bytes_q;
    assign ctx_rd_addr[k]    = rd_addr_q;
    assign ctx_cur_len[k]    = cur_len_q;
    assign ctx_idle_phase[k] = idle_phase_q;
    assign ctx_desc_valid[k] = desc_valid_q;
    assign ctx_desc_start[k] = desc_start_q;
    assign ctx_desc_len[k]   = desc_len_q;
    assign ctx_scr_state[k]  = scr_state_q;
    assign ctx_res_data[k]   = res_data_q;

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        hdr_left_q   <= 3'd0;
        res_count_q  <= 5'd0;
        words_left_q <= 7'd0;
        idle_phase_q <= 2'd0;
      end else if (control_write) begin
        hdr_left_q   <= s2_next_hdr_left;
        res_count_q  <= s2_next_res_count;
        words_left_q <= s2_next_words_left;
        idle_phase_q <= s2_next_idle_phase;
      end
    end

    // The read address, last-word count and frame length are used only while
    // words_left or hdr_left is nonzero, and the descriptor only while
    // desc_valid is set, so these fields need no clear.
    always_ff @(posedge client_clk[k]) begin
      if (control_write) begin
        last_bytes_q <= s2_next_last_bytes;
        rd_addr_q    <= s2_next_rd_addr;
        cur_len_q    <= s2_next_cur_len;
      end
    end

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        desc_valid_q <= 1'b0;
      end else if (desc_write) begin
        desc_valid_q <= 1'b1;
      end else if (control_write && s2_start) begin
        desc_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge client_clk[k]) begin
      if (desc_write) begin
        desc_start_q <= desc_rd_data[18:11];
        desc_len_q   <= desc_rd_data[10:0];
      end
    end

    always_ff @(posedge client_clk[k]) begin
      if (!rst_n || client_clear[k]) begin
        scr_state_q <= 43'd0;
      end else if (data_write) begin
        scr_state_q <= next_scr_state;
      end
    end

    // Residue bytes beyond the residue count are never used, so they need
    // no clear.
    always_ff @(posedge client_clk[k]) begin
      if (data_write) begin
        res_data_q <= s5_res_data;
      end
    end
  end

endmodule
