// ===========================================================================
// kgmp_tb_line_checker.sv : demaps the OPU4 line back to client frames
// ===========================================================================

`timescale 1ns/1ps

module kgmp_tb_line_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_req,
  input  logic         line_frame_start,
  input  logic [7:0]   line_mfas,
  input  logic [127:0] line_data,
  input  logic         line_valid
);

  import kgmp_tb_pkg::*;

  // Outputs are driven from the sixth rising edge after the request
  localparam int LATENCY = 6;

  // -------------------------------------------------------------------------
  // Requests in flight
  // -------------------------------------------------------------------------

  bit       request_taken [LATENCY + 1] = '{default: 0};
  bit       request_start [LATENCY + 1] = '{default: 0};
  bit [7:0] request_mfas  [LATENCY + 1] = '{default: '0};
  bit       before_start  [LATENCY + 1] = '{default: 0};
  int       write_slot = 0;
  bit       started = 0;
  bit       armed = 0;
  int       skip = 0;

  // -------------------------------------------------------------------------
  // OPU4 position and GMP state
  // -------------------------------------------------------------------------

  bit       opu_started = 0;
  int       row = 0;
  int       word = 0;
  int       omfi = 0;
  int       frame_mfas = 0;
  int       boundaries = 0;
  int       frames_run_on = 0;
  int       jc_client = 0;
  bit [7:0] jc_bytes [3] = '{default: '0};
  bit       owns_slot [CLIENTS] = '{default: 0};

  int       cm_effect      [CLIENTS] = '{default: 0};
  int       cm_announced   [CLIENTS] = '{default: 0};
  bit       announced      [CLIENTS] = '{default: 0};
  int       cm_last        [CLIENTS] = '{default: 0};
  int       fraction       [CLIENTS] = '{default: 0};

  // -------------------------------------------------------------------------
  // ODU2 and GFP state per client
  // -------------------------------------------------------------------------

  bit          dead         [CLIENTS] = '{default: 0};
  int          position     [CLIENTS] = '{default: 0};
  int          odu_frame    [CLIENTS] = '{default: 0};
  bit [7:0]    bip_sum      [CLIENTS] = '{default: '0};
  bit [7:0]    bip_previous [CLIENTS] = '{default: '0};
  bit [7:0]    bip_earlier  [CLIENTS] = '{default: '0};
  bit          in_payload   [CLIENTS] = '{default: 0};
  int          header_count [CLIENTS] = '{default: 0};
  bit [31:0]   header       [CLIENTS] = '{default: '0};
  int          payload_length [CLIENTS] = '{default: 0};
  int          payload_index  [CLIENTS] = '{default: 0};
  bit [31:0]   tag          [CLIENTS] = '{default: '0};
  int          frame_number [CLIENTS] = '{default: 0};
  bit          frame_good   [CLIENTS] = '{default: 0};
  bit [42:0]   scrambler    [CLIENTS] = '{default: '0};
  int          next_number  [CLIENTS] = '{default: 0};

  // -------------------------------------------------------------------------
  // Client restart and reset
  // -------------------------------------------------------------------------

  function automatic void client_start(int k);
    dead[k]         = 1'b0;
    position[k]     = 0;
    odu_frame[k]    = 0;
    bip_sum[k]      = '0;
    bip_previous[k] = '0;
    bip_earlier[k]  = '0;
    in_payload[k]   = 1'b0;
    header_count[k] = 0;
    scrambler[k]    = '0;
    frame_number[k] = -1;
    if (capture_client == k) begin
      capture.delete();
    end
  endfunction

  function automatic void line_reset();
    opu_started = 1'b0;
    boundaries = 0;
    for (int k = 0; k < CLIENTS; k++) begin
      cm_effect[k] = 0;
      cm_in_effect[k] = 0;
      cm_announced[k] = 0;
      announced[k] = 1'b0;
      cm_last[k] = 0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // GFP-F
  // -------------------------------------------------------------------------

  function automatic logic [7:0] descramble(int k, logic [7:0] value);
    logic [7:0] result;
    for (int i = 7; i >= 0; i--) begin
      result[i] = value[i] ^ scrambler[k][42];
      scrambler[k] = {scrambler[k][41:0], value[i]};
    end
    return result;
  endfunction

  function automatic void core_header(int k);
    logic [31:0] plain;
    logic [15:0] pli;
    plain = header[k] ^ CORE_HEADER_XOR;
    pli = plain[31:16];
    if (crc16_pair(pli[15:8], pli[7:0]) != plain[15:0]) begin
      fail($sformatf("client %0d: GFP core header %08h fails its cHEC (ODU2 frame %0d byte %0d)",
                     k, header[k], odu_frame[k], position[k]));
      dead[k] = 1'b1;
      return;
    end
    if (pli == 0) begin
      idles_received[k]++;
      return;
    end
    if (pli < 4) begin
      fail($sformatf("client %0d: GFP control frame with PLI %0d", k, pli));
      dead[k] = 1'b1;
      return;
    end
    if (pli - 4 < MIN_FRAME || pli - 4 > MAX_FRAME) begin
      fail($sformatf("client %0d: GFP frame carries %0d bytes", k, pli - 4));
    end
    in_payload[k] = 1'b1;
    payload_length[k] = pli;
    payload_index[k] = 0;
    frame_number[k] = -1;
    frame_good[k] = 1'b1;
  endfunction

  function automatic void identify_frame(int k);
    int number;
    int length;
    length = payload_length[k] - 4;
    number = int'(tag[k][27:0]);
    if (tag[k][31:28] != k[3:0] || number >= sent_count[k]) begin
      fail($sformatf("client %0d: frame with unknown tag %08h", k, tag[k]));
      frame_good[k] = 1'b0;
      return;
    end
    if (number < next_number[k]) begin
      fail($sformatf("client %0d: frame %0d arrives again or out of order (next %0d)",
                     k, number, next_number[k]));
    end else begin
      for (int s = next_number[k]; s < number; s++) begin
        if (sent[k][s].status == MUST) begin
          fail($sformatf("client %0d: frame %0d (%0d bytes) lost", k, s, sent[k][s].length));
        end
      end
      next_number[k] = number + 1;
    end
    if (sent[k][number].status == BAD) begin
      fail($sformatf("client %0d: frame %0d, which must be discarded, arrives", k, number));
      frame_good[k] = 1'b0;
    end
    if (sent[k][number].length != length) begin
      fail($sformatf("client %0d: frame %0d arrives with %0d bytes, sent with %0d",
                     k, number, length, sent[k][number].length));
      frame_good[k] = 1'b0;
    end
    frame_number[k] = number;
  endfunction

  function automatic void payload_byte(int k, logic [7:0] value);
    logic [7:0] plain;
    int index;
    logic [7:0] expected;
    plain = descramble(k, value);
    index = payload_index[k];
    if (index < 4) begin
      case (index)
        0:       expected = 8'h00;
        1:       expected = 8'h01;
        2:       expected = 8'h10;
        default: expected = 8'h21;
      endcase
      if (plain != expected) begin
        fail($sformatf("client %0d: GFP payload header byte %0d is %02h, expected %02h",
                       k, index, plain, expected));
        frame_good[k] = 1'b0;
      end
    end else if (index < 8) begin
      tag[k] = {tag[k][23:0], plain};
      if (index == 7) begin
        identify_frame(k);
      end
    end else if (frame_number[k] >= 0) begin
      expected = frame_byte(k, frame_number[k], index - 4);
      if (plain != expected && frame_good[k]) begin
        fail($sformatf("client %0d: frame %0d byte %0d is %02h, expected %02h",
                       k, frame_number[k], index - 4, plain, expected));
        frame_good[k] = 1'b0;
      end
    end
    payload_index[k]++;
    if (payload_index[k] == payload_length[k]) begin
      in_payload[k] = 1'b0;
      if (frame_number[k] >= 0 && frame_good[k]) begin
        set_received(k, frame_number[k]);
        frames_received[k]++;
        frame_bytes_received[k] += payload_length[k] - 4;
      end
    end
  endfunction

  function automatic void gfp_byte(int k, logic [7:0] value);
    if (capture_client == k && capture.size() < 4096) begin
      capture.push_back(value);
    end
    if (dead[k]) begin
      return;
    end
    if (in_payload[k]) begin
      payload_byte(k, value);
    end else begin
      header[k] = {header[k][23:0], value};
      header_count[k]++;
      if (header_count[k] == 4) begin
        header_count[k] = 0;
        core_header(k);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // ODU2
  // -------------------------------------------------------------------------

  function automatic void odu_byte(int k, logic [7:0] value);
    int odu_row;
    int column;
    logic [7:0] expected;
    odu_row = position[k] / ODU2_COLUMNS;
    column = position[k] % ODU2_COLUMNS;

    // Overhead, zero where not listed
    if (column < 16) begin
      expected = 8'h00;
      if (odu_row == 0 && column < 3) begin
        expected = 8'hF6;
      end else if (odu_row == 0 && column < 6) begin
        expected = 8'h28;
      end else if (odu_row == 0 && column == 6) begin
        expected = 8'(odu_frame[k]);
      end else if (odu_row == 2 && column == 9 && odu_frame[k] % 64 < 4 * TRAIL_WORDS) begin
        expected = trail_trace[k][odu_frame[k] % 64];
      end else if (odu_row == 2 && column == 9) begin
        expected = value;
      end else if (odu_row == 2 && column == 10) begin
        expected = (odu_frame[k] >= 2) ? bip_earlier[k] : 8'h00;
        if (odu_frame[k] >= 2) begin
          bip_checked[k]++;
        end
      end else if (odu_row == 2 && column == 11) begin
        expected = 8'h01;
      end else if (odu_row == 3 && column == 14) begin
        expected = (odu_frame[k] % 256 == 0) ? 8'h05 : 8'h00;
      end
      if (value != expected) begin
        fail($sformatf("client %0d: ODU2 frame %0d row %0d column %0d is %02h, expected %02h",
                       k, odu_frame[k], odu_row + 1, column + 1, value, expected));
      end
    end

    if (column >= 14) begin
      bip_sum[k] ^= value;
    end
    if (column >= 16) begin
      gfp_byte(k, value);
    end

    position[k]++;
    if (position[k] == ODU2_BYTES) begin
      position[k] = 0;
      bip_earlier[k] = bip_previous[k];
      bip_previous[k] = bip_sum[k];
      bip_sum[k] = '0;
      odu_frame[k]++;
      odu2_frames[k]++;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Cm announcements
  // -------------------------------------------------------------------------

  function automatic void announce(int k, int cm);
    int expectation;
    int expected;
    announcements[k]++;
    expectation = service_expectation(k, multiframe_start);
    if (expectation == 0 && cm != 0) begin
      fail($sformatf("client %0d announces Cm %0d out of service", k, cm));
    end
    if (expectation == 1 && cm == 0) begin
      fail($sformatf("client %0d announces Cm 0 in service", k));
    end
    if (cm != 0) begin
      if (cm_last[k] == 0) begin
        fraction[k] = 0;
      end
      fraction[k] += 142;
      if (fraction[k] >= 237) begin
        fraction[k] -= 237;
        expected = 14651;
      end else begin
        expected = 14650;
      end
      if (cm != expected) begin
        fail($sformatf("client %0d announces Cm %0d, expected %0d", k, cm, expected));
      end
    end
    cm_last[k] = cm;
    cm_announced[k] = cm;
    announced[k] = 1'b1;
  endfunction

  function automatic void multiframe_boundary();
    int previous;
    if (boundaries > 0) begin
      multiframes_seen++;
    end
    for (int k = 0; k < CLIENTS; k++) begin
      if (boundaries > 0 && owns_slot[k] && !announced[k]) begin
        fail($sformatf("client %0d made no Cm announcement in a multiframe", k));
      end
      previous = cm_effect[k];
      cm_effect[k] = announced[k] ? cm_announced[k] : 0;
      cm_in_effect[k] = cm_effect[k];
      announced[k] = 1'b0;
      if (previous == 0 && cm_effect[k] != 0) begin
        client_start(k);
      end
    end
    boundaries++;
    multiframe_start = $realtime;
  endfunction

  function automatic void frame_start(int mfas);
    int owner;
    bit higher;
    row = 0;
    word = 0;
    frame_mfas = mfas;
    if (!opu_started) begin
      opu_started = 1'b1;
      omfi = 0;
    end else begin
      omfi = (omfi + 1) % MULTIFRAME;
    end
    for (int k = 0; k < CLIENTS; k++) begin
      owns_slot[k] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_owner[s] != NO_OWNER) begin
        owns_slot[slot_owner[s]] = 1'b1;
      end
    end
    jc_client = -1;
    owner = slot_owner[omfi];
    if (owner != NO_OWNER) begin
      higher = 1'b0;
      for (int s = omfi + 1; s < SLOTS; s++) begin
        if (slot_owner[s] == owner) begin
          higher = 1'b1;
        end
      end
      if (!higher) begin
        jc_client = owner;
      end
    end
    if (omfi == 0) begin
      multiframe_boundary();
    end
  endfunction

  // -------------------------------------------------------------------------
  // OPU4 words
  // -------------------------------------------------------------------------

  function automatic logic [7:0] psi_byte(int index);
    if (index == 0) return 8'h21;
    if (index >= 2 && index < 2 + SLOTS && slot_owner[index - 2] != NO_OWNER) begin
      return 8'h80 | 8'(slot_owner[index - 2]);
    end
    return 8'h00;
  endfunction

  function automatic void overhead_word(logic [127:0] data);
    logic [7:0] psi;
    logic [7:0] jc;
    logic [7:0] expected;
    int cm;
    if (data[127:16] != '0) begin
      fail($sformatf("OPU4 row %0d columns 1 to 14 not zero: %028h", row + 1, data[127:16]));
    end
    psi = data[15:8];
    jc = data[7:0];
    if (row == 3) begin
      if (frame_mfas >= 0 && psi != psi_byte(frame_mfas)) begin
        fail($sformatf("PSI[%0d] is %02h, expected %02h", frame_mfas, psi, psi_byte(frame_mfas)));
      end
      if (jc != 8'(omfi)) begin
        fail($sformatf("OMFI is %0d, expected %0d", jc, omfi));
      end
      return;
    end
    if (psi != 8'h00) begin
      fail($sformatf("JC%0d at OMFI %0d is %02h, expected 0", row + 4, omfi, psi));
    end
    if (jc_client < 0) begin
      if (jc != 8'h00) begin
        fail($sformatf("JC%0d at OMFI %0d of a slot without a client is %02h", row + 1, omfi, jc));
      end
      return;
    end
    jc_bytes[row] = jc;
    if (row == 2) begin
      expected = crc8_pair(jc_bytes[0], jc_bytes[1]);
      if (jc_bytes[2] != expected) begin
        fail($sformatf("client %0d JC bytes %02h %02h %02h fail their CRC-8 (expected %02h)",
                       jc_client, jc_bytes[0], jc_bytes[1], jc_bytes[2], expected));
      end
      if (jc_bytes[1][1:0] != 2'b00) begin
        fail($sformatf("client %0d JC2 %02h sets II or DI", jc_client, jc_bytes[1]));
      end
      cm = int'({jc_bytes[0], jc_bytes[1][7:2]});
      announce(jc_client, cm);
    end
  endfunction

  function automatic void payload_word(logic [127:0] data);
    logic [7:0] value;
    int index;
    int owner;
    int entity;
    int cm;
    for (int lane = 0; lane < 16; lane++) begin
      value = data[127 - 8 * lane -: 8];
      if (word == ROW_WORDS - 1 && lane >= 8) begin
        if (value != 8'h00) begin
          fail($sformatf("fixed stuff column %0d is %02h", 3816 + lane - 7, value));
        end
        continue;
      end
      index = row * ROW_PAYLOAD + 16 * (word - 1) + lane;
      owner = slot_owner[index % SLOTS];
      if (owner == NO_OWNER) begin
        if (value != 8'h00) begin
          fail($sformatf("slot %0d has no owner but carries %02h", index % SLOTS + 1, value));
        end
        continue;
      end
      cm = cm_effect[owner];
      entity = omfi * ENTITIES_FRAME + index / SLOTS + 1;
      if (cm != 0 && (longint'(entity) * cm) % PSERVER < cm) begin
        if (window_open) begin
          window_data_bytes++;
        end
        odu_byte(owner, value);
      end else if (value != 8'h00) begin
        fail($sformatf("client %0d stuff byte is %02h (OMFI %0d row %0d word %0d lane %0d)",
                       owner, value, omfi, row + 1, word, lane));
      end
    end
  endfunction

  // Without a frame start the position runs on into the next frame, whose
  // MFAS is not given, so its PSI byte is not checked.
  function automatic void advance(bit frame_begin, int mfas);
    if (frame_begin) begin
      frame_start(mfas);
    end else begin
      word++;
      if (word == ROW_WORDS) begin
        word = 0;
        row++;
        if (row == 4) begin
          frames_run_on++;
          frame_start(-1);
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Sampling
  // -------------------------------------------------------------------------

  // Inputs are sampled at the rising edge, as the mapper samples them, and
  // the outputs of edge t are read at the falling edge that follows it.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed = 1'b1;
      started = 1'b0;
      skip = 2;
      for (int i = 0; i <= LATENCY; i++) begin
        request_taken[i] = 1'b0;
        before_start[i] = 1'b1;
      end
      line_reset();
    end else if (line_req && line_frame_start) begin
      started = 1'b1;
    end
    request_taken[write_slot] = rst_n && line_req && started;
    request_start[write_slot] = line_frame_start;
    request_mfas[write_slot] = line_mfas;
    before_start[write_slot] = !started;
    write_slot = (write_slot + 1) % (LATENCY + 1);
  end

  always @(negedge clk) begin
    int slot;
    slot = write_slot;
    if (!armed) begin
      // nothing before the first reset
    end else if (skip > 0) begin
      skip--;
    end else if (before_start[slot]) begin
      if (line_valid !== 1'b0) begin
        fail("line_valid not 0 before the first frame start after reset");
      end
      if (line_data !== '0) begin
        fail("line_data not zero before the first frame start after reset");
      end
    end else if (!request_taken[slot]) begin
      if (line_valid !== 1'b0) begin
        fail("line_valid without a request 7 cycles before");
      end
    end else begin
      if (window_open) begin
        window_cycles++;
      end
      advance(request_start[slot], request_mfas[slot]);
      if (line_valid !== 1'b1) begin
        fail("no line_valid 7 cycles after a request");
      end else if ($isunknown(line_data)) begin
        fail("line_data has unknown bits");
      end else begin
        if (window_open) begin
          window_valid_words++;
        end
        if (word == 0) begin
          overhead_word(line_data);
        end else begin
          payload_word(line_data);
        end
      end
    end
  end

endmodule
