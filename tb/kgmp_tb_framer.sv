// ===========================================================================
// kgmp_tb_framer.sv : line framer that requests OPU4 words
// ===========================================================================

`timescale 1ns/1ps

module kgmp_tb_framer (
  input  logic       clk,
  output logic       line_req,
  output logic       line_frame_start,
  output logic [7:0] line_mfas
);

  import kgmp_tb_pkg::*;

  int mfas = 0;
  int frames = 0;
  bit started = 0;

  initial begin
    line_req = 1'b0;
    line_frame_start = 1'b0;
    line_mfas = '0;
  end

  // One request per cycle once running, row 1 word 0 opening each frame
  // except the frame numbered framer_skip_frame, whose start is withheld
  always @(negedge clk) begin
    if (framer_run) begin
      if (!started) begin
        mfas = framer_mfas_start;
        started = 1'b1;
      end
      line_req = 1'b1;
      line_frame_start = (framer_position == 0) && (frames != framer_skip_frame);
      line_mfas = mfas[7:0];
      framer_position++;
      if (framer_position == FRAME_WORDS) begin
        framer_position = 0;
        frames++;
        mfas = (mfas + 1) % 256;
      end
    end else begin
      line_req = 1'b0;
      line_frame_start = 1'b0;
      line_mfas = '0;
    end
  end

endmodule
