# ============================================================================
# connections.tsv : ports of the revision patch on the frozen netlist
# ============================================================================
# Written by tools/revision_patch.py from the routed netlist of the base revision.

clock	clock	u_egress.u_output.poison_valid$_DFFE_PP_/CLK
clock	scheduler_clock	u_egress.poison_busy$_SDFFE_PP0P_/CLK
input	output_reset_n	rebuffer9946/Y
input	credit_reset_n	rebuffer9914/Y
input	scheduler_reset_n	rebuffer9979/Y
input	take_beat	remap15351/Y
input	buffer_ready	u_egress.u_output._3761_/Y
input	skid_valid_n	u_egress.u_output.skid_valid$_DFF_P_/QN
input	skid_tag_n_0	u_egress.u_output.skid_notice[8]$_DFFE_PP_/QN
input	skid_tag_n_1	u_egress.u_output.skid_notice[9]$_DFFE_PP_/QN
input	skid_tag_n_2	u_egress.u_output.skid_notice[10]$_DFFE_PP_/QN
input	skid_tag_n_3	u_egress.u_output.skid_notice[11]$_DFFE_PP_/QN
input	skid_tag_n_4	u_egress.u_output.skid_notice[12]$_DFFE_PP_/QN
input	skid_tag_n_5	u_egress.u_output.skid_notice[13]$_DFFE_PP_/QN
input	skid_tag_n_6	u_egress.u_output.skid_notice[14]$_DFFE_PP_/QN
input	skid_tag_n_7	u_egress.u_output.skid_notice[15]$_DFFE_PP_/QN
input	skid_generation_n_0	u_egress.u_output.skid_notice[16]$_DFFE_PP_/QN
input	skid_generation_n_1	u_egress.u_output.skid_notice[17]$_DFFE_PP_/QN
input	skid_generation_n_2	u_egress.u_output.skid_notice[18]$_DFFE_PP_/QN
input	skid_generation_n_3	u_egress.u_output.skid_notice[19]$_DFFE_PP_/QN
input	transit_valid_n	u_header_store.transit_valid$_SDFF_PP0_/QN
input	transit_tag_n_0	u_header_store.transit_notice[8]$_DFF_P_/QN
input	transit_tag_n_1	u_header_store.transit_notice[9]$_DFF_P_/QN
input	transit_tag_n_2	u_header_store.transit_notice[10]$_DFF_P_/QN
input	transit_tag_n_3	u_header_store.transit_notice[11]$_DFF_P_/QN
input	transit_tag_n_4	u_header_store.transit_notice[12]$_DFF_P_/QN
input	transit_tag_n_5	u_header_store.transit_notice[13]$_DFF_P_/QN
input	transit_tag_n_6	u_header_store.transit_notice[14]$_DFF_P_/QN
input	transit_tag_n_7	u_header_store.transit_notice[15]$_DFF_P_/QN
input	transit_generation_n_0	u_header_store.transit_notice[16]$_DFF_P_/QN
input	transit_generation_n_1	u_header_store.transit_notice[17]$_DFF_P_/QN
input	transit_generation_n_2	u_header_store.transit_notice[18]$_DFF_P_/QN
input	transit_generation_n_3	u_header_store.transit_notice[19]$_DFF_P_/QN
input	within_notice_n	u_egress.u_output.within_notice$_DFFE_PP_/QN
input	poison_valid_n	u_egress.u_output.poison_valid$_DFFE_PP_/QN
input	poison_tag_n_0	u_egress.u_output.poison_held_tag[0]$_DFFE_PP_/QN
input	poison_tag_n_1	u_egress.u_output.poison_held_tag[1]$_DFFE_PP_/QN
input	poison_tag_n_2	u_egress.u_output.poison_held_tag[2]$_DFFE_PP_/QN
input	poison_tag_n_3	u_egress.u_output.poison_held_tag[3]$_DFFE_PP_/QN
input	poison_tag_n_4	u_egress.u_output.poison_held_tag[4]$_DFFE_PP_/QN
input	poison_tag_n_5	u_egress.u_output.poison_held_tag[5]$_DFFE_PP_/QN
input	poison_tag_n_6	u_egress.u_output.poison_held_tag[6]$_DFFE_PP_/QN
input	poison_tag_n_7	u_egress.u_output.poison_held_tag[7]$_DFFE_PP_/QN
input	poison_generation_n_0	u_egress.u_output.poison_held_generation[0]$_DFFE_PP_/QN
input	poison_generation_n_1	u_egress.u_output.poison_held_generation[1]$_DFFE_PP_/QN
input	poison_generation_n_2	u_egress.u_output.poison_held_generation[2]$_DFFE_PP_/QN
input	poison_generation_n_3	u_egress.u_output.poison_held_generation[3]$_DFFE_PP_/QN
input	poison_group_n_0	u_egress.u_output.poison_held_group[0]$_DFFE_PP_/QN
input	poison_group_n_1	u_egress.u_output.poison_held_group[1]$_DFFE_PP_/QN
input	poison_group_n_2	u_egress.u_output.poison_held_group[2]$_DFFE_PP_/QN
input	message_stage_valid_n	u_egress.message_stage_valid$_SDFF_PP0_/QN
input	message_stage_poison_n	u_egress.message_stage_poison$_SDFF_PP0_/QN
input	commit_stage_valid_n	u_egress.commit_stage_valid$_SDFFE_PP0P_/QN
input	read_space_n_0	u_egress.read_space[0]$_SDFF_PP0_/QN
input	read_space_n_1	u_egress.read_space[1]$_SDFF_PP1_/QN
input	read_space_n_2	u_egress.read_space[2]$_SDFF_PP1_/QN
input	output_data_valid_n	u_egress.u_output.output_data_valid$_DFFE_PP_/QN
input	output_valid_d	u_egress.u_output._5208_/Y
input	output_desc_valid_d	remap19873/Y
input	output_data_valid_d	u_egress.u_output._5215_/Y
input	release_landed_d	u_egress._07977_/Y
input	ntf_credit_0	input635/Y
input	credit_return_d_0	u_egress._08809_/Y
input	ntf_credit_1	input636/Y
input	credit_return_d_1	u_egress._07971_/Y
input	ntf_credit_2	input637/Y
input	credit_return_d_2	u_egress._07972_/Y
input	ntf_credit_3	input638/Y
input	credit_return_d_3	u_egress._07973_/Y
input	ntf_credit_4	input639/Y
input	credit_return_d_4	u_egress._08810_/Y
input	ntf_credit_5	input640/Y
input	credit_return_d_5	u_egress._07974_/Y
input	ntf_credit_6	input641/Y
input	credit_return_d_6	hold29741/Y
input	ntf_credit_7	input642/Y
input	credit_return_d_7	u_egress._07976_/Y
input	poison_busy_d	u_egress._08020_/Y
input	poison_entry_valid_d_0	u_egress._08128_/Y
input	poison_entry_valid_d_1	u_egress._08129_/Y
input	poison_entry_valid_d_2	u_egress._08033_/Y
input	poison_entry_valid_d_3	u_egress._08130_/Y
input	credit_low_0	rebuffer9899/Y
input	credit_ok_d_0	remap20010/Y
input	credit_ok_d_1	remap19315/Y
input	credit_ok_d_2	u_egress._09264_/Y
input	credit_ok_d_4	u_egress._09420_/Y
input	credit_ok_d_5	remap20006/Y
input	credit_ok_d_6	remap20001/Y
input	credit_ok_d_7	remap20014/Y
output	output_valid_next	u_egress.u_output.output_valid$_DFFE_PP_/D
output	output_desc_valid_next	u_egress.u_output.output_desc_valid$_DFFE_PP_/D
output	output_data_valid_next	u_egress.u_output.output_data_valid$_DFFE_PP_/D
output	release_landed_next	u_egress.release_landed$_SDFF_PP0_/D
output	credit_return_next_0	u_egress.credit_return[0]$_SDFF_PP0_/D
output	credit_return_next_1	u_egress.credit_return[1]$_SDFF_PP0_/D
output	credit_return_next_2	u_egress.credit_return[2]$_SDFF_PP0_/D
output	credit_return_next_3	u_egress.credit_return[3]$_SDFF_PP0_/D
output	credit_return_next_4	u_egress.credit_return[4]$_SDFF_PP0_/D
output	credit_return_next_5	u_egress.credit_return[5]$_SDFF_PP0_/D
output	credit_return_next_6	u_egress.credit_return[6]$_SDFF_PP0_/D
output	credit_return_next_7	u_egress.credit_return[7]$_SDFF_PP0_/D
output	credit_low_0_next	u_egress._09293_/A2
output	credit_low_0_next	u_egress._09293_/B1
output	credit_ok_next_0	u_egress.credit_ok[0]$_SDFF_PP0_/D
output	credit_ok_next_1	u_egress.credit_ok[1]$_SDFF_PP0_/D
output	credit_ok_next_2	u_egress.credit_ok[2]$_SDFF_PP0_/D
output	credit_ok_next_4	u_egress.credit_ok[4]$_SDFF_PP0_/D
output	credit_ok_next_5	u_egress.credit_ok[5]$_SDFF_PP0_/D
output	credit_ok_next_6	u_egress.credit_ok[6]$_SDFF_PP0_/D
output	credit_ok_next_7	u_egress.credit_ok[7]$_SDFF_PP0_/D
rewire	u_egress._06442_/A	u_egress._06442_/C
rewire	u_egress._06442_/B	u_egress._06442_/C
rewire	u_egress._06740_/A	u_egress._06740_/B
rewire	u_egress._06740_/C	u_egress._06740_/B
rewire	u_egress._06740_/D	u_egress._06740_/B
rewire	u_egress._06750_/A	u_egress._06750_/C
rewire	u_egress._06750_/B	u_egress._06750_/C
rewire	u_egress._06752_/B	u_egress._06752_/A
rewire	u_egress._06752_/C	u_egress._06752_/A
rewire	u_tracker._30356_/B	u_tracker._30356_/A
rewire	u_tracker._30346_/A	u_tracker._30346_/B
rewire	u_tracker._30347_/B	u_tracker._30347_/A
rewire	u_tracker._30348_/A	u_tracker._30348_/B
rewire	u_tracker._30345_/B	u_tracker._30345_/A
rewire	u_tracker._30349_/B	u_tracker._30349_/A
rewire	u_tracker._30350_/B	u_tracker._30350_/A
rewire	u_tracker._35584_/A	u_tracker._35584_/B
