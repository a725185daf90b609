# ============================================================================
# connections.tsv : ports of the page-0 guard on the revised layout
# ============================================================================
# Written by flow/metal_patch.py from the revised layout; do not edit.
# input: port <- net of a base pin; tie: port <- a cluster's tie output;
# output: port -> a base pin, taken off its net.
input	head_one_0	u_host_link._3081_/Y
input	head_one_1	u_host_link._3089_/Y
input	head_one_2	u_host_link._3137_/Y
input	head_one_3	u_host_link._3497_/Y
input	head_one_4	u_host_link._3147_/Y
input	head_one_5	u_host_link._3148_/Y
input	head_one_6	u_host_link._3149_/Y
input	head_one_7	u_host_link._3157_/Y
input	head_one_8	u_host_link._3165_/Y
input	head_one_9	u_host_link._3097_/Y
input	head_one_10	u_host_link._3098_/Y
input	head_one_11	u_host_link._3096_/Y
input	head_zero_12	u_host_link._3197_/Y
input	head_one_13	u_host_link._3205_/Y
input	head_zero_14	u_host_link._3414_/Y
input	head_one_15	u_host_link._3072_/Y
input	head_zero_16	u_host_link._2963_/Y
input	head_zero_17	u_host_link._2972_/Y
input	head_zero_18	u_host_link._2981_/Y
input	head_zero_19	u_host_link._3038_/Y
input	head_one_20	u_host_link._3119_/Y
input	head_zero_21	u_host_link._3129_/Y
input	head_zero_22	u_host_link._2990_/Y
input	head_zero_23	u_host_link._3047_/Y
input	head_one_24	u_host_link._3104_/Y
input	head_one_25	u_host_link._3105_/Y
input	head_one_26	u_host_link._3216_/Y
input	head_zero_27	u_host_link._3715_/Y
input	head_zero_28	u_host_link._3417_/Y
input	head_one_29	u_host_link._3226_/Y
input	head_one_30	u_host_link._3173_/Y
input	head_one_31	u_host_link._3111_/Y
input	head_one_32	u_host_link._3188_/Y
input	head_zero_33	u_host_link._3411_/Y
input	load	u_host_link._3858_/Y
input	load_n	rebuffer12569/Y
input	post_valid	rebuffer3789/Y
input	post_valid_n	u_host_link.post_valid$_SDFFE_PP0P_/QN
input	post_ready	_3693_/Y
input	pool_drop	remap16795/Y
tie	tie_low_66	spare_66_tielo_0/L
output	post_valid_pools	_3643_/C
output	post_valid_pools	_3644_/A
output	post_valid_pools	_3664_/A
output	post_valid_pools	_3665_/A
output	post_valid_pools	_3668_/C
output	post_drop	remap16869/A
