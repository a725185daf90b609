// ============================================================================
// patch.v : page-0 guard on spare cells
// ============================================================================
// Written by flow/metal_patch.py from the revised layout; do not edit.
// Pins left out keep their base connections (clock, scan enable and
// scan input of the flops, tied inputs of partly used gates).
module kangra_metal_patch(head_zero_0, head_zero_1, head_zero_2, head_zero_3, head_zero_4, head_zero_5, head_zero_6, head_zero_7, head_zero_8, head_zero_9, head_zero_10, head_zero_11, head_zero_12, head_zero_13, head_zero_14, head_zero_15, head_zero_16, head_zero_17, head_zero_18, head_zero_19, head_zero_20, head_zero_21, head_zero_22, head_zero_23, head_zero_24, head_zero_25, head_zero_26, head_zero_27, load, load_n, post_valid, post_valid_n, post_ready, pool_drop, tie_low_63, post_valid_pools, post_drop);
  input head_zero_0;
  input head_zero_1;
  input head_zero_2;
  input head_zero_3;
  input head_zero_4;
  input head_zero_5;
  input head_zero_6;
  input head_zero_7;
  input head_zero_8;
  input head_zero_9;
  input head_zero_10;
  input head_zero_11;
  input head_zero_12;
  input head_zero_13;
  input head_zero_14;
  input head_zero_15;
  input head_zero_16;
  input head_zero_17;
  input head_zero_18;
  input head_zero_19;
  input head_zero_20;
  input head_zero_21;
  input head_zero_22;
  input head_zero_23;
  input head_zero_24;
  input head_zero_25;
  input head_zero_26;
  input head_zero_27;
  input load;
  input load_n;
  input post_valid;
  input post_valid_n;
  input post_ready;
  input pool_drop;
  input tie_low_63;
  output post_valid_pools;
  output post_drop;
  wire page_nonzero_next_0;
  wire page_nonzero_next_1;
  wire head_zero_load_0;
  wire head_zero_load_1;
  wire head_nor_0_0;
  wire head_nor_0_1;
  wire head_nor_0_2;
  wire head_nor_0_3;
  wire head_nor_0_4;
  wire head_nor_0_5;
  wire head_nor_0_6;
  wire head_and_0_7;
  wire page_zero_0;
  wire head_nor_1_11;
  wire head_nor_1_12;
  wire head_nor_1_13;
  wire head_nor_1_14;
  wire head_nor_1_15;
  wire head_nor_1_16;
  wire head_nor_1_17;
  wire head_and_1_18;
  wire page_zero_1;
  wire post_valid_n_strong;
  wire zero_taken;
  wire zero_drop_next_n;
  wire zero_drop;
  AOI22x1_ASAP7_75t_L spare_65_aoi22_0 (.A1(head_zero_load_0), .A2(head_and_0_7), .B1(load_n), .B2(page_zero_0), .Y(page_nonzero_next_0));  // zero_select_0
  AOI22x1_ASAP7_75t_L spare_64_aoi22_0 (.A1(head_zero_load_1), .A2(head_and_1_18), .B1(load_n), .B2(page_zero_1), .Y(page_nonzero_next_1));  // zero_select_1
  AND4x1_ASAP7_75t_L spare_65_and4_0 (.A(load), .B(head_nor_0_4), .C(head_nor_0_5), .D(head_nor_0_6), .Y(head_zero_load_0));  // zero_load_0
  AND4x1_ASAP7_75t_L spare_64_and4_0 (.A(load), .B(head_nor_1_15), .C(head_nor_1_16), .D(head_nor_1_17), .Y(head_zero_load_1));  // zero_load_1
  NOR2x1_ASAP7_75t_L spare_59_nor2_0 (.A(head_zero_3), .B(head_zero_1), .Y(head_nor_0_0));  // head_nor_0_0
  NOR2x1_ASAP7_75t_L spare_59_nor2_1 (.A(head_zero_9), .B(head_zero_4), .Y(head_nor_0_1));  // head_nor_0_1
  NOR2x1_ASAP7_75t_L spare_65_nor2_0 (.A(head_zero_10), .B(head_zero_13), .Y(head_nor_0_2));  // head_nor_0_2
  NOR2x1_ASAP7_75t_L spare_65_nor2_1 (.A(head_zero_0), .B(head_zero_5), .Y(head_nor_0_3));  // head_nor_0_3
  NOR2x1_ASAP7_75t_L spare_53_nor2_0 (.A(head_zero_12), .B(head_zero_8), .Y(head_nor_0_4));  // head_nor_0_4
  NOR2x1_ASAP7_75t_L spare_53_nor2_1 (.A(head_zero_6), .B(head_zero_11), .Y(head_nor_0_5));  // head_nor_0_5
  NOR2x1_ASAP7_75t_L spare_71_nor2_0 (.A(head_zero_7), .B(head_zero_2), .Y(head_nor_0_6));  // head_nor_0_6
  AND4x1_ASAP7_75t_L spare_65_and4_1 (.A(head_nor_0_0), .B(head_nor_0_1), .C(head_nor_0_2), .D(head_nor_0_3), .Y(head_and_0_7));  // head_and_0_7
  SDFHx1_ASAP7_75t_L spare_70_flop_1 (.D(page_nonzero_next_0), .QN(page_zero_0));  // zero_flop_0
  NOR2x1_ASAP7_75t_L spare_58_nor2_1 (.A(head_zero_26), .B(head_zero_23), .Y(head_nor_1_11));  // head_nor_1_11
  NOR2x1_ASAP7_75t_L spare_58_nor2_0 (.A(head_zero_18), .B(head_zero_16), .Y(head_nor_1_12));  // head_nor_1_12
  NOR2x1_ASAP7_75t_L spare_64_nor2_1 (.A(head_zero_17), .B(head_zero_19), .Y(head_nor_1_13));  // head_nor_1_13
  NOR2x1_ASAP7_75t_L spare_64_nor2_0 (.A(head_zero_27), .B(head_zero_24), .Y(head_nor_1_14));  // head_nor_1_14
  NOR2x1_ASAP7_75t_L spare_52_nor2_1 (.A(head_zero_15), .B(head_zero_22), .Y(head_nor_1_15));  // head_nor_1_15
  NOR2x1_ASAP7_75t_L spare_52_nor2_0 (.A(head_zero_25), .B(head_zero_14), .Y(head_nor_1_16));  // head_nor_1_16
  NOR2x1_ASAP7_75t_L spare_70_nor2_1 (.A(head_zero_20), .B(head_zero_21), .Y(head_nor_1_17));  // head_nor_1_17
  AND4x1_ASAP7_75t_L spare_64_and4_1 (.A(head_nor_1_11), .B(head_nor_1_12), .C(head_nor_1_13), .D(head_nor_1_14), .Y(head_and_1_18));  // head_and_1_18
  SDFHx1_ASAP7_75t_L spare_70_flop_0 (.D(page_nonzero_next_1), .QN(page_zero_1));  // zero_flop_1
  BUFx4f_ASAP7_75t_L spare_64_buf_0 (.A(post_valid_n), .Y(post_valid_n_strong));  // valid_buffer
  AOI22x1_ASAP7_75t_L spare_70_aoi22_0 (.A1(page_zero_0), .A2(page_zero_1), .B1(post_valid_n_strong), .B2(post_valid_n_strong), .Y(post_valid_pools));  // pool_gate
  AND4x1_ASAP7_75t_L spare_70_and4_1 (.A(post_valid), .B(post_ready), .C(page_zero_0), .D(page_zero_1), .Y(zero_taken));  // drop_and
  INVx1_ASAP7_75t_L spare_70_inv_1 (.A(zero_taken), .Y(zero_drop_next_n));  // drop_invert
  SDFHx1_ASAP7_75t_L spare_64_flop_1 (.D(zero_drop_next_n), .QN(zero_drop));  // drop_flop
  OR4x1_ASAP7_75t_L spare_63_or4_0 (.A(pool_drop), .B(zero_drop), .C(tie_low_63), .D(tie_low_63), .Y(post_drop));  // drop_merge
endmodule
