# ============================================================================
# connections.tsv : ports of the page-0 guard on the revised layout
# ============================================================================
# Written by flow/metal_patch.py from the revised layout; do not edit.
# input: port <- net of a base pin; tie: port <- a cluster's tie output;
# output: port -> a base pin, taken off its net.
input	head_zero_0	u_host_link._3218_/Y
input	head_zero_1	u_host_link._3071_/Y
input	head_zero_2	u_host_link._3113_/Y
input	head_zero_3	u_host_link._3079_/Y
input	head_zero_4	u_host_link._3088_/Y
input	head_zero_5	u_host_link._3035_/Y
input	head_zero_6	u_host_link._3219_/Y
input	head_zero_7	u_host_link._3173_/Y
input	head_zero_8	u_host_link._2984_/Y
input	head_zero_9	u_host_link._2993_/Y
input	head_zero_10	u_host_link._3002_/Y
input	head_zero_11	u_host_link._3204_/Y
input	head_zero_12	u_host_link._3310_/Y
input	head_zero_13	u_host_link._3120_/Y
input	head_zero_14	u_host_link._3122_/Y
input	head_zero_15	u_host_link._3124_/Y
input	head_zero_16	u_host_link._3026_/Y
input	head_zero_17	u_host_link._3254_/Y
input	head_zero_18	u_host_link._3251_/Y
input	head_zero_19	u_host_link._3255_/Y
input	head_zero_20	u_host_link._3181_/Y
input	head_zero_21	u_host_link._3097_/Y
input	head_zero_22	u_host_link._3304_/Y
input	head_zero_23	u_host_link._3129_/Y
input	head_zero_24	u_host_link._3128_/Y
input	head_zero_25	u_host_link._3256_/Y
input	head_zero_26	u_host_link._3195_/Y
input	head_zero_27	u_host_link._3205_/Y
input	load	rebuffer21915/Y
input	load_n	rebuffer21911/Y
input	post_valid	u_host_link._2288_/Y
input	post_valid_n	u_host_link.post_valid$_SDFFE_PP0P_/QN
input	post_ready	_3851_/Y
input	pool_drop	remap14360/Y
tie	tie_low_63	spare_63_tielo_0/L
output	post_valid_pools	_3642_/B
output	post_valid_pools	_3644_/A
output	post_valid_pools	_3647_/B
output	post_valid_pools	_3681_/A
output	post_valid_pools	remap14327/A
output	post_drop	rebuffer8472/A
