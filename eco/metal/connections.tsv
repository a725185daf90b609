# ============================================================================
# connections.tsv : ports of the page-0 guard on the revised layout
# ============================================================================
# Written by flow/metal_patch.py from the revised layout; do not edit.
# input: port <- net of a base pin; tie: port <- a cluster's tie output;
# output: port -> a base pin, taken off its net.
input	head_zero_0	u_host_link._3130_/Y
input	head_zero_1	u_host_link._3139_/Y
input	head_zero_2	u_host_link._3819_/Y
input	head_zero_3	u_host_link._3811_/Y
input	head_zero_4	u_host_link._3813_/Y
input	head_zero_5	u_host_link._2993_/Y
input	head_zero_6	u_host_link._3162_/Y
input	head_zero_7	u_host_link._3171_/Y
input	head_zero_8	u_host_link._2928_/Y
input	head_zero_9	u_host_link._2936_/Y
input	head_zero_10	u_host_link._2945_/Y
input	head_zero_11	u_host_link._2953_/Y
input	head_zero_12	u_host_link._2961_/Y
input	head_zero_13	u_host_link._2970_/Y
input	head_zero_14	u_host_link._2978_/Y
input	head_zero_15	u_host_link._3534_/Y
input	head_zero_16	u_host_link._3842_/Y
input	head_zero_17	u_host_link._3119_/Y
input	head_zero_18	u_host_link._3128_/Y
input	head_zero_19	u_host_link._3843_/Y
input	head_zero_20	u_host_link._3179_/Y
input	head_zero_21	u_host_link._2995_/Y
input	head_zero_22	u_host_link._3004_/Y
input	head_one_23	u_host_link._3012_/Y
input	head_zero_24	u_host_link._3187_/Y
input	head_zero_25	u_host_link._3196_/Y
input	head_zero_26	u_host_link._3204_/Y
input	head_zero_27	u_host_link._3598_/Y
input	load	u_host_link._3867_/Y
input	load_n	rebuffer9425/Y
input	post_valid	rebuffer3816/Y
input	post_valid_n	u_host_link.post_valid$_SDFFE_PP0P_/QN
input	post_ready	_3849_/Y
input	pool_drop	_3666_/Y
tie	tie_low_65	spare_65_tielo_0/L
tie	tie_low_71	spare_71_tielo_0/L
output	post_valid_pools	_3653_/B
output	post_valid_pools	_3668_/A
output	post_valid_pools	_3673_/B
output	post_valid_pools	_3674_/B
output	post_valid_pools	_3677_/A
output	post_drop	rebuffer8453/A
