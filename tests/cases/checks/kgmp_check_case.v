// ===========================================================================
// kgmp_check_case.v : small netlist for the failing cases of own checks
// ===========================================================================

module kelowna_gmp (clk_core, enable, d, q);
  input  clk_core;
  input  enable;
  input  d;
  output q;

  wire tie_low;
  wire gated_clock;
  wire leaf_clock;
  wire count_qn;
  wire state_qn;
  wire count_next;
  wire state_next;
  wire state_out;
  wire delayed;

  TIELOx1_ASAP7_75t_R tie_cell (.L(tie_low));
  ICGx1_ASAP7_75t_L gate_cell (.CLK(clk_core), .ENA(enable), .SE(tie_low), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_SL clock_buffer (.A(gated_clock), .Y(leaf_clock));
  DFFHQNx1_ASAP7_75t_L \u_unit.count[0]$_DFF_P_ (.CLK(leaf_clock), .D(count_next), .QN(count_qn));
  DFFHQNx1_ASAP7_75t_L \u_unit.state$_DFF_P_ (.CLK(clk_core), .D(state_next), .QN(state_qn));
  INVx1_ASAP7_75t_SL count_inverter (.A(count_qn), .Y(count_next));
  NAND2xp5_ASAP7_75t_R state_gate (.A(d), .B(count_qn), .Y(state_next));
  INVx1_ASAP7_75t_SL state_inverter (.A(state_qn), .Y(state_out));
  HB1xp67_ASAP7_75t_R hold1 (.A(state_out), .Y(delayed));
  HB4xp67_ASAP7_75t_R hold2 (.A(delayed), .Y(q));
  fakeram7_64x28 u_ram ();
endmodule
