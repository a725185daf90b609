# ============================================================================
# connections.tsv : ports of the page-0 guard on the revised layout
# ============================================================================
# Written by flow/metal_patch.py from the revised layout; do not edit.
# input: port <- net of a base pin; tie: port <- a cluster's tie output;
# output: port -> a base pin, taken off its net.
input	head_zero_0	u_host_link._3388_/Y
input	head_zero_1	u_host_link._3851_/Y
input	head_zero_2	u_host_link._3402_/Y
input	head_zero_3	u_host_link._3410_/Y
input	head_zero_4	u_host_link._3419_/Y
input	head_zero_5	u_host_link._3427_/Y
input	head_zero_6	u_host_link._3435_/Y
input	head_zero_7	u_host_link._3443_/Y
input	head_zero_8	u_host_link._3821_/Y
input	head_zero_9	u_host_link._3772_/Y
input	head_zero_10	u_host_link._3850_/Y
input	head_zero_11	u_host_link._3786_/Y
input	head_zero_12	u_host_link._3827_/Y
input	head_zero_13	u_host_link._3849_/Y
input	head_one_14	u_host_link._3846_/Y
input	head_zero_15	u_host_link._3805_/Y
input	head_zero_16	u_host_link._3635_/Y
input	head_zero_17	u_host_link._3852_/Y
input	head_zero_18	u_host_link._3842_/Y
input	head_zero_19	u_host_link._3656_/Y
input	head_zero_20	u_host_link._3451_/Y
input	head_zero_21	u_host_link._3459_/Y
input	head_zero_22	u_host_link._3558_/Y
input	head_zero_23	u_host_link._3468_/Y
input	head_zero_24	u_host_link._3476_/Y
input	head_zero_25	u_host_link._3824_/Y
input	head_one_26	u_host_link._3828_/Y
input	head_zero_27	u_host_link._3498_/Y
input	load	u_host_link._3855_/Y
input	load_n	u_host_link._3856_/Y
input	post_valid	u_host_link._2543_/Y
input	post_valid_n	u_host_link.post_valid$_SDFFE_PP0P_/QN
input	post_ready	_3805_/Y
input	pool_drop	rebuffer20064/Y
tie	tie_low_00	spare_00_tielo_0/L
output	post_valid_pools	_3635_/B
output	post_valid_pools	_3638_/A
output	post_valid_pools	_3639_/B
output	post_valid_pools	_3640_/B
output	post_valid_pools	_3641_/A
output	post_valid_pools	_3644_/B
output	post_drop	remap19642/B
