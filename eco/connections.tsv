# ============================================================================
# connections.tsv : ports of the revision patch on the frozen netlist
# ============================================================================
# Written by tools/revision_patch.py from the routed netlist of the base revision.

clock	clock	u_egress.u_output.poison_valid$_DFFE_PP_/CLK
clock	scheduler_clock	u_egress.poison_busy$_SDFFE_PP0P_/CLK
input	output_reset_n	rebuffer10744/Y
input	credit_reset_n	rebuffer10843/Y
input	scheduler_reset_n	rebuffer12028/Y
input	take_beat	rebuffer9979/Y
input	buffer_ready	u_egress.u_output._4929_/Y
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
input	output_valid_d	hold47723/Y
input	output_desc_valid_d	u_egress.u_output._5459_/Y
input	output_data_valid_d	u_egress.u_output._5461_/Y
input	release_landed_d	u_egress._06363_/Y
input	ntf_credit_0	input635/Y
input	credit_return_d_0	u_egress._06359_/Y
input	ntf_credit_1	rebuffer13959/Y
input	credit_return_d_1	u_egress._06943_/Y
input	ntf_credit_2	input637/Y
input	credit_return_d_2	u_egress._06944_/Y
input	ntf_credit_3	rebuffer15431/Y
input	credit_return_d_3	hold42622/Y
input	ntf_credit_4	input639/Y
input	credit_return_d_4	hold45938/Y
input	ntf_credit_5	rebuffer13960/Y
input	credit_return_d_5	u_egress._07235_/Y
input	ntf_credit_6	input641/Y
input	credit_return_d_6	u_egress._06361_/Y
input	ntf_credit_7	input642/Y
input	credit_return_d_7	hold42676/Y
input	poison_busy_d	u_egress._08033_/Y
input	poison_entry_valid_d_0	u_egress._08036_/Y
input	poison_entry_valid_d_1	u_egress._08038_/Y
input	poison_entry_valid_d_2	u_egress._08683_/Y
input	poison_entry_valid_d_3	u_egress._08685_/Y
input	credit_ok_d_0	u_egress._08990_/Y
input	credit_ok_d_1	u_egress._09138_/Y
input	credit_ok_d_2	u_egress._09356_/Y
input	credit_ok_d_3	u_egress._09087_/Y
input	credit_ok_d_4	u_egress._09121_/Y
input	credit_ok_d_5	u_egress._09208_/Y
input	credit_ok_d_6	u_egress._09291_/Y
input	credit_ok_d_7	u_egress._09159_/Y
input	entry0_search_room	u_tracker._28370_/Y
input	entry0_error_n	u_tracker.g_entry[0].u_entry.error_seen$_SDFF_PP0_/QN
input	entry0_search	u_tracker._33911_/Y
input	entry0_search_n	rebuffer38721/Y
input	entry1_search_room	u_tracker._28729_/Y
input	entry1_error	u_tracker._24473_/Y
input	entry1_search	u_tracker._33913_/Y
input	entry2_credit	u_tracker._33914_/Y
input	entry2_error	u_tracker._25220_/Y
input	entry4_credit	u_tracker._28698_/Y
input	entry4_error	u_tracker._25223_/Y
input	entry5_search_room	u_tracker._31246_/Y
input	entry5_error	u_tracker._26103_/Y
input	entry5_search	u_tracker._33958_/Y
input	entry6_credit	u_tracker._28703_/Y
input	entry6_error	u_tracker._24487_/Y
input	entry7_credit	u_tracker._28338_/Y
input	entry7_error	u_tracker._26108_/Y
input	entry8_error_n	u_tracker.g_entry[8].u_entry.error_seen$_SDFF_PP0_/QN
input	entry8_search_input	u_tracker._28344_/Y
input	entry9_search_room	u_tracker._28377_/Y
input	entry9_error	u_tracker._25225_/Y
input	entry9_search	u_tracker._34932_/Y
input	entry10_search_room	u_tracker._34934_/Y
input	entry10_error	u_tracker._25563_/Y
input	entry10_search	u_tracker._34935_/Y
input	entry11_error_n	u_tracker.g_entry[11].u_entry.error_seen$_SDFF_PP0_/QN
input	entry11_search_input	u_tracker._34385_/Y
input	entry12_credit	u_tracker._29348_/Y
input	entry12_error	u_tracker._25567_/Y
input	entry13_credit	u_tracker._29343_/Y
input	entry13_error	u_tracker._26117_/Y
input	entry14_credit	u_tracker._37249_/Y
input	entry14_error	u_tracker._25227_/Y
input	entry15_error_n	u_tracker.g_entry[15].u_entry.error_seen$_SDFF_PP0_/QN
input	entry15_search_input	u_tracker._29337_/Y
input	entry16_error	u_tracker._26124_/Y
input	entry16_mask_0	rebuffer5474/Y
input	entry16_mask_1	rebuffer38475/Y
input	entry16_mask_2	rebuffer25067/Y
input	entry16_mask_3	rebuffer14061/Y
input	entry16_mask_4	rebuffer20594/Y
input	entry16_mask_5	rebuffer38445/Y
input	entry16_mask_6	rebuffer17758/Y
input	entry16_mask_7	rebuffer15916/Y
input	entry18_search_room	u_tracker._34387_/Y
input	entry18_error	u_tracker._25577_/Y
input	entry18_search	u_tracker._37724_/Y
input	entry19_credit	u_tracker._30792_/Y
input	entry19_error	u_tracker._26135_/Y
input	entry20_credit	u_tracker._37717_/Y
input	entry20_error	u_tracker._26138_/Y
input	entry21_search_room	u_tracker._37810_/Y
input	entry21_error	u_tracker._26142_/Y
input	entry21_search	u_tracker._37811_/Y
input	entry22_credit	remap39164/Y
input	entry22_error	u_tracker._25584_/Y
input	entry23_credit	remap21092/Y
input	entry23_error	u_tracker._26148_/Y
input	entry24_credit_n	u_tracker._30812_/Y
input	entry24_error	u_tracker._26529_/Y
input	entry25_error_n	u_tracker.g_entry[25].u_entry.error_seen$_SDFF_PP0_/QN
input	entry25_mask_0	rebuffer25067/Y
input	entry25_mask_1	rebuffer14061/Y
input	entry25_mask_2	rebuffer20594/Y
input	entry25_mask_3	rebuffer20588/Y
input	entry25_mask_4	rebuffer17758/Y
input	entry25_mask_5	rebuffer15916/Y
input	entry25_mask_6	rebuffer38479/Y
input	entry25_mask_7	rebuffer20062/Y
input	entry26_error_n	u_tracker.g_entry[26].u_entry.error_seen$_SDFF_PP0_/QN
input	entry26_search_input	u_tracker._30819_/Y
input	entry27_error_n	u_tracker.g_entry[27].u_entry.error_seen$_SDFF_PP0_/QN
input	entry27_search_input	u_tracker._30826_/Y
input	entry28_credit	remap21127/Y
input	entry28_error	u_tracker._26533_/Y
input	entry29_credit	u_tracker._30833_/Y
input	entry29_error	u_tracker._26534_/Y
input	entry30_credit	u_tracker._29364_/Y
input	entry30_error	u_tracker._25591_/Y
input	entry31_error_n	u_tracker.g_entry[31].u_entry.error_seen$_SDFF_PP0_/QN
input	entry31_search_input	u_tracker._34913_/Y
input	entry32_search_room	u_tracker._32358_/Y
input	entry32_error	u_tracker._26768_/Y
input	entry32_search	u_tracker._36057_/Y
input	entry33_search_room	u_tracker._32398_/Y
input	entry33_error	u_tracker._26773_/Y
input	entry33_search	u_tracker._36059_/Y
input	entry34_search_room	u_tracker._32407_/Y
input	entry34_error	u_tracker._26778_/Y
input	entry34_search	u_tracker._36061_/Y
input	entry35_credit	u_tracker._32215_/Y
input	entry35_error	u_tracker._27242_/Y
input	entry36_search_room	u_tracker._32416_/Y
input	entry36_error	u_tracker._26785_/Y
input	entry36_search	u_tracker._38958_/Y
input	entry37_search_room	u_tracker._32422_/Y
input	entry37_error	u_tracker._26790_/Y
input	entry37_search	u_tracker._36068_/Y
input	entry38_credit	u_tracker._32225_/Y
input	entry38_error	u_tracker._27245_/Y
input	entry39_credit	u_tracker._31453_/Y
input	entry39_error	u_tracker._26798_/Y
input	entry40_credit	u_tracker._36000_/Y
input	entry40_error	u_tracker._26802_/Y
input	entry41_search_room	u_tracker._32442_/Y
input	entry41_error	u_tracker._27247_/Y
input	entry41_search	u_tracker._36072_/Y
input	entry42_search_room	u_tracker._36074_/Y
input	entry42_error	u_tracker._26536_/Y
input	entry42_search	u_tracker._36075_/Y
input	entry43_error_n	u_tracker.g_entry[43].u_entry.error_seen$_SDFF_PP0_/QN
input	entry43_search_input	u_tracker._36004_/Y
input	entry44_credit	u_tracker._31476_/Y
input	entry44_error	u_tracker._26811_/Y
input	entry45_credit	u_tracker._31481_/Y
input	entry45_error	u_tracker._26539_/Y
input	entry46_credit	u_tracker._31486_/Y
input	entry46_error	u_tracker._27256_/Y
input	entry47_error_n	u_tracker.g_entry[47].u_entry.error_seen$_SDFF_PP0_/QN
input	entry47_search_input	u_tracker._31471_/Y
input	entry48_error	u_tracker._24502_/Y
input	entry48_mask_0	rebuffer5471/Y
input	entry48_mask_1	rebuffer38471/Y
input	entry48_mask_2	rebuffer5415/Y
input	entry48_mask_3	rebuffer17718/Y
input	entry48_mask_4	rebuffer39570/Y
input	entry48_mask_5	rebuffer38442/Y
input	entry48_mask_6	rebuffer5398/Y
input	entry48_mask_7	rebuffer15915/Y
input	entry49_search_room	u_tracker._28023_/Y
input	entry49_error	u_tracker._24507_/Y
input	entry49_search	u_tracker._33578_/Y
input	entry50_search_room	u_tracker._28011_/Y
input	entry50_error	u_tracker._24512_/Y
input	entry50_search	u_tracker._33564_/Y
input	entry51_credit	u_tracker._27859_/Y
input	entry51_error	u_tracker._24516_/Y
input	entry52_search_room	u_tracker._28017_/Y
input	entry52_error	u_tracker._24523_/Y
input	entry52_search	u_tracker._33568_/Y
input	entry53_search_room	u_tracker._28014_/Y
input	entry53_error	u_tracker._24528_/Y
input	entry53_search	u_tracker._33566_/Y
input	entry54_credit	u_tracker._27872_/Y
input	entry54_error	u_tracker._24534_/Y
input	entry55_credit	u_tracker._27877_/Y
input	entry55_error	u_tracker._24538_/Y
input	entry56_credit_n	u_tracker._27884_/Y
input	entry56_error	u_tracker._24543_/Y
input	entry57_error_n	u_tracker.g_entry[57].u_entry.error_seen$_SDFF_PP0_/QN
input	entry57_search_input	u_tracker._27891_/Y
input	entry58_search_room	u_tracker._28028_/Y
input	entry58_error	u_tracker._24552_/Y
input	entry58_search	u_tracker._33591_/Y
input	entry59_search_room	u_tracker._29028_/Y
input	entry59_error	u_tracker._24556_/Y
input	entry59_search	u_tracker._33973_/Y
input	entry60_credit	u_tracker._28714_/Y
input	entry60_error	u_tracker._24559_/Y
input	entry61_credit	u_tracker._28709_/Y
input	entry61_error	u_tracker._25235_/Y
input	entry62_credit	u_tracker._28719_/Y
input	entry62_error	u_tracker._24564_/Y
input	entry63_error_n	u_tracker.g_entry[63].u_entry.error_seen$_SDFF_PP0_/QN
input	entry63_search_input	u_tracker._33461_/Y
input	entry64_search_room	u_tracker._33358_/Y
input	entry64_error	u_tracker._23752_/Y
input	entry64_search	u_tracker._33359_/Y
input	entry65_search_room	u_tracker._31613_/Y
input	entry65_error	u_tracker._26818_/Y
input	entry65_search	u_tracker._33361_/Y
input	entry66_search_room	u_tracker._31618_/Y
input	entry66_error	u_tracker._26823_/Y
input	entry66_search	u_tracker._33364_/Y
input	entry67_credit	u_tracker._23833_/Y
input	entry67_error	u_tracker._26825_/Y
input	entry68_credit	u_tracker._23838_/Y
input	entry68_error	u_tracker._26176_/Y
input	entry69_error_n	u_tracker.g_entry[69].u_entry.error_seen$_SDFF_PP0_/QN
input	entry69_search_input	u_tracker._23845_/Y
input	entry70_credit	u_tracker._23850_/Y
input	entry70_error	u_tracker._27267_/Y
input	entry71_credit	u_tracker._23855_/Y
input	entry71_error	u_tracker._26830_/Y
input	entry72_error_n	u_tracker.g_entry[72].u_entry.error_seen$_SDFF_PP0_/QN
input	entry72_search_input	u_tracker._23862_/Y
input	entry73_error_n	u_tracker.g_entry[73].u_entry.error_seen$_SDFF_PP0_/QN
input	entry73_search_input	u_tracker._23869_/Y
input	entry74_error_n	u_tracker.g_entry[74].u_entry.error_seen$_SDFF_PP0_/QN
input	entry74_search_input	u_tracker._23876_/Y
input	entry75_search_room	u_tracker._33385_/Y
input	entry75_error_n	u_tracker.g_entry[75].u_entry.error_seen$_SDFF_PP0_/QN
input	entry75_search	u_tracker._33386_/Y
input	entry76_credit	u_tracker._29139_/Y
input	entry76_error	u_tracker._23767_/Y
input	entry77_credit	u_tracker._34370_/Y
input	entry77_error	u_tracker._23968_/Y
input	entry78_credit	u_tracker._29381_/Y
input	entry78_error	u_tracker._26185_/Y
input	entry79_error_n	u_tracker.g_entry[79].u_entry.error_seen$_SDFF_PP0_/QN
input	entry79_search_input	u_tracker._29368_/Y
input	entry80_search_room	u_tracker._34328_/Y
input	entry80_error	u_tracker._25609_/Y
input	entry80_search	u_tracker._35219_/Y
input	entry81_search_room	u_tracker._29616_/Y
input	entry81_error	u_tracker._26188_/Y
input	entry81_search	u_tracker._34391_/Y
input	entry82_search_room	u_tracker._29620_/Y
input	entry82_error	u_tracker._25614_/Y
input	entry82_search	u_tracker._34392_/Y
input	entry83_credit	u_tracker._29398_/Y
input	entry83_error	u_tracker._25617_/Y
input	entry84_search_room	u_tracker._29629_/Y
input	entry84_error	u_tracker._26191_/Y
input	entry84_search	u_tracker._34394_/Y
input	entry85_search_room	u_tracker._29635_/Y
input	entry85_error_n	u_tracker.g_entry[85].u_entry.error_seen$_SDFF_PP0_/QN
input	entry85_search	u_tracker._34396_/Y
input	entry86_credit	u_tracker._29411_/Y
input	entry86_error	u_tracker._25629_/Y
input	entry87_credit	u_tracker._29416_/Y
input	entry87_error	u_tracker._25632_/Y
input	entry88_error_n	u_tracker.g_entry[88].u_entry.error_seen$_SDFF_PP0_/QN
input	entry88_search_input	u_tracker._29420_/Y
input	entry89_error_n	u_tracker.g_entry[89].u_entry.error_seen$_SDFF_PP0_/QN
input	entry89_search_input	u_tracker._35217_/Y
input	entry90_search_room	u_tracker._29657_/Y
input	entry90_error_n	u_tracker.g_entry[90].u_entry.error_seen$_SDFF_PP0_/QN
input	entry90_search	u_tracker._34407_/Y
input	entry91_error_n	u_tracker.g_entry[91].u_entry.error_seen$_SDFF_PP0_/QN
input	entry91_search_input	u_tracker._37250_/Y
input	entry92_credit	u_tracker._29441_/Y
input	entry92_error	u_tracker._26203_/Y
input	entry93_credit	u_tracker._29446_/Y
input	entry93_error	u_tracker._26206_/Y
input	entry94_credit	u_tracker._29455_/Y
input	entry94_error	u_tracker._26210_/Y
input	entry95_search_room	u_tracker._29674_/Y
input	entry95_error	u_tracker._26213_/Y
input	entry95_search	u_tracker._34415_/Y
input	entry96_search_room	u_tracker._31640_/Y
input	entry96_error	u_tracker._27273_/Y
input	entry96_search	u_tracker._35552_/Y
input	entry97_search_room	u_tracker._35555_/Y
input	entry97_error	u_tracker._26840_/Y
input	entry97_search	u_tracker._35556_/Y
input	entry98_search_room	u_tracker._31647_/Y
input	entry98_error	u_tracker._27276_/Y
input	entry98_search	u_tracker._35558_/Y
input	entry99_search_room	u_tracker._31652_/Y
input	entry99_error	u_tracker._27278_/Y
input	entry99_search	u_tracker._35560_/Y
input	entry100_search_room	u_tracker._31657_/Y
input	entry100_error	u_tracker._26850_/Y
input	entry100_search	u_tracker._38687_/Y
input	entry101_search_room	u_tracker._31662_/Y
input	entry101_error	u_tracker._26854_/Y
input	entry101_search	u_tracker._35563_/Y
input	entry102_credit	u_tracker._31511_/Y
input	entry102_error	u_tracker._26858_/Y
input	entry103_search_room	u_tracker._31672_/Y
input	entry103_error	u_tracker._26862_/Y
input	entry103_search	u_tracker._35567_/Y
input	entry104_credit	u_tracker._31520_/Y
input	entry104_error	u_tracker._27284_/Y
input	entry105_error_n	u_tracker.g_entry[105].u_entry.error_seen$_SDFF_PP0_/QN
input	entry105_search_input	u_tracker._31524_/Y
input	entry106_error_n	u_tracker.g_entry[106].u_entry.error_seen$_SDFF_PP0_/QN
input	entry106_search_input	u_tracker._31539_/Y
input	entry107_credit	u_tracker._31532_/Y
input	entry107_error	u_tracker._26877_/Y
input	entry108_credit	u_tracker._31544_/Y
input	entry108_error	u_tracker._27290_/Y
input	entry109_credit	u_tracker._31549_/Y
input	entry109_error	u_tracker._26544_/Y
input	entry110_credit	u_tracker._31561_/Y
input	entry110_error	u_tracker._27294_/Y
input	entry111_error_n	u_tracker.g_entry[111].u_entry.error_seen$_SDFF_PP0_/QN
input	entry111_search_input	u_tracker._31553_/Y
input	entry112_error	u_tracker._27299_/Y
input	entry112_search_input	u_tracker._32235_/Y
input	entry113_credit	u_tracker._32134_/Y
input	entry113_error	u_tracker._27301_/Y
input	entry114_search_room_n	u_tracker._32469_/Y
input	entry114_error_n	u_tracker.g_entry[114].u_entry.error_seen$_SDFF_PP0_/QN
input	entry114_search_n	u_tracker._36080_/Y
input	entry115_search_room_n	u_tracker._32473_/Y
input	entry115_error_n	u_tracker.g_entry[115].u_entry.error_seen$_SDFF_PP0_/QN
input	entry115_search_n	u_tracker._36082_/Y
input	entry116_search_room	u_tracker._32477_/Y
input	entry116_error	u_tracker._26907_/Y
input	entry116_search	u_tracker._35404_/Y
input	entry117_search_room	u_tracker._35428_/Y
input	entry117_error	u_tracker._26911_/Y
input	entry117_search	u_tracker._35429_/Y
input	entry118_search_room	remap19876/Y
input	entry118_error	u_tracker._26916_/Y
input	entry118_search	u_tracker._35499_/Y
input	entry119_search_room_n	u_tracker._32495_/Y
input	entry119_error_n	u_tracker.g_entry[119].u_entry.error_seen$_SDFF_PP0_/QN
input	entry119_search_n	u_tracker._32496_/Y
input	entry120_error_n	u_tracker.g_entry[120].u_entry.error_seen$_SDFF_PP0_/QN
input	entry120_search_input	u_tracker._32503_/Y
input	entry121_error_n	u_tracker.g_entry[121].u_entry.error_seen$_SDFF_PP0_/QN
input	entry121_search_input	u_tracker._32516_/Y
input	entry122_error_n	u_tracker.g_entry[122].u_entry.error_seen$_SDFF_PP0_/QN
input	entry122_search_input	u_tracker._32530_/Y
input	entry123_search_room_n	u_tracker._35395_/Y
input	entry123_error_n	u_tracker.g_entry[123].u_entry.error_seen$_SDFF_PP0_/QN
input	entry123_search_n	u_tracker._35396_/Y
input	entry124_error_n	u_tracker.g_entry[124].u_entry.error_seen$_SDFF_PP0_/QN
input	entry124_search_input	u_tracker._32564_/Y
input	entry125_error_n	u_tracker.g_entry[125].u_entry.error_seen$_SDFF_PP0_/QN
input	entry125_search_input	u_tracker._32557_/Y
input	entry126_error_n	u_tracker.g_entry[126].u_entry.error_seen$_SDFF_PP0_/QN
input	entry126_search_input	u_tracker._32550_/Y
input	entry127_credit	u_tracker._32573_/Y
input	entry127_error	u_tracker._27333_/Y
input	entry128_search_room	u_tracker._28031_/Y
input	entry128_error	u_tracker._24054_/Y
input	entry128_search	u_tracker._28032_/Y
input	entry129_error_n	u_tracker.g_entry[129].u_entry.error_seen$_SDFF_PP0_/QN
input	entry129_search_input	u_tracker._27917_/Y
input	entry130_search_room	u_tracker._28038_/Y
input	entry130_error	u_tracker._24571_/Y
input	entry130_search	u_tracker._28039_/Y
input	entry131_search_room	u_tracker._33514_/Y
input	entry131_error	u_tracker._24576_/Y
input	entry131_search	u_tracker._33515_/Y
input	entry132_search_room	u_tracker._27781_/Y
input	entry132_error	u_tracker._24065_/Y
input	entry132_search	u_tracker._33478_/Y
input	entry133_credit	u_tracker._28386_/Y
input	entry133_error	u_tracker._24069_/Y
input	entry134_credit_n	u_tracker._28050_/Y
input	entry134_error	u_tracker._24580_/Y
input	entry135_search_room	u_tracker._29051_/Y
input	entry135_error	u_tracker._24584_/Y
input	entry135_search	u_tracker._29052_/Y
input	entry136_search_room_n	u_tracker._27787_/Y
input	entry136_error_n	u_tracker.g_entry[136].u_entry.error_seen$_SDFF_PP0_/QN
input	entry136_search_n	u_tracker._33459_/Y
input	entry137_search_room	u_tracker._34105_/Y
input	entry137_error	u_tracker._24078_/Y
input	entry137_search	u_tracker._34106_/Y
input	entry138_search_room_n	u_tracker._27786_/Y
input	entry138_error_n	u_tracker.g_entry[138].u_entry.error_seen$_SDFF_PP0_/QN
input	entry138_search_n	u_tracker._33457_/Y
input	entry139_error_n	u_tracker.g_entry[139].u_entry.error_seen$_SDFF_PP0_/QN
input	entry139_search_input	u_tracker._28398_/Y
input	entry140_error_n	u_tracker.g_entry[140].u_entry.error_seen$_SDFF_PP0_/QN
input	entry140_search_input	u_tracker._28768_/Y
input	entry141_error_n	u_tracker.g_entry[141].u_entry.error_seen$_SDFF_PP0_/QN
input	entry141_search_input	u_tracker._29056_/Y
input	entry142_error_n	u_tracker.g_entry[142].u_entry.error_seen$_SDFF_PP0_/QN
input	entry142_search_input	u_tracker._28775_/Y
input	entry143_search_room	u_tracker._29068_/Y
input	entry143_error	u_tracker._25265_/Y
input	entry143_search	u_tracker._34167_/Y
input	entry144_error_n	u_tracker.g_entry[144].u_entry.error_seen$_SDFF_PP0_/QN
input	entry144_search_input	u_tracker._29686_/Y
input	entry145_error_n	u_tracker.g_entry[145].u_entry.error_seen$_SDFF_PP0_/QN
input	entry145_search_input	u_tracker._29698_/Y
input	entry146_error_n	u_tracker.g_entry[146].u_entry.error_seen$_SDFF_PP0_/QN
input	entry146_search_input	u_tracker._29725_/Y
input	entry147_search_room	u_tracker._29739_/Y
input	entry147_error	u_tracker._25666_/Y
input	entry147_search	u_tracker._29740_/Y
input	entry148_error_n	u_tracker.g_entry[148].u_entry.error_seen$_SDFF_PP0_/QN
input	entry148_search_input	u_tracker._29709_/Y
input	entry149_error_n	u_tracker.g_entry[149].u_entry.error_seen$_SDFF_PP0_/QN
input	entry149_search_input	u_tracker._29746_/Y
input	entry150_search_room_n	u_tracker._29768_/Y
input	entry150_error_n	u_tracker.g_entry[150].u_entry.error_seen$_SDFF_PP0_/QN
input	entry150_search_n	u_tracker._29769_/Y
input	entry151_search_room	u_tracker._29778_/Y
input	entry151_error	u_tracker._25682_/Y
input	entry151_search	u_tracker._29779_/Y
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
output	entry0_search_next	remap21281/A
output	entry0_search_next	u_tracker._33912_/A
output	entry0_search_next	u_tracker._37808_/A
output	entry0_search_n_next	u_tracker._37913_/B
output	entry0_search_n_next	u_tracker._40704_/C2
output	entry0_search_n_next	u_tracker._40705_/C2
output	entry0_search_n_next	u_tracker._40706_/C2
output	entry0_search_n_next	u_tracker._40707_/C2
output	entry0_search_n_next	u_tracker._40708_/B1
output	entry0_search_n_next	u_tracker._40709_/C2
output	entry0_search_n_next	u_tracker._40710_/A3
output	entry0_search_n_next	u_tracker._40719_/C2
output	entry0_search_n_next	u_tracker._40720_/C2
output	entry0_search_n_next	u_tracker._40721_/C2
output	entry1_search_next	remap21281/B
output	entry1_search_next	u_tracker._34188_/B
output	entry1_search_next	u_tracker._37808_/B
output	entry1_search_next	u_tracker._37913_/A1
output	entry2_credit_next	u_tracker._34177_/B
output	entry4_credit_next	u_tracker._33915_/A
output	entry5_search_next	remap39205/A
output	entry5_search_next	u_tracker._33959_/A
output	entry5_search_next	u_tracker._37903_/B
output	entry5_search_next	u_tracker._40745_/B2
output	entry6_credit_next	u_tracker._28911_/A
output	entry7_credit_next	u_tracker._34929_/A
output	entry8_search_input_next	u_tracker._37160_/B1
output	entry9_search_next	u_tracker._34933_/A
output	entry9_search_next	u_tracker._38296_/C
output	entry10_search_next	remap39273/C
output	entry10_search_next	u_tracker._34936_/A
output	entry11_search_input_next	u_tracker._37721_/B1
output	entry12_credit_next	u_tracker._34890_/B
output	entry13_credit_next	u_tracker._29562_/B
output	entry14_credit_next	u_tracker._38262_/B
output	entry15_search_input_next	u_tracker._34888_/B1
output	entry16_mask_0_next	u_tracker._30773_/A2
output	entry16_mask_1_next	u_tracker._30773_/B2
output	entry16_mask_2_next	u_tracker._30774_/A2
output	entry16_mask_3_next	u_tracker._30774_/B2
output	entry16_mask_4_next	u_tracker._30775_/A2
output	entry16_mask_5_next	u_tracker._30775_/B2
output	entry16_mask_6_next	u_tracker._30776_/A2
output	entry16_mask_7_next	u_tracker._30776_/B2
output	entry18_search_next	remap18633/B
output	entry18_search_next	remap21212/C
output	entry18_search_next	u_tracker._37725_/A
output	entry18_search_next	u_tracker._37728_/A1
output	entry18_search_next	u_tracker._37847_/A
output	entry18_search_next	u_tracker._37848_/B
output	entry19_credit_next	remap18615/C
output	entry20_credit_next	remap21162/B
output	entry20_credit_next	remap39208/A1
output	entry21_search_next	remap39208/B
output	entry21_search_next	u_tracker._37812_/A
output	entry21_search_next	u_tracker._38314_/B2
output	entry22_credit_next	remap39184/B
output	entry23_credit_next	remap21235/B
output	entry24_credit_n_next	u_tracker._31250_/A
output	entry25_mask_0_next	u_tracker._29358_/A2
output	entry25_mask_1_next	u_tracker._29358_/B2
output	entry25_mask_2_next	u_tracker._30813_/A2
output	entry25_mask_3_next	u_tracker._30813_/B2
output	entry25_mask_4_next	u_tracker._30814_/A2
output	entry25_mask_5_next	u_tracker._30814_/B2
output	entry25_mask_6_next	u_tracker._34941_/A3
output	entry25_mask_7_next	u_tracker._34941_/B3
output	entry26_search_input_next	u_tracker._31252_/B1
output	entry27_search_input_next	u_tracker._31256_/B1
output	entry28_credit_next	remap21157/C
output	entry29_credit_next	remap21188/A2
output	entry29_credit_next	u_tracker._37730_/C
output	entry30_credit_next	u_tracker._34939_/B
output	entry31_search_input_next	u_tracker._38217_/B1
output	entry32_search_next	rebuffer11888/A
output	entry32_search_next	remap21158/A
output	entry32_search_next	u_tracker._36060_/A
output	entry32_search_next	u_tracker._36302_/B
output	entry33_search_next	remap21158/B
output	entry33_search_next	u_tracker._36060_/B
output	entry33_search_next	u_tracker._36301_/A
output	entry34_search_next	remap21158/C
output	entry34_search_next	u_tracker._36062_/A
output	entry34_search_next	u_tracker._36065_/A
output	entry34_search_next	u_tracker._36302_/A1
output	entry34_search_next	u_tracker._36323_/C
output	entry35_credit_next	u_tracker._36063_/A
output	entry36_search_next	u_tracker._38959_/A
output	entry36_search_next	u_tracker._38960_/A
output	entry36_search_next	u_tracker._39007_/D
output	entry36_search_next	u_tracker._39018_/A
output	entry36_search_next	u_tracker._39041_/C
output	entry37_search_next	u_tracker._36069_/A
output	entry37_search_next	u_tracker._38960_/B
output	entry37_search_next	u_tracker._39007_/C
output	entry38_credit_next	u_tracker._36070_/B
output	entry39_credit_next	u_tracker._36298_/A
output	entry40_credit_next	u_tracker._38961_/A
output	entry41_search_next	remap21241/C
output	entry41_search_next	u_tracker._36073_/A
output	entry42_search_next	remap21241/B
output	entry42_search_next	u_tracker._36076_/A
output	entry42_search_next	u_tracker._39014_/C
output	entry43_search_input_next	u_tracker._38965_/B1
output	entry44_credit_next	u_tracker._36023_/B
output	entry45_credit_next	u_tracker._38945_/B
output	entry46_credit_next	u_tracker._35550_/B
output	entry47_search_input_next	u_tracker._36077_/B1
output	entry48_mask_0_next	u_tracker._27843_/A2
output	entry48_mask_1_next	u_tracker._27843_/B2
output	entry48_mask_2_next	u_tracker._27844_/A2
output	entry48_mask_3_next	u_tracker._27844_/B2
output	entry48_mask_4_next	u_tracker._27845_/A2
output	entry48_mask_5_next	u_tracker._27845_/B2
output	entry48_mask_6_next	u_tracker._27846_/A2
output	entry48_mask_7_next	u_tracker._27846_/B2
output	entry49_search_next	u_tracker._33579_/A
output	entry49_search_next	u_tracker._33723_/B
output	entry50_search_next	u_tracker._33565_/A
output	entry50_search_next	u_tracker._33652_/A
output	entry50_search_next	u_tracker._33724_/A1
output	entry50_search_next	u_tracker._33777_/C
output	entry51_credit_next	u_tracker._33452_/A
output	entry52_search_next	rebuffer11883/A
output	entry52_search_next	u_tracker._33569_/A
output	entry52_search_next	u_tracker._33570_/B
output	entry52_search_next	u_tracker._33776_/B
output	entry52_search_next	u_tracker._36833_/A2
output	entry52_search_next	u_tracker._36833_/A3
output	entry53_search_next	remap21237/A
output	entry53_search_next	u_tracker._33567_/A
output	entry53_search_next	u_tracker._33570_/A
output	entry54_credit_next	u_tracker._33573_/A
output	entry55_credit_next	u_tracker._33571_/A
output	entry56_credit_n_next	u_tracker._33586_/A
output	entry57_search_input_next	u_tracker._33588_/B1
output	entry58_search_next	remap39268/A
output	entry58_search_next	u_tracker._33592_/A
output	entry58_search_next	u_tracker._36812_/D
output	entry59_search_next	remap39268/B
output	entry59_search_next	u_tracker._33974_/A
output	entry59_search_next	u_tracker._33996_/C
output	entry60_credit_next	u_tracker._28906_/B
output	entry61_credit_next	u_tracker._28908_/B
output	entry62_credit_next	u_tracker._28914_/B
output	entry63_search_input_next	u_tracker._33475_/B1
output	entry64_search_next	rebuffer11900/A
output	entry64_search_next	remap39203/B
output	entry64_search_next	u_tracker._33363_/A
output	entry64_search_next	u_tracker._36496_/B
output	entry64_search_next	u_tracker._36505_/A
output	entry65_search_next	remap39203/A
output	entry65_search_next	u_tracker._33362_/A
output	entry65_search_next	u_tracker._33363_/B
output	entry66_search_next	u_tracker._33365_/A
output	entry66_search_next	u_tracker._33368_/A
output	entry66_search_next	u_tracker._36496_/A2
output	entry66_search_next	u_tracker._36504_/C
output	entry67_credit_next	remap18609/B
output	entry68_credit_next	u_tracker._33371_/A
output	entry69_search_input_next	u_tracker._33373_/B1
output	entry70_credit_next	u_tracker._33375_/A
output	entry71_credit_next	u_tracker._35534_/A
output	entry72_search_input_next	u_tracker._33324_/B1
output	entry73_search_input_next	u_tracker._36440_/B1
output	entry74_search_input_next	u_tracker._33377_/B1
output	entry75_search_next	u_tracker._33387_/A
output	entry75_search_next	u_tracker._39619_/A2
output	entry75_search_next	u_tracker._39619_/A3
output	entry76_credit_next	u_tracker._36418_/B
output	entry77_credit_next	u_tracker._36528_/B
output	entry78_credit_next	u_tracker._34390_/B
output	entry79_search_input_next	u_tracker._34388_/B1
output	entry80_search_next	remap21273/B
output	entry80_search_next	remap39231/A
output	entry80_search_next	u_tracker._35220_/A
output	entry80_search_next	u_tracker._35221_/A
output	entry81_search_next	remap21274/B
output	entry81_search_next	u_tracker._35221_/B
output	entry81_search_next	u_tracker._37941_/A1
output	entry81_search_next	u_tracker._37954_/B
output	entry82_search_next	remap21274/A
output	entry82_search_next	u_tracker._34393_/A
output	entry82_search_next	u_tracker._37953_/C
output	entry83_credit_next	u_tracker._34360_/B
output	entry84_search_next	remap39270/C
output	entry84_search_next	u_tracker._34395_/A
output	entry84_search_next	u_tracker._34398_/B
output	entry84_search_next	u_tracker._37952_/B
output	entry85_search_next	remap39270/B
output	entry85_search_next	u_tracker._34397_/A
output	entry85_search_next	u_tracker._34398_/A
output	entry85_search_next	u_tracker._38382_/A2
output	entry85_search_next	u_tracker._38382_/A3
output	entry86_credit_next	remap19662/B
output	entry86_credit_next	u_tracker._34400_/A
output	entry87_credit_next	u_tracker._34402_/A
output	entry88_search_input_next	u_tracker._34405_/B1
output	entry89_search_input_next	u_tracker._37931_/B1
output	entry90_search_next	remap19756/B
output	entry90_search_next	u_tracker._34408_/A
output	entry90_search_next	u_tracker._38362_/A2
output	entry91_search_input_next	u_tracker._37663_/B1
output	entry92_credit_next	u_tracker._34411_/B
output	entry93_credit_next	u_tracker._34413_/B
output	entry94_credit_next	u_tracker._34417_/B
output	entry95_search_next	remap19753/A
output	entry95_search_next	u_tracker._38377_/D
output	entry96_search_next	u_tracker._35553_/A
output	entry96_search_next	u_tracker._35557_/B
output	entry96_search_next	u_tracker._35562_/C
output	entry97_search_next	u_tracker._35557_/A
output	entry97_search_next	u_tracker._35562_/A
output	entry97_search_next	u_tracker._35817_/B
output	entry97_search_next	u_tracker._38798_/A1
output	entry98_search_next	u_tracker._35559_/A
output	entry98_search_next	u_tracker._35562_/B
output	entry98_search_next	u_tracker._35816_/C
output	entry99_search_next	u_tracker._35561_/A
output	entry99_search_next	u_tracker._35562_/D
output	entry100_search_next	u_tracker._38688_/A
output	entry100_search_next	u_tracker._38689_/B
output	entry100_search_next	u_tracker._38690_/D
output	entry100_search_next	u_tracker._38821_/B
output	entry101_search_next	u_tracker._35564_/A
output	entry101_search_next	u_tracker._38689_/A
output	entry101_search_next	u_tracker._38690_/C
output	entry101_search_next	u_tracker._38796_/A2
output	entry101_search_next	u_tracker._38796_/A3
output	entry102_credit_next	u_tracker._35565_/A
output	entry103_search_next	u_tracker._35568_/A
output	entry103_search_next	u_tracker._38690_/B
output	entry104_credit_next	u_tracker._35548_/A
output	entry105_search_input_next	u_tracker._35569_/B1
output	entry106_search_input_next	u_tracker._35574_/B1
output	entry107_credit_next	u_tracker._35572_/E
output	entry108_credit_next	u_tracker._35578_/B
output	entry109_credit_next	u_tracker._35583_/B
output	entry110_credit_next	u_tracker._35587_/B
output	entry111_search_input_next	u_tracker._35585_/A1
output	entry112_search_input_next	u_tracker._36017_/B2
output	entry113_credit_next	u_tracker._36019_/C
output	entry113_credit_next	u_tracker._36078_/A2
output	entry114_search_n_next	u_tracker._36081_/A
output	entry114_search_n_next	u_tracker._36083_/A
output	entry114_search_n_next	u_tracker._36310_/A
output	entry115_search_n_next	u_tracker._36083_/B
output	entry115_search_n_next	u_tracker._36311_/C
output	entry116_search_next	u_tracker._35405_/A
output	entry116_search_next	u_tracker._35501_/B
output	entry116_search_next	u_tracker._36394_/C
output	entry116_search_next	u_tracker._39181_/C
output	entry117_search_next	u_tracker._35430_/A
output	entry117_search_next	u_tracker._35501_/A
output	entry118_search_next	u_tracker._35500_/A
output	entry118_search_next	u_tracker._39181_/A2
output	entry118_search_next	u_tracker._39200_/C
output	entry119_search_n_next	u_tracker._38683_/A
output	entry119_search_n_next	u_tracker._39200_/D
output	entry120_search_input_next	u_tracker._32508_/B1
output	entry121_search_input_next	u_tracker._32521_/B1
output	entry122_search_input_next	u_tracker._35392_/B1
output	entry123_search_n_next	u_tracker._35397_/A
output	entry123_search_n_next	u_tracker._39202_/B
output	entry124_search_input_next	u_tracker._36012_/B1
output	entry125_search_input_next	u_tracker._36011_/B1
output	entry126_search_input_next	u_tracker._36007_/B1
output	entry127_credit_next	u_tracker._32574_/A
output	entry128_search_next	u_tracker._28033_/A
output	entry128_search_next	u_tracker._36605_/C
output	entry128_search_next	u_tracker._36608_/B
output	entry128_search_next	u_tracker._36634_/B
output	entry128_search_next	u_tracker._36636_/B2
output	entry128_search_next	u_tracker._36638_/B2
output	entry128_search_next	u_tracker._36986_/B2
output	entry128_search_next	u_tracker._36988_/B2
output	entry128_search_next	u_tracker._36990_/B2
output	entry128_search_next	u_tracker._36992_/B2
output	entry129_search_input_next	u_tracker._33509_/B1
output	entry130_search_next	u_tracker._33517_/A
output	entry130_search_next	u_tracker._36608_/A2
output	entry130_search_next	u_tracker._36630_/A
output	entry130_search_next	u_tracker._36632_/B
output	entry131_search_next	u_tracker._33516_/A
output	entry131_search_next	u_tracker._33517_/B
output	entry132_search_next	u_tracker._36607_/A
output	entry132_search_next	u_tracker._36626_/A
output	entry132_search_next	u_tracker._36628_/C
output	entry132_search_next	u_tracker._36841_/C
output	entry132_search_next	u_tracker._37062_/C
output	entry133_credit_next	u_tracker._33455_/A
output	entry134_credit_n_next	u_tracker._28053_/A
output	entry135_search_next	u_tracker._36624_/D
output	entry135_search_next	u_tracker._36841_/D
output	entry136_search_n_next	u_tracker._33460_/A
output	entry136_search_n_next	u_tracker._36842_/A
output	entry136_search_n_next	u_tracker._39893_/A
output	entry137_search_next	u_tracker._34107_/A
output	entry137_search_next	u_tracker._36844_/A
output	entry138_search_n_next	u_tracker._33458_/A
output	entry138_search_n_next	u_tracker._36842_/C
output	entry138_search_n_next	u_tracker._36845_/A2
output	entry138_search_n_next	u_tracker._39895_/C
output	entry139_search_input_next	u_tracker._29055_/B1
output	entry140_search_input_next	u_tracker._29063_/B1
output	entry141_search_input_next	u_tracker._29060_/B1
output	entry142_search_input_next	u_tracker._34169_/B1
output	entry143_search_next	u_tracker._34168_/A
output	entry144_search_input_next	u_tracker._29691_/B1
output	entry145_search_input_next	u_tracker._29703_/B1
output	entry146_search_input_next	u_tracker._29731_/B1
output	entry147_search_next	u_tracker._29741_/A
output	entry147_search_next	u_tracker._34290_/C
output	entry148_search_input_next	u_tracker._29717_/B1
output	entry149_search_input_next	u_tracker._29754_/B1
output	entry150_search_n_next	u_tracker._29770_/A
output	entry150_search_n_next	u_tracker._29781_/D
output	entry150_search_n_next	u_tracker._34488_/B
output	entry151_search_next	u_tracker._29780_/A
absorb	BUFx2_ASAP7_75t_L	u_egress._06305_	A:A
absorb	BUFx2_ASAP7_75t_L	u_egress._06306_	A:A
absorb	BUFx2_ASAP7_75t_L	u_egress._06307_	A:C
absorb	BUFx2_ASAP7_75t_L	u_egress._06308_	A:A
absorb	AO31x2_ASAP7_75t_L	remap18612	A1:A1,A2:A2,A3:@u_tracker.g_entry[3].u_entry.error_seen$_SDFF_PP0_/QN,B:B
absorb	AO31x2_ASAP7_75t_L	remap21186	A1:A1,A2:A2,A3:@u_tracker.g_entry[17].u_entry.error_seen$_SDFF_PP0_/QN,B:B
