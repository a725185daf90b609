// ============================================================================
// kangra_revision_patch.sv : revised logic as a patch on the frozen netlist
// ============================================================================
// Written by tools/revision_patch.py from the routed netlist of the base revision.

module kangra_revision_patch (
  input  logic clock,
  input  logic scheduler_clock,
  input  logic output_reset_n,
  input  logic credit_reset_n,
  input  logic scheduler_reset_n,
  input  logic take_beat,
  input  logic buffer_ready,
  input  logic skid_valid_n,
  input  logic skid_tag_n_0,
  input  logic skid_tag_n_1,
  input  logic skid_tag_n_2,
  input  logic skid_tag_n_3,
  input  logic skid_tag_n_4,
  input  logic skid_tag_n_5,
  input  logic skid_tag_n_6,
  input  logic skid_tag_n_7,
  input  logic skid_generation_n_0,
  input  logic skid_generation_n_1,
  input  logic skid_generation_n_2,
  input  logic skid_generation_n_3,
  input  logic transit_valid_n,
  input  logic transit_tag_n_0,
  input  logic transit_tag_n_1,
  input  logic transit_tag_n_2,
  input  logic transit_tag_n_3,
  input  logic transit_tag_n_4,
  input  logic transit_tag_n_5,
  input  logic transit_tag_n_6,
  input  logic transit_tag_n_7,
  input  logic transit_generation_n_0,
  input  logic transit_generation_n_1,
  input  logic transit_generation_n_2,
  input  logic transit_generation_n_3,
  input  logic within_notice_n,
  input  logic poison_valid_n,
  input  logic poison_tag_n_0,
  input  logic poison_tag_n_1,
  input  logic poison_tag_n_2,
  input  logic poison_tag_n_3,
  input  logic poison_tag_n_4,
  input  logic poison_tag_n_5,
  input  logic poison_tag_n_6,
  input  logic poison_tag_n_7,
  input  logic poison_generation_n_0,
  input  logic poison_generation_n_1,
  input  logic poison_generation_n_2,
  input  logic poison_generation_n_3,
  input  logic poison_group_n_0,
  input  logic poison_group_n_1,
  input  logic poison_group_n_2,
  input  logic message_stage_valid_n,
  input  logic message_stage_poison_n,
  input  logic commit_stage_valid_n,
  input  logic read_space_n_0,
  input  logic read_space_n_1,
  input  logic read_space_n_2,
  input  logic output_data_valid_n,
  input  logic output_valid_d,
  input  logic output_desc_valid_d,
  input  logic output_data_valid_d,
  input  logic release_landed_d,
  input  logic ntf_credit_0,
  input  logic credit_return_d_0,
  input  logic ntf_credit_1,
  input  logic credit_return_d_1,
  input  logic ntf_credit_2,
  input  logic credit_return_d_2,
  input  logic ntf_credit_3,
  input  logic credit_return_d_3,
  input  logic ntf_credit_4,
  input  logic credit_return_d_4,
  input  logic ntf_credit_5,
  input  logic credit_return_d_5,
  input  logic ntf_credit_6,
  input  logic credit_return_d_6,
  input  logic ntf_credit_7,
  input  logic credit_return_d_7,
  input  logic poison_busy_d,
  input  logic poison_entry_valid_d_0,
  input  logic poison_entry_valid_d_1,
  input  logic poison_entry_valid_d_2,
  input  logic poison_entry_valid_d_3,
  input  logic credit_ok_d_0,
  input  logic credit_ok_d_1,
  input  logic credit_ok_d_2,
  input  logic credit_ok_d_3,
  input  logic credit_ok_d_4,
  input  logic credit_ok_d_5,
  input  logic credit_ok_d_6,
  input  logic credit_ok_d_7,
  input  logic entry0_search_room,
  input  logic entry0_error_n,
  input  logic entry0_search,
  input  logic entry0_search_n,
  input  logic entry1_search_room,
  input  logic entry1_error,
  input  logic entry1_search,
  input  logic entry2_credit,
  input  logic entry2_error,
  input  logic entry4_credit,
  input  logic entry4_error,
  input  logic entry5_search_room,
  input  logic entry5_error,
  input  logic entry5_search,
  input  logic entry6_credit,
  input  logic entry6_error,
  input  logic entry7_credit,
  input  logic entry7_error,
  input  logic entry8_error_n,
  input  logic entry8_search_input,
  input  logic entry9_search_room,
  input  logic entry9_error,
  input  logic entry9_search,
  input  logic entry10_search_room,
  input  logic entry10_error,
  input  logic entry10_search,
  input  logic entry11_error_n,
  input  logic entry11_search_input,
  input  logic entry12_credit,
  input  logic entry12_error,
  input  logic entry13_credit,
  input  logic entry13_error,
  input  logic entry14_credit,
  input  logic entry14_error,
  input  logic entry15_error_n,
  input  logic entry15_search_input,
  input  logic entry16_error,
  input  logic entry16_mask_0,
  input  logic entry16_mask_1,
  input  logic entry16_mask_2,
  input  logic entry16_mask_3,
  input  logic entry16_mask_4,
  input  logic entry16_mask_5,
  input  logic entry16_mask_6,
  input  logic entry16_mask_7,
  input  logic entry18_search_room,
  input  logic entry18_error,
  input  logic entry18_search,
  input  logic entry19_credit,
  input  logic entry19_error,
  input  logic entry20_credit,
  input  logic entry20_error,
  input  logic entry21_search_room,
  input  logic entry21_error,
  input  logic entry21_search,
  input  logic entry22_credit,
  input  logic entry22_error,
  input  logic entry23_credit,
  input  logic entry23_error,
  input  logic entry24_credit_n,
  input  logic entry24_error,
  input  logic entry25_error_n,
  input  logic entry25_mask_0,
  input  logic entry25_mask_1,
  input  logic entry25_mask_2,
  input  logic entry25_mask_3,
  input  logic entry25_mask_4,
  input  logic entry25_mask_5,
  input  logic entry25_mask_6,
  input  logic entry25_mask_7,
  input  logic entry26_error_n,
  input  logic entry26_search_input,
  input  logic entry27_error_n,
  input  logic entry27_search_input,
  input  logic entry28_credit,
  input  logic entry28_error,
  input  logic entry29_credit,
  input  logic entry29_error,
  input  logic entry30_credit,
  input  logic entry30_error,
  input  logic entry31_error_n,
  input  logic entry31_search_input,
  input  logic entry32_search_room,
  input  logic entry32_error,
  input  logic entry32_search,
  input  logic entry33_search_room,
  input  logic entry33_error,
  input  logic entry33_search,
  input  logic entry34_search_room,
  input  logic entry34_error,
  input  logic entry34_search,
  input  logic entry35_credit,
  input  logic entry35_error,
  input  logic entry36_search_room,
  input  logic entry36_error,
  input  logic entry36_search,
  input  logic entry37_search_room,
  input  logic entry37_error,
  input  logic entry37_search,
  input  logic entry38_credit,
  input  logic entry38_error,
  input  logic entry39_credit,
  input  logic entry39_error,
  input  logic entry40_credit,
  input  logic entry40_error,
  input  logic entry41_search_room,
  input  logic entry41_error,
  input  logic entry41_search,
  input  logic entry42_search_room,
  input  logic entry42_error,
  input  logic entry42_search,
  input  logic entry43_error_n,
  input  logic entry43_search_input,
  input  logic entry44_credit,
  input  logic entry44_error,
  input  logic entry45_credit,
  input  logic entry45_error,
  input  logic entry46_credit,
  input  logic entry46_error,
  input  logic entry47_error_n,
  input  logic entry47_search_input,
  input  logic entry48_error,
  input  logic entry48_mask_0,
  input  logic entry48_mask_1,
  input  logic entry48_mask_2,
  input  logic entry48_mask_3,
  input  logic entry48_mask_4,
  input  logic entry48_mask_5,
  input  logic entry48_mask_6,
  input  logic entry48_mask_7,
  input  logic entry49_search_room,
  input  logic entry49_error,
  input  logic entry49_search,
  input  logic entry50_search_room,
  input  logic entry50_error,
  input  logic entry50_search,
  input  logic entry51_credit,
  input  logic entry51_error,
  input  logic entry52_search_room,
  input  logic entry52_error,
  input  logic entry52_search,
  input  logic entry53_search_room,
  input  logic entry53_error,
  input  logic entry53_search,
  input  logic entry54_credit,
  input  logic entry54_error,
  input  logic entry55_credit,
  input  logic entry55_error,
  input  logic entry56_credit_n,
  input  logic entry56_error,
  input  logic entry57_error_n,
  input  logic entry57_search_input,
  input  logic entry58_search_room,
  input  logic entry58_error,
  input  logic entry58_search,
  input  logic entry59_search_room,
  input  logic entry59_error,
  input  logic entry59_search,
  input  logic entry60_credit,
  input  logic entry60_error,
  input  logic entry61_credit,
  input  logic entry61_error,
  input  logic entry62_credit,
  input  logic entry62_error,
  input  logic entry63_error_n,
  input  logic entry63_search_input,
  input  logic entry64_search_room,
  input  logic entry64_error,
  input  logic entry64_search,
  input  logic entry65_search_room,
  input  logic entry65_error,
  input  logic entry65_search,
  input  logic entry66_search_room,
  input  logic entry66_error,
  input  logic entry66_search,
  input  logic entry67_credit,
  input  logic entry67_error,
  input  logic entry68_credit,
  input  logic entry68_error,
  input  logic entry69_error_n,
  input  logic entry69_search_input,
  input  logic entry70_credit,
  input  logic entry70_error,
  input  logic entry71_credit,
  input  logic entry71_error,
  input  logic entry72_error_n,
  input  logic entry72_search_input,
  input  logic entry73_error_n,
  input  logic entry73_search_input,
  input  logic entry74_error_n,
  input  logic entry74_search_input,
  input  logic entry75_search_room,
  input  logic entry75_error_n,
  input  logic entry75_search,
  input  logic entry76_credit,
  input  logic entry76_error,
  input  logic entry77_credit,
  input  logic entry77_error,
  input  logic entry78_credit,
  input  logic entry78_error,
  input  logic entry79_error_n,
  input  logic entry79_search_input,
  input  logic entry80_search_room,
  input  logic entry80_error,
  input  logic entry80_search,
  input  logic entry81_search_room,
  input  logic entry81_error,
  input  logic entry81_search,
  input  logic entry82_search_room,
  input  logic entry82_error,
  input  logic entry82_search,
  input  logic entry83_credit,
  input  logic entry83_error,
  input  logic entry84_search_room,
  input  logic entry84_error,
  input  logic entry84_search,
  input  logic entry85_search_room,
  input  logic entry85_error_n,
  input  logic entry85_search,
  input  logic entry86_credit,
  input  logic entry86_error,
  input  logic entry87_credit,
  input  logic entry87_error,
  input  logic entry88_error_n,
  input  logic entry88_search_input,
  input  logic entry89_error_n,
  input  logic entry89_search_input,
  input  logic entry90_search_room,
  input  logic entry90_error_n,
  input  logic entry90_search,
  input  logic entry91_error_n,
  input  logic entry91_search_input,
  input  logic entry92_credit,
  input  logic entry92_error,
  input  logic entry93_credit,
  input  logic entry93_error,
  input  logic entry94_credit,
  input  logic entry94_error,
  input  logic entry95_search_room,
  input  logic entry95_error,
  input  logic entry95_search,
  input  logic entry96_search_room,
  input  logic entry96_error,
  input  logic entry96_search,
  input  logic entry97_search_room,
  input  logic entry97_error,
  input  logic entry97_search,
  input  logic entry98_search_room,
  input  logic entry98_error,
  input  logic entry98_search,
  input  logic entry99_search_room,
  input  logic entry99_error,
  input  logic entry99_search,
  input  logic entry100_search_room,
  input  logic entry100_error,
  input  logic entry100_search,
  input  logic entry101_search_room,
  input  logic entry101_error,
  input  logic entry101_search,
  input  logic entry102_credit,
  input  logic entry102_error,
  input  logic entry103_search_room,
  input  logic entry103_error,
  input  logic entry103_search,
  input  logic entry104_credit,
  input  logic entry104_error,
  input  logic entry105_error_n,
  input  logic entry105_search_input,
  input  logic entry106_error_n,
  input  logic entry106_search_input,
  input  logic entry107_credit,
  input  logic entry107_error,
  input  logic entry108_credit,
  input  logic entry108_error,
  input  logic entry109_credit,
  input  logic entry109_error,
  input  logic entry110_credit,
  input  logic entry110_error,
  input  logic entry111_error_n,
  input  logic entry111_search_input,
  input  logic entry112_error,
  input  logic entry112_search_input,
  input  logic entry113_credit,
  input  logic entry113_error,
  input  logic entry114_search_room_n,
  input  logic entry114_error_n,
  input  logic entry114_search_n,
  input  logic entry115_search_room_n,
  input  logic entry115_error_n,
  input  logic entry115_search_n,
  input  logic entry116_search_room,
  input  logic entry116_error,
  input  logic entry116_search,
  input  logic entry117_search_room,
  input  logic entry117_error,
  input  logic entry117_search,
  input  logic entry118_search_room,
  input  logic entry118_error,
  input  logic entry118_search,
  input  logic entry119_search_room_n,
  input  logic entry119_error_n,
  input  logic entry119_search_n,
  input  logic entry120_error_n,
  input  logic entry120_search_input,
  input  logic entry121_error_n,
  input  logic entry121_search_input,
  input  logic entry122_error_n,
  input  logic entry122_search_input,
  input  logic entry123_search_room_n,
  input  logic entry123_error_n,
  input  logic entry123_search_n,
  input  logic entry124_error_n,
  input  logic entry124_search_input,
  input  logic entry125_error_n,
  input  logic entry125_search_input,
  input  logic entry126_error_n,
  input  logic entry126_search_input,
  input  logic entry127_credit,
  input  logic entry127_error,
  input  logic entry128_search_room,
  input  logic entry128_error,
  input  logic entry128_search,
  input  logic entry129_error_n,
  input  logic entry129_search_input,
  input  logic entry130_search_room,
  input  logic entry130_error,
  input  logic entry130_search,
  input  logic entry131_search_room,
  input  logic entry131_error,
  input  logic entry131_search,
  input  logic entry132_search_room,
  input  logic entry132_error,
  input  logic entry132_search,
  input  logic entry133_credit,
  input  logic entry133_error,
  input  logic entry134_credit_n,
  input  logic entry134_error,
  input  logic entry135_search_room,
  input  logic entry135_error,
  input  logic entry135_search,
  input  logic entry136_search_room_n,
  input  logic entry136_error_n,
  input  logic entry136_search_n,
  input  logic entry137_search_room,
  input  logic entry137_error,
  input  logic entry137_search,
  input  logic entry138_search_room_n,
  input  logic entry138_error_n,
  input  logic entry138_search_n,
  input  logic entry139_error_n,
  input  logic entry139_search_input,
  input  logic entry140_error_n,
  input  logic entry140_search_input,
  input  logic entry141_error_n,
  input  logic entry141_search_input,
  input  logic entry142_error_n,
  input  logic entry142_search_input,
  input  logic entry143_search_room,
  input  logic entry143_error,
  input  logic entry143_search,
  input  logic entry144_error_n,
  input  logic entry144_search_input,
  input  logic entry145_error_n,
  input  logic entry145_search_input,
  input  logic entry146_error_n,
  input  logic entry146_search_input,
  input  logic entry147_search_room,
  input  logic entry147_error,
  input  logic entry147_search,
  input  logic entry148_error_n,
  input  logic entry148_search_input,
  input  logic entry149_error_n,
  input  logic entry149_search_input,
  input  logic entry150_search_room_n,
  input  logic entry150_error_n,
  input  logic entry150_search_n,
  input  logic entry151_search_room,
  input  logic entry151_error,
  input  logic entry151_search,
  output logic output_valid_next,
  output logic output_desc_valid_next,
  output logic output_data_valid_next,
  output logic release_landed_next,
  output logic credit_return_next_0,
  output logic credit_return_next_1,
  output logic credit_return_next_2,
  output logic credit_return_next_3,
  output logic credit_return_next_4,
  output logic credit_return_next_5,
  output logic credit_return_next_6,
  output logic credit_return_next_7,
  output logic credit_ok_next_0,
  output logic credit_ok_next_1,
  output logic credit_ok_next_2,
  output logic credit_ok_next_3,
  output logic credit_ok_next_4,
  output logic credit_ok_next_5,
  output logic credit_ok_next_6,
  output logic credit_ok_next_7,
  output logic entry0_search_next,
  output logic entry0_search_n_next,
  output logic entry1_search_next,
  output logic entry2_credit_next,
  output logic entry4_credit_next,
  output logic entry5_search_next,
  output logic entry6_credit_next,
  output logic entry7_credit_next,
  output logic entry8_search_input_next,
  output logic entry9_search_next,
  output logic entry10_search_next,
  output logic entry11_search_input_next,
  output logic entry12_credit_next,
  output logic entry13_credit_next,
  output logic entry14_credit_next,
  output logic entry15_search_input_next,
  output logic entry16_mask_0_next,
  output logic entry16_mask_1_next,
  output logic entry16_mask_2_next,
  output logic entry16_mask_3_next,
  output logic entry16_mask_4_next,
  output logic entry16_mask_5_next,
  output logic entry16_mask_6_next,
  output logic entry16_mask_7_next,
  output logic entry18_search_next,
  output logic entry19_credit_next,
  output logic entry20_credit_next,
  output logic entry21_search_next,
  output logic entry22_credit_next,
  output logic entry23_credit_next,
  output logic entry24_credit_n_next,
  output logic entry25_mask_0_next,
  output logic entry25_mask_1_next,
  output logic entry25_mask_2_next,
  output logic entry25_mask_3_next,
  output logic entry25_mask_4_next,
  output logic entry25_mask_5_next,
  output logic entry25_mask_6_next,
  output logic entry25_mask_7_next,
  output logic entry26_search_input_next,
  output logic entry27_search_input_next,
  output logic entry28_credit_next,
  output logic entry29_credit_next,
  output logic entry30_credit_next,
  output logic entry31_search_input_next,
  output logic entry32_search_next,
  output logic entry33_search_next,
  output logic entry34_search_next,
  output logic entry35_credit_next,
  output logic entry36_search_next,
  output logic entry37_search_next,
  output logic entry38_credit_next,
  output logic entry39_credit_next,
  output logic entry40_credit_next,
  output logic entry41_search_next,
  output logic entry42_search_next,
  output logic entry43_search_input_next,
  output logic entry44_credit_next,
  output logic entry45_credit_next,
  output logic entry46_credit_next,
  output logic entry47_search_input_next,
  output logic entry48_mask_0_next,
  output logic entry48_mask_1_next,
  output logic entry48_mask_2_next,
  output logic entry48_mask_3_next,
  output logic entry48_mask_4_next,
  output logic entry48_mask_5_next,
  output logic entry48_mask_6_next,
  output logic entry48_mask_7_next,
  output logic entry49_search_next,
  output logic entry50_search_next,
  output logic entry51_credit_next,
  output logic entry52_search_next,
  output logic entry53_search_next,
  output logic entry54_credit_next,
  output logic entry55_credit_next,
  output logic entry56_credit_n_next,
  output logic entry57_search_input_next,
  output logic entry58_search_next,
  output logic entry59_search_next,
  output logic entry60_credit_next,
  output logic entry61_credit_next,
  output logic entry62_credit_next,
  output logic entry63_search_input_next,
  output logic entry64_search_next,
  output logic entry65_search_next,
  output logic entry66_search_next,
  output logic entry67_credit_next,
  output logic entry68_credit_next,
  output logic entry69_search_input_next,
  output logic entry70_credit_next,
  output logic entry71_credit_next,
  output logic entry72_search_input_next,
  output logic entry73_search_input_next,
  output logic entry74_search_input_next,
  output logic entry75_search_next,
  output logic entry76_credit_next,
  output logic entry77_credit_next,
  output logic entry78_credit_next,
  output logic entry79_search_input_next,
  output logic entry80_search_next,
  output logic entry81_search_next,
  output logic entry82_search_next,
  output logic entry83_credit_next,
  output logic entry84_search_next,
  output logic entry85_search_next,
  output logic entry86_credit_next,
  output logic entry87_credit_next,
  output logic entry88_search_input_next,
  output logic entry89_search_input_next,
  output logic entry90_search_next,
  output logic entry91_search_input_next,
  output logic entry92_credit_next,
  output logic entry93_credit_next,
  output logic entry94_credit_next,
  output logic entry95_search_next,
  output logic entry96_search_next,
  output logic entry97_search_next,
  output logic entry98_search_next,
  output logic entry99_search_next,
  output logic entry100_search_next,
  output logic entry101_search_next,
  output logic entry102_credit_next,
  output logic entry103_search_next,
  output logic entry104_credit_next,
  output logic entry105_search_input_next,
  output logic entry106_search_input_next,
  output logic entry107_credit_next,
  output logic entry108_credit_next,
  output logic entry109_credit_next,
  output logic entry110_credit_next,
  output logic entry111_search_input_next,
  output logic entry112_search_input_next,
  output logic entry113_credit_next,
  output logic entry114_search_n_next,
  output logic entry115_search_n_next,
  output logic entry116_search_next,
  output logic entry117_search_next,
  output logic entry118_search_next,
  output logic entry119_search_n_next,
  output logic entry120_search_input_next,
  output logic entry121_search_input_next,
  output logic entry122_search_input_next,
  output logic entry123_search_n_next,
  output logic entry124_search_input_next,
  output logic entry125_search_input_next,
  output logic entry126_search_input_next,
  output logic entry127_credit_next,
  output logic entry128_search_next,
  output logic entry129_search_input_next,
  output logic entry130_search_next,
  output logic entry131_search_next,
  output logic entry132_search_next,
  output logic entry133_credit_next,
  output logic entry134_credit_n_next,
  output logic entry135_search_next,
  output logic entry136_search_n_next,
  output logic entry137_search_next,
  output logic entry138_search_n_next,
  output logic entry139_search_input_next,
  output logic entry140_search_input_next,
  output logic entry141_search_input_next,
  output logic entry142_search_input_next,
  output logic entry143_search_next,
  output logic entry144_search_input_next,
  output logic entry145_search_input_next,
  output logic entry146_search_input_next,
  output logic entry147_search_next,
  output logic entry148_search_input_next,
  output logic entry149_search_input_next,
  output logic entry150_search_n_next,
  output logic entry151_search_next
);

  // -------------------------------------------------------------------------
  // Kill window, refund and credit hold
  // -------------------------------------------------------------------------
  kangra_revision_kill u_kill (
    .clock (clock),
    .scheduler_clock (scheduler_clock),
    .output_reset_n (output_reset_n),
    .credit_reset_n (credit_reset_n),
    .scheduler_reset_n (scheduler_reset_n),
    .output_data_valid_n (output_data_valid_n),
    .take_beat (take_beat),
    .skid_valid_n (skid_valid_n),
    .transit_valid_n (transit_valid_n),
    .within_notice_n (within_notice_n),
    .poison_valid_n (poison_valid_n),
    .buffer_ready (buffer_ready),
    .message_stage_valid_n (message_stage_valid_n),
    .message_stage_poison_n (message_stage_poison_n),
    .commit_stage_valid_n (commit_stage_valid_n),
    .output_valid_d (output_valid_d),
    .output_desc_valid_d (output_desc_valid_d),
    .output_data_valid_d (output_data_valid_d),
    .release_landed_d (release_landed_d),
    .output_valid_next (output_valid_next),
    .output_desc_valid_next (output_desc_valid_next),
    .output_data_valid_next (output_data_valid_next),
    .release_landed_next (release_landed_next),
    .poison_busy_d (poison_busy_d),
    .skid_tag_n ({skid_tag_n_7, skid_tag_n_6, skid_tag_n_5, skid_tag_n_4, skid_tag_n_3, skid_tag_n_2, skid_tag_n_1, skid_tag_n_0}),
    .transit_tag_n ({transit_tag_n_7, transit_tag_n_6, transit_tag_n_5, transit_tag_n_4, transit_tag_n_3, transit_tag_n_2, transit_tag_n_1, transit_tag_n_0}),
    .skid_generation_n ({skid_generation_n_3, skid_generation_n_2, skid_generation_n_1, skid_generation_n_0}),
    .transit_generation_n ({transit_generation_n_3, transit_generation_n_2, transit_generation_n_1, transit_generation_n_0}),
    .poison_tag_n ({poison_tag_n_7, poison_tag_n_6, poison_tag_n_5, poison_tag_n_4, poison_tag_n_3, poison_tag_n_2, poison_tag_n_1, poison_tag_n_0}),
    .poison_generation_n ({poison_generation_n_3, poison_generation_n_2, poison_generation_n_1, poison_generation_n_0}),
    .poison_group_n ({poison_group_n_2, poison_group_n_1, poison_group_n_0}),
    .read_space_n ({read_space_n_2, read_space_n_1, read_space_n_0}),
    .ntf_credit ({ntf_credit_7, ntf_credit_6, ntf_credit_5, ntf_credit_4, ntf_credit_3, ntf_credit_2, ntf_credit_1, ntf_credit_0}),
    .credit_return_d ({credit_return_d_7, credit_return_d_6, credit_return_d_5, credit_return_d_4, credit_return_d_3, credit_return_d_2, credit_return_d_1, credit_return_d_0}),
    .credit_return_next ({credit_return_next_7, credit_return_next_6, credit_return_next_5, credit_return_next_4, credit_return_next_3, credit_return_next_2, credit_return_next_1, credit_return_next_0}),
    .credit_ok_d ({credit_ok_d_7, credit_ok_d_6, credit_ok_d_5, credit_ok_d_4, credit_ok_d_3, credit_ok_d_2, credit_ok_d_1, credit_ok_d_0}),
    .credit_ok_next ({credit_ok_next_7, credit_ok_next_6, credit_ok_next_5, credit_ok_next_4, credit_ok_next_3, credit_ok_next_2, credit_ok_next_1, credit_ok_next_0}),
    .poison_entry_valid_d ({poison_entry_valid_d_3, poison_entry_valid_d_2, poison_entry_valid_d_1, poison_entry_valid_d_0})
  );

  // -------------------------------------------------------------------------
  // Message search of the tracker, a poison on room alone
  // -------------------------------------------------------------------------
  assign entry0_search_next = entry0_search | (entry0_search_room & ~entry0_error_n);
  assign entry0_search_n_next = entry0_search_n & ~(entry0_search_room & ~entry0_error_n);
  assign entry1_search_next = entry1_search | (entry1_search_room & entry1_error);
  assign entry2_credit_next = entry2_credit | entry2_error;
  assign entry4_credit_next = entry4_credit | entry4_error;
  assign entry5_search_next = entry5_search | (entry5_search_room & entry5_error);
  assign entry6_credit_next = entry6_credit | entry6_error;
  assign entry7_credit_next = entry7_credit | entry7_error;
  assign entry8_search_input_next = entry8_search_input & entry8_error_n;
  assign entry9_search_next = entry9_search | (entry9_search_room & entry9_error);
  assign entry10_search_next = entry10_search | (entry10_search_room & entry10_error);
  assign entry11_search_input_next = entry11_search_input & entry11_error_n;
  assign entry12_credit_next = entry12_credit | entry12_error;
  assign entry13_credit_next = entry13_credit | entry13_error;
  assign entry14_credit_next = entry14_credit | entry14_error;
  assign entry15_search_input_next = entry15_search_input & entry15_error_n;
  assign entry16_mask_0_next = entry16_mask_0 | entry16_error;
  assign entry16_mask_1_next = entry16_mask_1 | entry16_error;
  assign entry16_mask_2_next = entry16_mask_2 | entry16_error;
  assign entry16_mask_3_next = entry16_mask_3 | entry16_error;
  assign entry16_mask_4_next = entry16_mask_4 | entry16_error;
  assign entry16_mask_5_next = entry16_mask_5 | entry16_error;
  assign entry16_mask_6_next = entry16_mask_6 | entry16_error;
  assign entry16_mask_7_next = entry16_mask_7 | entry16_error;
  assign entry18_search_next = entry18_search | (entry18_search_room & entry18_error);
  assign entry19_credit_next = entry19_credit | entry19_error;
  assign entry20_credit_next = entry20_credit | entry20_error;
  assign entry21_search_next = entry21_search | (entry21_search_room & entry21_error);
  assign entry22_credit_next = entry22_credit | entry22_error;
  assign entry23_credit_next = entry23_credit | entry23_error;
  assign entry24_credit_n_next = entry24_credit_n & ~entry24_error;
  assign entry25_mask_0_next = entry25_mask_0 | ~entry25_error_n;
  assign entry25_mask_1_next = entry25_mask_1 | ~entry25_error_n;
  assign entry25_mask_2_next = entry25_mask_2 | ~entry25_error_n;
  assign entry25_mask_3_next = entry25_mask_3 | ~entry25_error_n;
  assign entry25_mask_4_next = entry25_mask_4 | ~entry25_error_n;
  assign entry25_mask_5_next = entry25_mask_5 | ~entry25_error_n;
  assign entry25_mask_6_next = entry25_mask_6 | ~entry25_error_n;
  assign entry25_mask_7_next = entry25_mask_7 | ~entry25_error_n;
  assign entry26_search_input_next = entry26_search_input & entry26_error_n;
  assign entry27_search_input_next = entry27_search_input & entry27_error_n;
  assign entry28_credit_next = entry28_credit | entry28_error;
  assign entry29_credit_next = entry29_credit | entry29_error;
  assign entry30_credit_next = entry30_credit | entry30_error;
  assign entry31_search_input_next = entry31_search_input & entry31_error_n;
  assign entry32_search_next = entry32_search | (entry32_search_room & entry32_error);
  assign entry33_search_next = entry33_search | (entry33_search_room & entry33_error);
  assign entry34_search_next = entry34_search | (entry34_search_room & entry34_error);
  assign entry35_credit_next = entry35_credit | entry35_error;
  assign entry36_search_next = entry36_search | (entry36_search_room & entry36_error);
  assign entry37_search_next = entry37_search | (entry37_search_room & entry37_error);
  assign entry38_credit_next = entry38_credit | entry38_error;
  assign entry39_credit_next = entry39_credit | entry39_error;
  assign entry40_credit_next = entry40_credit | entry40_error;
  assign entry41_search_next = entry41_search | (entry41_search_room & entry41_error);
  assign entry42_search_next = entry42_search | (entry42_search_room & entry42_error);
  assign entry43_search_input_next = entry43_search_input & entry43_error_n;
  assign entry44_credit_next = entry44_credit | entry44_error;
  assign entry45_credit_next = entry45_credit | entry45_error;
  assign entry46_credit_next = entry46_credit | entry46_error;
  assign entry47_search_input_next = entry47_search_input & entry47_error_n;
  assign entry48_mask_0_next = entry48_mask_0 | entry48_error;
  assign entry48_mask_1_next = entry48_mask_1 | entry48_error;
  assign entry48_mask_2_next = entry48_mask_2 | entry48_error;
  assign entry48_mask_3_next = entry48_mask_3 | entry48_error;
  assign entry48_mask_4_next = entry48_mask_4 | entry48_error;
  assign entry48_mask_5_next = entry48_mask_5 | entry48_error;
  assign entry48_mask_6_next = entry48_mask_6 | entry48_error;
  assign entry48_mask_7_next = entry48_mask_7 | entry48_error;
  assign entry49_search_next = entry49_search | (entry49_search_room & entry49_error);
  assign entry50_search_next = entry50_search | (entry50_search_room & entry50_error);
  assign entry51_credit_next = entry51_credit | entry51_error;
  assign entry52_search_next = entry52_search | (entry52_search_room & entry52_error);
  assign entry53_search_next = entry53_search | (entry53_search_room & entry53_error);
  assign entry54_credit_next = entry54_credit | entry54_error;
  assign entry55_credit_next = entry55_credit | entry55_error;
  assign entry56_credit_n_next = entry56_credit_n & ~entry56_error;
  assign entry57_search_input_next = entry57_search_input & entry57_error_n;
  assign entry58_search_next = entry58_search | (entry58_search_room & entry58_error);
  assign entry59_search_next = entry59_search | (entry59_search_room & entry59_error);
  assign entry60_credit_next = entry60_credit | entry60_error;
  assign entry61_credit_next = entry61_credit | entry61_error;
  assign entry62_credit_next = entry62_credit | entry62_error;
  assign entry63_search_input_next = entry63_search_input & entry63_error_n;
  assign entry64_search_next = entry64_search | (entry64_search_room & entry64_error);
  assign entry65_search_next = entry65_search | (entry65_search_room & entry65_error);
  assign entry66_search_next = entry66_search | (entry66_search_room & entry66_error);
  assign entry67_credit_next = entry67_credit | entry67_error;
  assign entry68_credit_next = entry68_credit | entry68_error;
  assign entry69_search_input_next = entry69_search_input & entry69_error_n;
  assign entry70_credit_next = entry70_credit | entry70_error;
  assign entry71_credit_next = entry71_credit | entry71_error;
  assign entry72_search_input_next = entry72_search_input & entry72_error_n;
  assign entry73_search_input_next = entry73_search_input & entry73_error_n;
  assign entry74_search_input_next = entry74_search_input & entry74_error_n;
  assign entry75_search_next = entry75_search | (entry75_search_room & ~entry75_error_n);
  assign entry76_credit_next = entry76_credit | entry76_error;
  assign entry77_credit_next = entry77_credit | entry77_error;
  assign entry78_credit_next = entry78_credit | entry78_error;
  assign entry79_search_input_next = entry79_search_input & entry79_error_n;
  assign entry80_search_next = entry80_search | (entry80_search_room & entry80_error);
  assign entry81_search_next = entry81_search | (entry81_search_room & entry81_error);
  assign entry82_search_next = entry82_search | (entry82_search_room & entry82_error);
  assign entry83_credit_next = entry83_credit | entry83_error;
  assign entry84_search_next = entry84_search | (entry84_search_room & entry84_error);
  assign entry85_search_next = entry85_search | (entry85_search_room & ~entry85_error_n);
  assign entry86_credit_next = entry86_credit | entry86_error;
  assign entry87_credit_next = entry87_credit | entry87_error;
  assign entry88_search_input_next = entry88_search_input & entry88_error_n;
  assign entry89_search_input_next = entry89_search_input & entry89_error_n;
  assign entry90_search_next = entry90_search | (entry90_search_room & ~entry90_error_n);
  assign entry91_search_input_next = entry91_search_input & entry91_error_n;
  assign entry92_credit_next = entry92_credit | entry92_error;
  assign entry93_credit_next = entry93_credit | entry93_error;
  assign entry94_credit_next = entry94_credit | entry94_error;
  assign entry95_search_next = entry95_search | (entry95_search_room & entry95_error);
  assign entry96_search_next = entry96_search | (entry96_search_room & entry96_error);
  assign entry97_search_next = entry97_search | (entry97_search_room & entry97_error);
  assign entry98_search_next = entry98_search | (entry98_search_room & entry98_error);
  assign entry99_search_next = entry99_search | (entry99_search_room & entry99_error);
  assign entry100_search_next = entry100_search | (entry100_search_room & entry100_error);
  assign entry101_search_next = entry101_search | (entry101_search_room & entry101_error);
  assign entry102_credit_next = entry102_credit | entry102_error;
  assign entry103_search_next = entry103_search | (entry103_search_room & entry103_error);
  assign entry104_credit_next = entry104_credit | entry104_error;
  assign entry105_search_input_next = entry105_search_input & entry105_error_n;
  assign entry106_search_input_next = entry106_search_input & entry106_error_n;
  assign entry107_credit_next = entry107_credit | entry107_error;
  assign entry108_credit_next = entry108_credit | entry108_error;
  assign entry109_credit_next = entry109_credit | entry109_error;
  assign entry110_credit_next = entry110_credit | entry110_error;
  assign entry111_search_input_next = entry111_search_input & entry111_error_n;
  assign entry112_search_input_next = entry112_search_input | entry112_error;
  assign entry113_credit_next = entry113_credit | entry113_error;
  assign entry114_search_n_next = entry114_search_n & ~(~entry114_search_room_n & ~entry114_error_n);
  assign entry115_search_n_next = entry115_search_n & ~(~entry115_search_room_n & ~entry115_error_n);
  assign entry116_search_next = entry116_search | (entry116_search_room & entry116_error);
  assign entry117_search_next = entry117_search | (entry117_search_room & entry117_error);
  assign entry118_search_next = entry118_search | (entry118_search_room & entry118_error);
  assign entry119_search_n_next = entry119_search_n & ~(~entry119_search_room_n & ~entry119_error_n);
  assign entry120_search_input_next = entry120_search_input & entry120_error_n;
  assign entry121_search_input_next = entry121_search_input & entry121_error_n;
  assign entry122_search_input_next = entry122_search_input & entry122_error_n;
  assign entry123_search_n_next = entry123_search_n & ~(~entry123_search_room_n & ~entry123_error_n);
  assign entry124_search_input_next = entry124_search_input & entry124_error_n;
  assign entry125_search_input_next = entry125_search_input & entry125_error_n;
  assign entry126_search_input_next = entry126_search_input & entry126_error_n;
  assign entry127_credit_next = entry127_credit | entry127_error;
  assign entry128_search_next = entry128_search | (entry128_search_room & entry128_error);
  assign entry129_search_input_next = entry129_search_input & entry129_error_n;
  assign entry130_search_next = entry130_search | (entry130_search_room & entry130_error);
  assign entry131_search_next = entry131_search | (entry131_search_room & entry131_error);
  assign entry132_search_next = entry132_search | (entry132_search_room & entry132_error);
  assign entry133_credit_next = entry133_credit | entry133_error;
  assign entry134_credit_n_next = entry134_credit_n & ~entry134_error;
  assign entry135_search_next = entry135_search | (entry135_search_room & entry135_error);
  assign entry136_search_n_next = entry136_search_n & ~(~entry136_search_room_n & ~entry136_error_n);
  assign entry137_search_next = entry137_search | (entry137_search_room & entry137_error);
  assign entry138_search_n_next = entry138_search_n & ~(~entry138_search_room_n & ~entry138_error_n);
  assign entry139_search_input_next = entry139_search_input & entry139_error_n;
  assign entry140_search_input_next = entry140_search_input & entry140_error_n;
  assign entry141_search_input_next = entry141_search_input & entry141_error_n;
  assign entry142_search_input_next = entry142_search_input & entry142_error_n;
  assign entry143_search_next = entry143_search | (entry143_search_room & entry143_error);
  assign entry144_search_input_next = entry144_search_input & entry144_error_n;
  assign entry145_search_input_next = entry145_search_input & entry145_error_n;
  assign entry146_search_input_next = entry146_search_input & entry146_error_n;
  assign entry147_search_next = entry147_search | (entry147_search_room & entry147_error);
  assign entry148_search_input_next = entry148_search_input & entry148_error_n;
  assign entry149_search_input_next = entry149_search_input & entry149_error_n;
  assign entry150_search_n_next = entry150_search_n & ~(~entry150_search_room_n & ~entry150_error_n);
  assign entry151_search_next = entry151_search | (entry151_search_room & entry151_error);

endmodule
