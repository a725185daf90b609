# ============================================================================
# connections.tsv : ports of the page-0 guard on the revised layout
# ============================================================================
# Written by flow/metal_patch.py from the revised layout; do not edit.
# input: port <- net of a base pin; tie: port <- a cluster's tie output;
# output: port -> a base pin, taken off its net.
input	head_zero_0	u_host_link._3221_/Y
input	head_zero_1	u_host_link._3080_/Y
input	head_zero_2	u_host_link._3218_/Y
input	head_zero_3	u_host_link._3226_/Y
input	head_zero_4	u_host_link._3003_/Y
input	head_zero_5	u_host_link._3123_/Y
input	head_zero_6	u_host_link._3032_/Y
input	head_zero_7	u_host_link._3288_/Y
input	head_zero_8	u_host_link._3290_/Y
input	head_zero_9	u_host_link._2952_/Y
input	head_one_10	u_host_link._3180_/Y
input	head_zero_11	u_host_link._2960_/Y
input	head_zero_12	u_host_link._2968_/Y
input	head_zero_13	u_host_link._2994_/Y
input	head_zero_14	u_host_link._3007_/Y
input	head_zero_15	u_host_link._3009_/Y
input	head_zero_16	u_host_link._3058_/Y
input	head_zero_17	u_host_link._3066_/Y
input	head_zero_18	u_host_link._3224_/Y
input	head_zero_19	u_host_link._3112_/Y
input	head_zero_20	u_host_link._3227_/Y
input	head_zero_21	u_host_link._3101_/Y
input	head_zero_22	u_host_link._3342_/Y
input	head_zero_23	u_host_link._3113_/Y
input	head_zero_24	u_host_link._3196_/Y
input	head_zero_25	u_host_link._3289_/Y
input	head_zero_26	u_host_link._3513_/Y
input	head_zero_27	u_host_link._3631_/Y
input	load	u_host_link._3865_/Y
input	load_n	rebuffer21694/Y
input	post_valid	rebuffer21543/Y
input	post_valid_n	u_host_link.post_valid$_SDFFE_PP0P_/QN
input	post_ready	_3856_/Y
input	pool_drop	remap19482/Y
tie	tie_low_60	spare_60_tielo_0/L
tie	tie_low_70	spare_70_tielo_0/L
output	post_valid_pools	_3673_/A
output	post_valid_pools	_3676_/B
output	post_valid_pools	_3677_/A
output	post_valid_pools	_3686_/A
output	post_valid_pools	_3688_/B
output	post_drop	rebuffer12728/A
