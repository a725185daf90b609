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
  input  logic buffer_ready_n,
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
  output logic credit_ok_next_7
);

  // -------------------------------------------------------------------------
  // Kill window, refund and credit hold
  // -------------------------------------------------------------------------
  logic credit_open;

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
    .buffer_ready_n (buffer_ready_n),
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
    .credit_open (credit_open),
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
    .poison_entry_valid_d ({poison_entry_valid_d_3, poison_entry_valid_d_2, poison_entry_valid_d_1, poison_entry_valid_d_0})
  );

  // -------------------------------------------------------------------------
  // Credit hold on the credit flags
  // -------------------------------------------------------------------------
  assign credit_ok_next_0 = credit_ok_d_0 & credit_open;
  assign credit_ok_next_1 = credit_ok_d_1 & credit_open;
  assign credit_ok_next_2 = credit_ok_d_2 & credit_open;
  assign credit_ok_next_3 = credit_ok_d_3 & credit_open;
  assign credit_ok_next_4 = credit_ok_d_4 & credit_open;
  assign credit_ok_next_5 = credit_ok_d_5 & credit_open;
  assign credit_ok_next_6 = credit_ok_d_6 & credit_open;
  assign credit_ok_next_7 = credit_ok_d_7 & credit_open;

endmodule
