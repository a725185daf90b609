# ============================================================================
# connections.tsv : ports of the revision patch on the frozen netlist
# ============================================================================
# Written by tools/revision_patch.py from the routed netlist of the base revision.

clock	clock	u_egress.u_output.poison_valid$_DFFE_PP_/CLK
clock	scheduler_clock	u_egress.poison_busy$_SDFFE_PP0P_/CLK
input	output_reset_n	rebuffer10060/Y
input	credit_reset_n	rebuffer10049/Y
input	scheduler_reset_n	rebuffer10049/Y
input	take_beat	rebuffer9341/Y
input	buffer_ready_n	u_egress.u_output._4054_/Y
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
input	output_valid_d	hold33276/Y
input	output_desc_valid_d	u_egress.u_output._5487_/Y
input	output_data_valid_d	u_egress.u_output._5412_/Y
input	release_landed_d	u_egress._07575_/Y
input	ntf_credit_0	input635/Y
input	credit_return_d_0	u_egress._07082_/Y
input	ntf_credit_1	input636/Y
input	credit_return_d_1	u_egress._07098_/Y
input	ntf_credit_2	input637/Y
input	credit_return_d_2	u_egress._07107_/Y
input	ntf_credit_3	input638/Y
input	credit_return_d_3	u_egress._07099_/Y
input	ntf_credit_4	input639/Y
input	credit_return_d_4	u_egress._07100_/Y
input	ntf_credit_5	input640/Y
input	credit_return_d_5	u_egress._07101_/Y
input	ntf_credit_6	input641/Y
input	credit_return_d_6	u_egress._07102_/Y
input	ntf_credit_7	input642/Y
input	credit_return_d_7	u_egress._07103_/Y
input	poison_busy_d	u_egress._08870_/Y
input	poison_entry_valid_d_0	u_egress._08874_/Y
input	poison_entry_valid_d_1	u_egress._08880_/Y
input	poison_entry_valid_d_2	u_egress._08876_/Y
input	poison_entry_valid_d_3	u_egress._08879_/Y
input	credit_ok_d_0	u_egress._09497_/Y
input	credit_ok_d_1	u_egress._09476_/Y
input	credit_ok_d_2	u_egress._09535_/Y
input	credit_ok_d_3	u_egress._09443_/Y
input	credit_ok_d_4	u_egress._09445_/Y
input	credit_ok_d_5	u_egress._09447_/Y
input	credit_ok_d_6	u_egress._09546_/Y
input	credit_ok_d_7	u_egress._09626_/Y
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
output	credit_ok_next_0	u_egress.credit_ok[0]$_SDFF_PP0_/D
output	credit_ok_next_1	u_egress.credit_ok[1]$_SDFF_PP0_/D
output	credit_ok_next_2	u_egress.credit_ok[2]$_SDFF_PP0_/D
output	credit_ok_next_3	u_egress.credit_ok[3]$_SDFF_PP0_/D
output	credit_ok_next_4	u_egress.credit_ok[4]$_SDFF_PP0_/D
output	credit_ok_next_5	u_egress.credit_ok[5]$_SDFF_PP0_/D
output	credit_ok_next_6	u_egress.credit_ok[6]$_SDFF_PP0_/D
output	credit_ok_next_7	u_egress.credit_ok[7]$_SDFF_PP0_/D
rewire	remap19302/B	remap19302/A
rewire	remap19303/A	remap19303/B
rewire	remap19462/B	remap19462/A
rewire	remap19462/C	remap19462/A
rewire	u_egress._06711_/B	u_egress._06711_/A
rewire	u_egress._06711_/C	u_egress._06711_/A
rewire	u_egress._06746_/A	u_egress._06746_/C
rewire	u_egress._06746_/B	u_egress._06746_/C
rewire	u_tracker._28676_/B	u_tracker._28676_/A
rewire	u_tracker._28677_/A	u_tracker._28677_/B
rewire	u_tracker._28678_/A	u_tracker._28678_/B
rewire	u_tracker._28679_/A	u_tracker._28679_/B
rewire	u_tracker._28680_/B	u_tracker._28680_/A
rewire	u_tracker._28681_/B	u_tracker._28681_/A
rewire	u_tracker._28682_/B	u_tracker._28682_/A
rewire	u_tracker._28683_/A	u_tracker._28683_/B
