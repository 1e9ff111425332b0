// ----------------------------------------------------------------------------
// synth.v   Synthesis netlist of the small scan case
// ----------------------------------------------------------------------------

module scan_small(clk, ring_clk, rst_n, scan_en, scan_in, scan_out);
  DFFHQNx1_ASAP7_75t_L \ring.q[0]$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \ring.q[1]$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \core.a$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \core.b$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \core.c$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \core.d$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \core.e$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_L \core.f$_DFF_P_  ();
  \sync_cell$scan_small.u_sync  u_sync (
  );
endmodule

module \sync_cell$scan_small.u_sync (clk, reset, data_in, data_out);
  DFFHQNx1_ASAP7_75t_L first_stage ();
  DFFHQNx1_ASAP7_75t_L data_out ();
endmodule
