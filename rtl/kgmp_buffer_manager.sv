// ===========================================================================
// kgmp_buffer_manager.sv : writes crossing entries into the packet buffers
// ===========================================================================

module kgmp_buffer_manager #(
  parameter int NUM_CLIENTS = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cli_rst_n,

  input  logic                         fifo_rd_ready,
  output logic                         fifo_rd_en,
  input  logic                         fifo_rd_valid,
  input  logic [255:0]                 fifo_rd_data,
  input  logic [11:0]                  fifo_rd_side,

  output logic                         pb_wr_valid,
  output logic [3:0]                   pb_wr_client,
  output logic [7:0]                   pb_wr_addr,
  output logic [127:0]                 pb_wr_data,
  input  logic                         pb_wr_ready,
  input  logic                         pb_rd_valid,
  input  logic [3:0]                   pb_rd_client,

  output logic                         desc_wr_valid,
  output logic [3:0]                   desc_wr_client,
  output logic [18:0]                  desc_wr_data,
  input  logic                         desc_wr_ready,
  input  logic [NUM_CLIENTS-1:0][2:0]  desc_count,

  input  logic [NUM_CLIENTS-1:0]       accept_enable,
  input  logic [NUM_CLIENTS-1:0]       client_clear,
  output logic [NUM_CLIENTS-1:0]       space_ok,
  output logic [NUM_CLIENTS-1:0][15:0] frames_count,
  output logic [NUM_CLIENTS-1:0][15:0] discard_count
);

  localparam int N            = NUM_CLIENTS;
  localparam int WORDS_LIMIT  = 244;
  localparam int DESC_LIMIT   = 3;
  localparam int MIN_LENGTH   = 64;
  localparam int MAX_LENGTH   = 2000;

  // Per-client ring state
  logic [N-1:0][8:0]  wr_ptr;
  logic [N-1:0][8:0]  start_ptr;
  logic [N-1:0][8:0]  read_ptr;
  logic [N-1:0]       frame_open;

  // =========================================================================
  // FIFO pop
  // =========================================================================

  // An entry popped from the FIFO stays at its output until it is captured,
  // and the next pop waits for the capture. This keeps pops at least two
  // cycles apart.
  logic entry_ready;
  logic entry_waiting;
  logic capture;

  logic [3:0] side_chan;
  logic       side_sop;
  logic       side_eop;
  logic [4:0] side_mty;
  logic       side_err;

  assign {side_chan, side_sop, side_eop, side_mty, side_err} = fifo_rd_side;

  assign entry_ready = fifo_rd_valid || entry_waiting;
  assign fifo_rd_en  = fifo_rd_ready && !entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !cli_rst_n) begin
      entry_waiting <= 1'b0;
    end else begin
      entry_waiting <= entry_ready && !capture;
    end
  end

  // =========================================================================
  // Capture stage
  // =========================================================================

  // Client state lookup
  logic [8:0] look_wr_ptr;
  logic [8:0] look_start;
  logic       look_open;
  logic       look_accept;
  logic       look_clear;

  always_comb begin
    look_wr_ptr = '0;
    look_start  = '0;
    look_open   = 1'b0;
    look_accept = 1'b0;
    look_clear  = 1'b0;
    for (int k = 0; k < N; k++) begin
      if (side_chan == 4'(k)) begin
        look_wr_ptr = wr_ptr[k];
        look_start  = start_ptr[k];
        look_open   = frame_open[k];
        look_accept = accept_enable[k];
        look_clear  = client_clear[k];
      end
    end
  end

  // Entry registers
  logic         entry_valid;
  logic         entry_kill;
  logic [255:0] entry_data;
  logic [3:0]   entry_chan;
  logic         entry_sop;
  logic         entry_eop;
  logic [4:0]   entry_mty;
  logic         entry_err;
  logic [8:0]   entry_wr_ptr;
  logic [8:0]   entry_start;
  logic [6:0]   entry_words;
  logic         entry_open;
  logic         entry_accept;

  logic         second_pending;
  logic         second_load;
  logic         decide;

  assign capture = entry_ready && !entry_valid && (!second_pending || second_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (capture) begin
      entry_valid <= 1'b1;
    end else if (decide) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      entry_data   <= fifo_rd_data;
      entry_chan   <= side_chan;
      entry_sop    <= side_sop;
      entry_eop    <= side_eop;
      entry_mty    <= side_mty;
      entry_err    <= side_err;
      entry_wr_ptr <= look_wr_ptr;
      entry_start  <= look_start;
      entry_words  <= 7'(look_wr_ptr - look_start);
      entry_open   <= look_open;
      entry_accept <= look_accept;
      entry_kill   <= look_clear || !cli_rst_n;
    end
  end

  // =========================================================================
  // Decision stage
  // =========================================================================

  logic        decide_active;
  logic        decide_clear;
  logic        decide_store;
  logic        decide_two;
  logic        decide_good;
  logic        decide_final;
  logic [8:0]  decide_base;
  logic [8:0]  next_wr_ptr;
  logic [8:0]  next_start;
  logic        next_open;
  logic        frame_done;
  logic [1:0]  frame_dropped;
  logic [13:0] frame_length;
  logic        desc_room;

  logic        out_valid;
  logic [3:0]  out_client;
  logic [7:0]  out_addr;
  logic        out_last;
  logic        out_free;
  logic [18:0] frame_desc;

  always_comb begin
    decide_clear = 1'b0;
    for (int k = 0; k < N; k++) begin
      if (entry_chan == 4'(k)) begin
        decide_clear = client_clear[k];
      end
    end
  end

  // Frame rules
  assign frame_length  = {3'b0, entry_words, 4'b0} + 14'd32 - 14'(entry_mty);
  assign decide_active = entry_valid && !entry_kill && !decide_clear && cli_rst_n;
  assign decide_two    = !(entry_eop && entry_mty[4]);

  // Every start of frame that reaches the core ends as one stored frame or
  // one discard, including a frame refused while accept_enable is 0 and a
  // frame cut short by the next start of frame.
  always_comb begin
    decide_store  = 1'b0;
    decide_good   = 1'b0;
    decide_base   = entry_wr_ptr;
    next_wr_ptr   = entry_wr_ptr;
    next_start    = entry_start;
    next_open     = entry_open;
    frame_done    = 1'b0;
    frame_dropped = 2'd0;
    if (!entry_accept) begin
      next_open = 1'b0;
      if (entry_open) begin
        next_wr_ptr = entry_start;
      end
      frame_dropped = 2'(entry_open) + 2'(entry_sop);
    end else if (entry_sop) begin
      if (entry_open) begin
        decide_base = entry_start;
      end
      next_start = decide_base;
      if (entry_eop) begin
        next_wr_ptr   = decide_base;
        next_open     = 1'b0;
        frame_dropped = 2'(entry_open) + 2'd1;
      end else begin
        decide_store  = 1'b1;
        next_wr_ptr   = decide_base + 9'd2;
        next_open     = 1'b1;
        frame_dropped = 2'(entry_open);
      end
    end else if (entry_open) begin
      if (!entry_eop) begin
        decide_store = 1'b1;
        next_wr_ptr  = entry_wr_ptr + 9'd2;
      end else if (!entry_err && frame_length >= 14'(MIN_LENGTH) && frame_length <= 14'(MAX_LENGTH)) begin
        decide_store = 1'b1;
        decide_good  = 1'b1;
        next_wr_ptr  = entry_wr_ptr + (decide_two ? 9'd2 : 9'd1);
        next_open    = 1'b0;
        frame_done   = 1'b1;
      end else begin
        next_wr_ptr   = entry_start;
        next_open     = 1'b0;
        frame_dropped = 2'd1;
      end
    end
  end

  // Decide when the write register can take the first word
  assign decide_final = decide_good && !decide_two;
  assign decide       = entry_valid && (!(decide_active && decide_store) ||
                                        (out_free && !second_pending && (!decide_final || desc_room)));

  // =========================================================================
  // Client state
  // =========================================================================

  logic decide_update;

  assign decide_update = decide && decide_active;

  // A client's pointers and counters load only on a cycle that changes
  // them, so that their clock gates stay shut while the client is idle.
  logic [N-1:0] client_update;

  for (genvar k = 0; k < N; k++) begin : g_client
    assign client_update[k] = !rst_n || client_clear[k]
                            || (pb_rd_valid && pb_rd_client == 4'(k))
                            || (!cli_rst_n && frame_open[k])
                            || (decide_update && entry_chan == 4'(k));

    always_ff @(posedge clk) begin
      if (client_update[k]) begin
        if (!rst_n || client_clear[k]) begin
          wr_ptr[k]        <= '0;
          start_ptr[k]     <= '0;
          frame_open[k]    <= 1'b0;
          read_ptr[k]      <= '0;
          frames_count[k]  <= '0;
          discard_count[k] <= '0;
        end else begin
          if (pb_rd_valid && pb_rd_client == 4'(k)) begin
            read_ptr[k] <= read_ptr[k] + 1'b1;
          end
          if (!cli_rst_n) begin
            if (frame_open[k]) begin
              wr_ptr[k]        <= start_ptr[k];
              frame_open[k]    <= 1'b0;
              discard_count[k] <= discard_count[k] + 1'b1;
            end
          end else if (decide_update && entry_chan == 4'(k)) begin
            wr_ptr[k]        <= next_wr_ptr;
            start_ptr[k]     <= next_start;
            frame_open[k]    <= next_open;
            frames_count[k]  <= frames_count[k] + 16'(frame_done);
            discard_count[k] <= discard_count[k] + 16'(frame_dropped);
          end
        end
      end
    end
  end

  // =========================================================================
  // Packet-buffer write
  // =========================================================================

  logic       second_last;
  logic       out_clear;
  logic [1:0] pending_valid;

  assign out_free = !out_valid || pb_wr_ready;

  always_comb begin
    out_clear = 1'b0;
    for (int k = 0; k < N; k++) begin
      if (out_client == 4'(k)) begin
        out_clear = client_clear[k];
      end
    end
  end

  // At most two descriptors wait between the write register and the queue
  assign desc_room   = !pending_valid[1] && !(pending_valid[0] && out_valid && out_last);
  assign second_load = second_pending && out_free && (!second_last || !pending_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_last       <= 1'b0;
      second_pending <= 1'b0;
      second_last    <= 1'b0;
    end else if (second_load) begin
      out_valid      <= 1'b1;
      out_last       <= second_last && !out_clear;
      second_pending <= 1'b0;
    end else if (decide_update && decide_store) begin
      out_valid      <= 1'b1;
      out_last       <= decide_final;
      second_pending <= decide_two;
      second_last    <= decide_good && decide_two;
    end else begin
      if (pb_wr_ready) begin
        out_valid <= 1'b0;
      end
      if (out_clear) begin
        out_last    <= 1'b0;
        second_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      out_addr   <= out_addr + 1'b1;
      pb_wr_data <= entry_data[127:0];
    end else if (decide_update && decide_store) begin
      out_client <= entry_chan;
      out_addr   <= decide_base[7:0];
      pb_wr_data <= entry_data[255:128];
      frame_desc <= {entry_start[7:0], frame_length[10:0]};
    end
  end

  assign pb_wr_valid  = out_valid;
  assign pb_wr_client = out_client;
  assign pb_wr_addr   = out_addr;

  // =========================================================================
  // Descriptor write
  // =========================================================================

  logic [1:0]       pending_live;
  logic [1:0][3:0]  pending_client;
  logic [1:0][18:0] pending_data;
  logic             pending_push;
  logic             pending_pop;
  logic [1:0]       pending_clear;

  assign pending_push = out_valid && out_last && pb_wr_ready && !out_clear;
  assign pending_pop  = pending_valid[0] && (desc_wr_ready || !pending_live[0]);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pending_clear[i] = 1'b0;
      for (int k = 0; k < N; k++) begin
        if (pending_client[i] == 4'(k)) begin
          pending_clear[i] = client_clear[k];
        end
      end
    end
  end

  // A descriptor of a client that is being cleared is dropped in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_live  <= '0;
    end else begin
      if (pending_pop) begin
        pending_valid[0]  <= pending_valid[1];
        pending_live[0]   <= pending_live[1] && !pending_clear[1];
        pending_client[0] <= pending_client[1];
        pending_data[0]   <= pending_data[1];
        pending_valid[1]  <= 1'b0;
      end else begin
        pending_live <= pending_live & ~pending_clear;
      end
      if (pending_push) begin
        if (pending_pop ? pending_valid[1] : pending_valid[0]) begin
          pending_valid[1]  <= 1'b1;
          pending_live[1]   <= 1'b1;
          pending_client[1] <= out_client;
          pending_data[1]   <= frame_desc;
        end else begin
          pending_valid[0]  <= 1'b1;
          pending_live[0]   <= 1'b1;
          pending_client[0] <= out_client;
          pending_data[0]   <= frame_desc;
        end
      end
    end
  end

  assign desc_wr_valid  = pending_valid[0] && pending_live[0];
  assign desc_wr_client = pending_client[0];
  assign desc_wr_data   = pending_data[0];

  // =========================================================================
  // Space for further beats
  // =========================================================================

  // Every entry between the FIFO pop and the pointer update counts as two
  // words and one descriptor, so that the flag is never late against the
  // freed-entry report that lets the client side grant the next credit.
  logic [N-1:0][8:0] words_used;
  logic [N-1:0][3:0] descs_used;
  logic [N-1:0]      at_entry;
  logic [N-1:0]      at_fifo;
  logic [N-1:0]      at_write;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      at_entry[k]   = entry_valid && entry_chan == 4'(k);
      at_fifo[k]    = entry_ready && side_chan == 4'(k);
      at_write[k]   = out_client == 4'(k) && ((out_valid && out_last) || (second_pending && second_last));
      words_used[k] = wr_ptr[k] - read_ptr[k] + {7'd0, at_entry[k], 1'b0} + {7'd0, at_fifo[k], 1'b0};
      descs_used[k] = 4'(desc_count[k]) + 4'(at_entry[k] && entry_eop) + 4'(at_fifo[k] && side_eop) + 4'(at_write[k])
                    + 4'(pending_valid[0] && pending_client[0] == 4'(k))
                    + 4'(pending_valid[1] && pending_client[1] == 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_ok <= '0;
    end else begin
      for (int k = 0; k < N; k++) begin
        space_ok[k] <= accept_enable[k] && !client_clear[k] && words_used[k] <= 9'(WORDS_LIMIT)
                    && descs_used[k] <= 4'(DESC_LIMIT);
      end
    end
  end

endmodule
