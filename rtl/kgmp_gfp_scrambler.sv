// ===========================================================================
// kgmp_gfp_scrambler.sv : 128-bit parallel x^43+1 payload scrambler
// ===========================================================================

module kgmp_gfp_scrambler (
  input  logic [0:127] data_in,
  input  logic [0:42]  state_in,
  input  logic [4:0]   byte_count,
  output logic [0:127] data_out,
  output logic [0:42]  state_out
);

  // ---------------------------------------------------------------------------
  // Scramble, bit 0 first
  // ---------------------------------------------------------------------------

  // state_in holds the last 43 scrambled bits, oldest first. Bits beyond
  // byte_count are scrambled too, but only feed later bits and are dropped.
  logic [0:170] history;

  assign history[0:42] = state_in;

  for (genvar n = 0; n < 128; n++) begin : g_bit
    assign history[43 + n] = data_in[n] ^ history[n];
  end

  assign data_out = history[43:170];

  // ---------------------------------------------------------------------------
  // Next state, the last 43 bits after byte_count bytes
  // ---------------------------------------------------------------------------

  // One candidate for each byte count, each with constant bounds. A
  // variable part-select of the ascending history is read differently by
  // the synthesis front end, so it is not used here.
  logic [16:0][42:0] candidate;

  for (genvar b = 0; b <= 16; b++) begin : g_candidate
    assign candidate[b] = history[8*b : 8*b+42];
  end

  always_comb begin
    state_out = candidate[0];
    for (int b = 1; b <= 16; b++) begin
      if (byte_count == 5'(b)) begin
        state_out = candidate[b];
      end
    end
  end

endmodule
