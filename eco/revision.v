// ============================================================================
// revision.v : gate-level revision patch, synthesized
// ============================================================================
// Written by make revision-patch: kangra_revision_patch.sv and kangra_revision_kill.sv
// synthesized by tools/revision_patch.tcl, names tidied by tools/revision_patch.py.
module kangra_revision_patch(clock, scheduler_clock, output_reset_n, credit_reset_n, scheduler_reset_n, take_beat, buffer_ready_n, skid_valid_n,
    skid_tag_n_0, skid_tag_n_1, skid_tag_n_2, skid_tag_n_3, skid_tag_n_4, skid_tag_n_5, skid_tag_n_6, skid_tag_n_7,
    skid_generation_n_0, skid_generation_n_1, skid_generation_n_2, skid_generation_n_3, transit_valid_n, transit_tag_n_0, transit_tag_n_1, transit_tag_n_2,
    transit_tag_n_3, transit_tag_n_4, transit_tag_n_5, transit_tag_n_6, transit_tag_n_7, transit_generation_n_0, transit_generation_n_1, transit_generation_n_2,
    transit_generation_n_3, within_notice_n, poison_valid_n, poison_tag_n_0, poison_tag_n_1, poison_tag_n_2, poison_tag_n_3, poison_tag_n_4,
    poison_tag_n_5, poison_tag_n_6, poison_tag_n_7, poison_generation_n_0, poison_generation_n_1, poison_generation_n_2, poison_generation_n_3, poison_group_n_0,
    poison_group_n_1, poison_group_n_2, message_stage_valid_n, message_stage_poison_n, commit_stage_valid_n, read_space_n_0, read_space_n_1, read_space_n_2,
    output_data_valid_n, output_valid_d, output_desc_valid_d, output_data_valid_d, release_landed_d, ntf_credit_0, credit_return_d_0, ntf_credit_1,
    credit_return_d_1, ntf_credit_2, credit_return_d_2, ntf_credit_3, credit_return_d_3, ntf_credit_4, credit_return_d_4, ntf_credit_5,
    credit_return_d_5, ntf_credit_6, credit_return_d_6, ntf_credit_7, credit_return_d_7, poison_busy_d, poison_entry_valid_d_0, poison_entry_valid_d_1,
    poison_entry_valid_d_2, poison_entry_valid_d_3, credit_ok_d_0, credit_ok_d_1, credit_ok_d_2, credit_ok_d_3, credit_ok_d_4, credit_ok_d_5,
    credit_ok_d_6, credit_ok_d_7, output_valid_next, output_desc_valid_next, output_data_valid_next, release_landed_next, credit_return_next_0, credit_return_next_1,
    credit_return_next_2, credit_return_next_3, credit_return_next_4, credit_return_next_5, credit_return_next_6, credit_return_next_7, credit_ok_next_0, credit_ok_next_1,
    credit_ok_next_2, credit_ok_next_3, credit_ok_next_4, credit_ok_next_5, credit_ok_next_6, credit_ok_next_7);
  input clock;
  input scheduler_clock;
  input output_reset_n;
  input credit_reset_n;
  input scheduler_reset_n;
  input take_beat;
  input buffer_ready_n;
  input skid_valid_n;
  input skid_tag_n_0;
  input skid_tag_n_1;
  input skid_tag_n_2;
  input skid_tag_n_3;
  input skid_tag_n_4;
  input skid_tag_n_5;
  input skid_tag_n_6;
  input skid_tag_n_7;
  input skid_generation_n_0;
  input skid_generation_n_1;
  input skid_generation_n_2;
  input skid_generation_n_3;
  input transit_valid_n;
  input transit_tag_n_0;
  input transit_tag_n_1;
  input transit_tag_n_2;
  input transit_tag_n_3;
  input transit_tag_n_4;
  input transit_tag_n_5;
  input transit_tag_n_6;
  input transit_tag_n_7;
  input transit_generation_n_0;
  input transit_generation_n_1;
  input transit_generation_n_2;
  input transit_generation_n_3;
  input within_notice_n;
  input poison_valid_n;
  input poison_tag_n_0;
  input poison_tag_n_1;
  input poison_tag_n_2;
  input poison_tag_n_3;
  input poison_tag_n_4;
  input poison_tag_n_5;
  input poison_tag_n_6;
  input poison_tag_n_7;
  input poison_generation_n_0;
  input poison_generation_n_1;
  input poison_generation_n_2;
  input poison_generation_n_3;
  input poison_group_n_0;
  input poison_group_n_1;
  input poison_group_n_2;
  input message_stage_valid_n;
  input message_stage_poison_n;
  input commit_stage_valid_n;
  input read_space_n_0;
  input read_space_n_1;
  input read_space_n_2;
  input output_data_valid_n;
  input output_valid_d;
  input output_desc_valid_d;
  input output_data_valid_d;
  input release_landed_d;
  input ntf_credit_0;
  input credit_return_d_0;
  input ntf_credit_1;
  input credit_return_d_1;
  input ntf_credit_2;
  input credit_return_d_2;
  input ntf_credit_3;
  input credit_return_d_3;
  input ntf_credit_4;
  input credit_return_d_4;
  input ntf_credit_5;
  input credit_return_d_5;
  input ntf_credit_6;
  input credit_return_d_6;
  input ntf_credit_7;
  input credit_return_d_7;
  input poison_busy_d;
  input poison_entry_valid_d_0;
  input poison_entry_valid_d_1;
  input poison_entry_valid_d_2;
  input poison_entry_valid_d_3;
  input credit_ok_d_0;
  input credit_ok_d_1;
  input credit_ok_d_2;
  input credit_ok_d_3;
  input credit_ok_d_4;
  input credit_ok_d_5;
  input credit_ok_d_6;
  input credit_ok_d_7;
  output output_valid_next;
  output output_desc_valid_next;
  output output_data_valid_next;
  output release_landed_next;
  output credit_return_next_0;
  output credit_return_next_1;
  output credit_return_next_2;
  output credit_return_next_3;
  output credit_return_next_4;
  output credit_return_next_5;
  output credit_return_next_6;
  output credit_return_next_7;
  output credit_ok_next_0;
  output credit_ok_next_1;
  output credit_ok_next_2;
  output credit_ok_next_3;
  output credit_ok_next_4;
  output credit_ok_next_5;
  output credit_ok_next_6;
  output credit_ok_next_7;
  wire net_001;
  wire net_002;
  wire net_003;
  wire net_004;
  wire net_005;
  wire net_006;
  wire net_007;
  wire net_008;
  wire net_009;
  wire net_010;
  wire net_011;
  wire net_012;
  wire net_013;
  wire net_014;
  wire net_015;
  wire net_016;
  wire net_017;
  wire net_018;
  wire net_019;
  wire net_020;
  wire net_021;
  wire net_022;
  wire net_023;
  wire net_024;
  wire net_025;
  wire net_026;
  wire net_027;
  wire net_028;
  wire net_029;
  wire net_030;
  wire net_031;
  wire net_032;
  wire net_033;
  wire net_034;
  wire net_035;
  wire net_036;
  wire net_037;
  wire net_038;
  wire net_039;
  wire net_040;
  wire net_041;
  wire net_042;
  wire net_043;
  wire net_044;
  wire net_045;
  wire net_046;
  wire net_047;
  wire net_048;
  wire net_049;
  wire net_050;
  wire net_051;
  wire net_052;
  wire net_053;
  wire net_054;
  wire net_055;
  wire net_056;
  wire net_057;
  wire net_058;
  wire net_059;
  wire net_060;
  wire net_061;
  wire net_062;
  wire net_063;
  wire net_064;
  wire net_065;
  wire net_066;
  wire net_067;
  wire net_068;
  wire net_069;
  wire net_070;
  wire net_071;
  wire net_072;
  wire net_073;
  wire net_074;
  wire net_075;
  wire net_076;
  wire net_077;
  wire net_078;
  wire net_079;
  wire net_080;
  wire net_081;
  wire net_082;
  wire net_083;
  wire net_084;
  wire net_085;
  wire net_086;
  wire net_087;
  wire net_088;
  wire net_089;
  wire net_090;
  wire net_091;
  wire net_092;
  wire net_093;
  wire net_094;
  wire net_095;
  wire net_096;
  wire net_097;
  wire net_098;
  wire net_099;
  wire net_100;
  wire net_101;
  wire net_102;
  wire net_103;
  wire net_104;
  wire net_105;
  wire net_106;
  AND2x2_ASAP7_75t_L \u_kill.u_release  (
    .Y(net_094),
    .A(take_beat),
    .B(net_066)
  );
  AND2x2_ASAP7_75t_L \u_kill.u_counted  (
    .Y(net_098),
    .A(take_beat),
    .B(net_063)
  );
  OR3x2_ASAP7_75t_L \u_kill.u_pending_next  (
    .Y(net_104),
    .A(net_100),
    .B(net_101),
    .C(net_103)
  );
  AO222x2_ASAP7_75t_L \u_kill.u_merge_mid  (
    .Y(net_101),
    .A1(ntf_credit_3),
    .A2(net_025),
    .B1(ntf_credit_4),
    .B2(net_017),
    .C1(ntf_credit_5),
    .C2(net_029)
  );
  AO222x2_ASAP7_75t_L \u_kill.u_merge_low  (
    .Y(net_100),
    .A1(ntf_credit_0),
    .A2(net_031),
    .B1(ntf_credit_1),
    .B2(net_028),
    .C1(ntf_credit_2),
    .C2(net_030)
  );
  AO221x2_ASAP7_75t_L \u_kill.u_merge_high  (
    .Y(net_103),
    .A1(ntf_credit_6),
    .A2(net_027),
    .B1(ntf_credit_7),
    .B2(net_020),
    .C(net_102)
  );
  AND2x2_ASAP7_75t_L \u_kill.u_data_next  (
    .Y(output_data_valid_next),
    .A(output_data_valid_d),
    .B(net_065)
  );
  NAND2x1_ASAP7_75t_L \u_kill.u_data_kill  (
    .Y(net_065),
    .A(take_beat),
    .B(net_064)
  );
  AND2x2_ASAP7_75t_L \u_kill.u_desc_next  (
    .Y(output_desc_valid_next),
    .A(output_desc_valid_d),
    .B(net_067)
  );
  NAND2x1_ASAP7_75t_L \u_kill.u_desc_kill  (
    .Y(net_067),
    .A(take_beat),
    .B(net_066)
  );
  AND2x2_ASAP7_75t_L \u_kill.u_valid_next  (
    .Y(output_valid_next),
    .A(output_valid_d),
    .B(net_069)
  );
  NAND2x1_ASAP7_75t_L \u_kill.u_valid_kill  (
    .Y(net_069),
    .A(take_beat),
    .B(net_068)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.refund_group[0]$_DFFE_PP_  (
    .QN(net_001),
    .CLK(scheduler_clock),
    .D(net_071)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.refund_group[1]$_DFFE_PP_  (
    .QN(net_002),
    .CLK(scheduler_clock),
    .D(net_072)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.refund_group[2]$_DFFE_PP_  (
    .QN(net_003),
    .CLK(scheduler_clock),
    .D(net_073)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.u_output.kill_count[0]$_SDFFE_PP0P_  (
    .QN(net_004),
    .CLK(clock),
    .D(net_084)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.u_output.kill_count[1]$_SDFFE_PP0P_  (
    .QN(net_005),
    .CLK(clock),
    .D(net_087)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.u_output.kill_count[2]$_SDFFE_PP0P_  (
    .QN(net_006),
    .CLK(clock),
    .D(net_090)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.u_output.kill_count[3]$_SDFFE_PP0P_  (
    .QN(net_007),
    .CLK(clock),
    .D(net_093)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.u_output.kill_release$_SDFF_PP0_  (
    .QN(net_008),
    .CLK(clock),
    .D(net_095)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.pipeline_empty$_SDFF_PP0_  (
    .QN(net_009),
    .CLK(scheduler_clock),
    .D(net_097)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.u_output.beat_counted$_SDFF_PP0_  (
    .QN(net_010),
    .CLK(clock),
    .D(net_099)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.refund_pending$_DFF_P_  (
    .QN(net_011),
    .CLK(scheduler_clock),
    .D(net_104)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.kill_busy$_SDFF_PP0_  (
    .QN(net_012),
    .CLK(scheduler_clock),
    .D(net_105)
  );
  DFFHQNx1_ASAP7_75t_L \u_egress.kill_notice$_SDFF_PP0_  (
    .QN(net_013),
    .CLK(scheduler_clock),
    .D(net_106)
  );
  INVx1_ASAP7_75t_L cell_107 (
    .Y(net_014),
    .A(net_003)
  );
  INVx1_ASAP7_75t_L cell_108 (
    .Y(net_015),
    .A(net_011)
  );
  AND3x1_ASAP7_75t_L cell_109 (
    .Y(net_016),
    .A(credit_reset_n),
    .B(net_014),
    .C(net_015)
  );
  AND3x1_ASAP7_75t_L cell_110 (
    .Y(net_017),
    .A(net_001),
    .B(net_002),
    .C(net_016)
  );
  OR2x2_ASAP7_75t_L cell_111 (
    .Y(credit_return_next_4),
    .A(net_017),
    .B(credit_return_d_4)
  );
  INVx1_ASAP7_75t_L cell_112 (
    .Y(net_018),
    .A(net_001)
  );
  INVx1_ASAP7_75t_L cell_113 (
    .Y(net_019),
    .A(net_002)
  );
  AND3x1_ASAP7_75t_L cell_114 (
    .Y(net_020),
    .A(net_018),
    .B(net_019),
    .C(net_016)
  );
  OR2x2_ASAP7_75t_L cell_115 (
    .Y(credit_return_next_7),
    .A(net_020),
    .B(credit_return_d_7)
  );
  OR4x1_ASAP7_75t_L cell_116 (
    .Y(net_021),
    .A(poison_entry_valid_d_0),
    .B(poison_entry_valid_d_1),
    .C(poison_entry_valid_d_2),
    .D(poison_entry_valid_d_3)
  );
  INVx1_ASAP7_75t_L cell_117 (
    .Y(net_022),
    .A(net_012)
  );
  OAI21x1_ASAP7_75t_L cell_118 (
    .Y(net_023),
    .A1(poison_busy_d),
    .A2(net_022),
    .B(net_021)
  );
  AND2x2_ASAP7_75t_L cell_119 (
    .Y(credit_ok_next_1),
    .A(credit_ok_d_1),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_120 (
    .Y(credit_ok_next_3),
    .A(credit_ok_d_3),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_121 (
    .Y(credit_ok_next_2),
    .A(credit_ok_d_2),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_122 (
    .Y(credit_ok_next_7),
    .A(credit_ok_d_7),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_123 (
    .Y(credit_ok_next_5),
    .A(credit_ok_d_5),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_124 (
    .Y(credit_ok_next_6),
    .A(credit_ok_d_6),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_125 (
    .Y(credit_ok_next_0),
    .A(credit_ok_d_0),
    .B(net_023)
  );
  AND2x2_ASAP7_75t_L cell_126 (
    .Y(credit_ok_next_4),
    .A(credit_ok_d_4),
    .B(net_023)
  );
  AND3x1_ASAP7_75t_L cell_127 (
    .Y(net_024),
    .A(credit_reset_n),
    .B(net_003),
    .C(net_015)
  );
  AND3x1_ASAP7_75t_L cell_128 (
    .Y(net_025),
    .A(net_018),
    .B(net_019),
    .C(net_024)
  );
  OR2x2_ASAP7_75t_L cell_129 (
    .Y(credit_return_next_3),
    .A(net_025),
    .B(credit_return_d_3)
  );
  INVx1_ASAP7_75t_L cell_130 (
    .Y(net_026),
    .A(net_013)
  );
  AO21x1_ASAP7_75t_L cell_131 (
    .Y(release_landed_next),
    .A1(scheduler_reset_n),
    .A2(net_026),
    .B(release_landed_d)
  );
  AND3x1_ASAP7_75t_L cell_132 (
    .Y(net_027),
    .A(net_001),
    .B(net_019),
    .C(net_016)
  );
  OR2x2_ASAP7_75t_L cell_133 (
    .Y(credit_return_next_6),
    .A(net_027),
    .B(credit_return_d_6)
  );
  AND3x1_ASAP7_75t_L cell_134 (
    .Y(net_028),
    .A(net_002),
    .B(net_018),
    .C(net_024)
  );
  OR2x2_ASAP7_75t_L cell_135 (
    .Y(credit_return_next_1),
    .A(net_028),
    .B(credit_return_d_1)
  );
  AND3x1_ASAP7_75t_L cell_136 (
    .Y(net_029),
    .A(net_002),
    .B(net_018),
    .C(net_016)
  );
  OR2x2_ASAP7_75t_L cell_137 (
    .Y(credit_return_next_5),
    .A(net_029),
    .B(credit_return_d_5)
  );
  AND3x1_ASAP7_75t_L cell_138 (
    .Y(net_030),
    .A(net_001),
    .B(net_019),
    .C(net_024)
  );
  OR2x2_ASAP7_75t_L cell_139 (
    .Y(credit_return_next_2),
    .A(net_030),
    .B(credit_return_d_2)
  );
  AND3x1_ASAP7_75t_L cell_140 (
    .Y(net_031),
    .A(net_001),
    .B(net_002),
    .C(net_024)
  );
  OR2x2_ASAP7_75t_L cell_141 (
    .Y(credit_return_next_0),
    .A(net_031),
    .B(credit_return_d_0)
  );
  INVx1_ASAP7_75t_L cell_142 (
    .Y(net_032),
    .A(skid_valid_n)
  );
  AO32x1_ASAP7_75t_L cell_143 (
    .Y(net_033),
    .A1(net_032),
    .A2(skid_generation_n_0),
    .A3(skid_generation_n_0),
    .B1(transit_generation_n_0),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_144 (
    .Y(net_034),
    .A(poison_generation_n_0),
    .B(net_033)
  );
  AO32x1_ASAP7_75t_L cell_145 (
    .Y(net_035),
    .A1(net_032),
    .A2(skid_generation_n_1),
    .A3(skid_generation_n_1),
    .B1(transit_generation_n_1),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_146 (
    .Y(net_036),
    .A(poison_generation_n_1),
    .B(net_035)
  );
  OR2x2_ASAP7_75t_L cell_147 (
    .Y(net_037),
    .A(within_notice_n),
    .B(output_data_valid_n)
  );
  AO32x1_ASAP7_75t_L cell_148 (
    .Y(net_038),
    .A1(net_032),
    .A2(skid_generation_n_2),
    .A3(skid_generation_n_2),
    .B1(transit_generation_n_2),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_149 (
    .Y(net_039),
    .A(poison_generation_n_2),
    .B(net_038)
  );
  AND4x1_ASAP7_75t_L cell_150 (
    .Y(net_040),
    .A(net_034),
    .B(net_036),
    .C(net_037),
    .D(net_039)
  );
  AO22x1_ASAP7_75t_L cell_151 (
    .Y(net_041),
    .A1(net_032),
    .A2(skid_tag_n_3),
    .B1(transit_tag_n_3),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_152 (
    .Y(net_042),
    .A(poison_tag_n_3),
    .B(net_041)
  );
  AO32x1_ASAP7_75t_L cell_153 (
    .Y(net_043),
    .A1(net_032),
    .A2(skid_tag_n_4),
    .A3(skid_tag_n_4),
    .B1(transit_tag_n_4),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_154 (
    .Y(net_044),
    .A(poison_tag_n_4),
    .B(net_043)
  );
  AO32x1_ASAP7_75t_L cell_155 (
    .Y(net_045),
    .A1(skid_tag_n_5),
    .A2(net_032),
    .A3(net_032),
    .B1(transit_tag_n_5),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_156 (
    .Y(net_046),
    .A(poison_tag_n_5),
    .B(net_045)
  );
  AO32x1_ASAP7_75t_L cell_157 (
    .Y(net_047),
    .A1(net_032),
    .A2(skid_tag_n_6),
    .A3(skid_tag_n_6),
    .B1(transit_tag_n_6),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_158 (
    .Y(net_048),
    .A(poison_tag_n_6),
    .B(net_047)
  );
  AND4x1_ASAP7_75t_L cell_159 (
    .Y(net_049),
    .A(net_042),
    .B(net_044),
    .C(net_046),
    .D(net_048)
  );
  AO32x1_ASAP7_75t_L cell_160 (
    .Y(net_050),
    .A1(net_032),
    .A2(skid_generation_n_3),
    .A3(skid_generation_n_3),
    .B1(transit_generation_n_3),
    .B2(skid_valid_n)
  );
  AO32x1_ASAP7_75t_L cell_161 (
    .Y(net_051),
    .A1(skid_tag_n_0),
    .A2(net_032),
    .A3(net_032),
    .B1(transit_tag_n_0),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_162 (
    .Y(net_052),
    .A(poison_tag_n_0),
    .B(net_051)
  );
  AO32x1_ASAP7_75t_L cell_163 (
    .Y(net_053),
    .A1(skid_tag_n_1),
    .A2(net_032),
    .A3(net_032),
    .B1(transit_tag_n_1),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_164 (
    .Y(net_054),
    .A(poison_tag_n_1),
    .B(net_053)
  );
  AO32x1_ASAP7_75t_L cell_165 (
    .Y(net_055),
    .A1(net_032),
    .A2(skid_tag_n_2),
    .A3(skid_tag_n_2),
    .B1(transit_tag_n_2),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_166 (
    .Y(net_056),
    .A(poison_generation_n_3),
    .B(net_050)
  );
  XNOR2x2_ASAP7_75t_L cell_167 (
    .Y(net_057),
    .A(poison_tag_n_2),
    .B(net_055)
  );
  AND4x1_ASAP7_75t_L cell_168 (
    .Y(net_058),
    .A(net_054),
    .B(net_052),
    .C(net_056),
    .D(net_057)
  );
  AO32x1_ASAP7_75t_L cell_169 (
    .Y(net_059),
    .A1(skid_tag_n_7),
    .A2(net_032),
    .A3(net_032),
    .B1(transit_tag_n_7),
    .B2(skid_valid_n)
  );
  XNOR2x2_ASAP7_75t_L cell_170 (
    .Y(net_060),
    .A(poison_tag_n_7),
    .B(net_059)
  );
  AND2x2_ASAP7_75t_L cell_171 (
    .Y(net_061),
    .A(net_004),
    .B(net_005)
  );
  AND3x1_ASAP7_75t_L cell_172 (
    .Y(net_062),
    .A(net_006),
    .B(net_007),
    .C(net_061)
  );
  INVx1_ASAP7_75t_L cell_173 (
    .Y(net_063),
    .A(net_062)
  );
  AND5x1_ASAP7_75t_L cell_174 (
    .Y(net_064),
    .A(net_063),
    .B(net_060),
    .C(net_049),
    .D(net_040),
    .E(net_058)
  );
  AND2x2_ASAP7_75t_L cell_175 (
    .Y(net_066),
    .A(within_notice_n),
    .B(net_064)
  );
  AO32x1_ASAP7_75t_L cell_176 (
    .Y(net_068),
    .A1(net_064),
    .A2(poison_valid_n),
    .A3(buffer_ready_n),
    .B1(net_066),
    .B2(net_066)
  );
  INVx1_ASAP7_75t_L cell_177 (
    .Y(net_070),
    .A(net_008)
  );
  OAI22x1_ASAP7_75t_L cell_178 (
    .Y(net_071),
    .A1(net_008),
    .A2(poison_group_n_0),
    .B1(net_070),
    .B2(net_001)
  );
  OAI22x1_ASAP7_75t_L cell_179 (
    .Y(net_072),
    .A1(net_008),
    .A2(poison_group_n_1),
    .B1(net_070),
    .B2(net_002)
  );
  OAI22x1_ASAP7_75t_L cell_180 (
    .Y(net_073),
    .A1(net_008),
    .A2(poison_group_n_2),
    .B1(net_070),
    .B2(net_003)
  );
  NOR2x1_ASAP7_75t_L cell_181 (
    .Y(net_074),
    .A(message_stage_poison_n),
    .B(message_stage_valid_n)
  );
  INVx1_ASAP7_75t_L cell_182 (
    .Y(net_075),
    .A(net_009)
  );
  AND3x1_ASAP7_75t_L cell_183 (
    .Y(net_076),
    .A(transit_valid_n),
    .B(skid_valid_n),
    .C(net_075)
  );
  INVx1_ASAP7_75t_L cell_184 (
    .Y(net_077),
    .A(net_076)
  );
  OA211x2_ASAP7_75t_L cell_185 (
    .Y(net_078),
    .A1(message_stage_valid_n),
    .A2(message_stage_poison_n),
    .B(net_077),
    .C(output_reset_n)
  );
  INVx1_ASAP7_75t_L cell_186 (
    .Y(net_079),
    .A(net_010)
  );
  AND2x2_ASAP7_75t_L cell_187 (
    .Y(net_080),
    .A(net_079),
    .B(net_063)
  );
  INVx1_ASAP7_75t_L cell_188 (
    .Y(net_081),
    .A(net_004)
  );
  OR3x1_ASAP7_75t_L cell_189 (
    .Y(net_082),
    .A(net_076),
    .B(net_074),
    .C(net_080)
  );
  INVx1_ASAP7_75t_L cell_190 (
    .Y(net_083),
    .A(net_082)
  );
  AO33x2_ASAP7_75t_L cell_191 (
    .Y(net_084),
    .A1(net_078),
    .A2(net_004),
    .A3(net_080),
    .B1(net_078),
    .B2(net_081),
    .B3(net_083)
  );
  INVx1_ASAP7_75t_L cell_192 (
    .Y(net_085),
    .A(net_005)
  );
  AO331x1_ASAP7_75t_L cell_193 (
    .Y(net_086),
    .A1(net_077),
    .A2(net_061),
    .A3(net_061),
    .B1(net_077),
    .B2(net_081),
    .B3(net_085),
    .C(net_074)
  );
  AO33x2_ASAP7_75t_L cell_194 (
    .Y(net_087),
    .A1(output_reset_n),
    .A2(net_082),
    .A3(net_086),
    .B1(output_reset_n),
    .B2(net_083),
    .B3(net_085)
  );
  INVx1_ASAP7_75t_L cell_195 (
    .Y(net_088),
    .A(net_006)
  );
  XOR2x2_ASAP7_75t_L cell_196 (
    .Y(net_089),
    .A(net_088),
    .B(net_061)
  );
  AO33x2_ASAP7_75t_L cell_197 (
    .Y(net_090),
    .A1(net_082),
    .A2(net_078),
    .A3(net_089),
    .B1(net_083),
    .B2(net_088),
    .B3(output_reset_n)
  );
  AO331x1_ASAP7_75t_L cell_198 (
    .Y(net_091),
    .A1(net_061),
    .A2(net_079),
    .A3(net_006),
    .B1(net_075),
    .B2(skid_valid_n),
    .B3(transit_valid_n),
    .C(net_007)
  );
  INVx1_ASAP7_75t_L cell_199 (
    .Y(net_092),
    .A(net_091)
  );
  OA21x2_ASAP7_75t_L cell_200 (
    .Y(net_093),
    .A1(net_092),
    .A2(net_074),
    .B(output_reset_n)
  );
  AND2x2_ASAP7_75t_L cell_201 (
    .Y(net_095),
    .A(output_reset_n),
    .B(net_094)
  );
  NOR2x1_ASAP7_75t_L cell_202 (
    .Y(net_096),
    .A(read_space_n_1),
    .B(read_space_n_2)
  );
  AND4x1_ASAP7_75t_L cell_203 (
    .Y(net_097),
    .A(read_space_n_0),
    .B(commit_stage_valid_n),
    .C(scheduler_reset_n),
    .D(net_096)
  );
  AND2x2_ASAP7_75t_L cell_204 (
    .Y(net_099),
    .A(output_reset_n),
    .B(net_098)
  );
  AND2x2_ASAP7_75t_L cell_205 (
    .Y(net_102),
    .A(credit_reset_n),
    .B(net_070)
  );
  OA33x2_ASAP7_75t_L cell_206 (
    .Y(net_105),
    .A1(scheduler_reset_n),
    .A2(scheduler_reset_n),
    .A3(scheduler_reset_n),
    .B1(net_063),
    .B2(net_015),
    .B3(net_074)
  );
  AND2x2_ASAP7_75t_L cell_207 (
    .Y(net_106),
    .A(scheduler_reset_n),
    .B(net_070)
  );
endmodule
