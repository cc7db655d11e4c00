// Probe of the layout tool's timing-model writer: a few registers on two clock leaves of known
// latency, and adders whose worst path runs from one output of the cell to the other (CON to SN).
module writer_probe (clk, in_early, in_late, in_both, in_fa, in_ha, in_b, in_c, in_joint, out_q);
  input clk, in_early, in_late, in_both, in_fa, in_ha, in_b, in_c, in_joint;
  output out_q;
  wire ck_a, ck_b, n1, n2, n3, n4;
  wire q_early, q_late, q_both_a, q_both_b, d_both_a, d_both_b, q_b, q_c;
  wire fa_con, fa_sn, ha_con, ha_sn, q_fa, q_ha;

  // Leaf A: one buffer. Leaf B: five.
  BUFx2_ASAP7_75t_R leaf_a (.A(clk), .Y(ck_a));
  BUFx2_ASAP7_75t_R trunk_1 (.A(clk), .Y(n1));
  BUFx2_ASAP7_75t_R trunk_2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R trunk_3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R trunk_4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R leaf_b (.A(n4), .Y(ck_b));

  // One input a leaf, and one input to both leaves through a gate
  DFFHQNx1_ASAP7_75t_R r_early (.CLK(ck_a), .D(in_early), .QN(q_early));
  DFFHQNx1_ASAP7_75t_R r_late (.CLK(ck_b), .D(in_late), .QN(q_late));
  AND2x2_ASAP7_75t_R g_both_a (.A(in_both), .B(q_early), .Y(d_both_a));
  AND2x2_ASAP7_75t_R g_both_b (.A(in_both), .B(q_late), .Y(d_both_b));
  DFFHQNx1_ASAP7_75t_R r_both_a (.CLK(ck_a), .D(d_both_a), .QN(q_both_a));
  DFFHQNx1_ASAP7_75t_R r_both_b (.CLK(ck_b), .D(d_both_b), .QN(q_both_b));

  // Adders: CON carries eight loads, so the path A to CON to SN is longer than A to SN
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(ck_a), .D(in_b), .QN(q_b));
  DFFHQNx1_ASAP7_75t_R r_c (.CLK(ck_a), .D(in_c), .QN(q_c));
  FAx1_ASAP7_75t_R fa (.A(in_fa), .B(q_b), .CI(q_c), .CON(fa_con), .SN(fa_sn));
  HAxp5_ASAP7_75t_R ha (.A(in_ha), .B(q_b), .CON(ha_con), .SN(ha_sn));
  INVx1_ASAP7_75t_R fa_load_1 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_2 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_3 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_4 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_5 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_6 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_7 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R fa_load_8 (.A(fa_con), .Y());
  INVx1_ASAP7_75t_R ha_load_1 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_2 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_3 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_4 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_5 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_6 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_7 (.A(ha_con), .Y());
  INVx1_ASAP7_75t_R ha_load_8 (.A(ha_con), .Y());
  DFFHQNx1_ASAP7_75t_R r_fa (.CLK(ck_a), .D(fa_sn), .QN(q_fa));
  DFFHQNx1_ASAP7_75t_R r_ha (.CLK(ck_a), .D(ha_sn), .QN(q_ha));
  // One signal on three inputs of one gate, which switch together
  wire joint_buf, d_joint, q_joint;
  BUFx2_ASAP7_75t_R joint_driver (.A(in_joint), .Y(joint_buf));
  AO332x1_ASAP7_75t_R g_joint (.A1(q_b), .A2(q_c), .A3(q_b), .B1(joint_buf), .B2(joint_buf), .B3(joint_buf),
    .C1(q_c), .C2(q_b), .Y(d_joint));
  DFFHQNx1_ASAP7_75t_R r_joint (.CLK(ck_a), .D(d_joint), .QN(q_joint));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(ck_b), .D(q_fa), .QN(out_q));
endmodule
