// ============================================================================
// revision.v : sample patch, message stage flags taken from copies
// ============================================================================

// The copies load the same next state as message_stage_valid and
// message_stage_poison, so the design keeps its function. The two flops
// and two gates take every step of the revision stage but the sweep.
module kangra_revision_patch (
    stage_valid_next,
    stage_poison_next,
    valid_clock,
    poison_clock,
    stage_valid,
    stage_poison_n
);
    input  stage_valid_next;
    input  stage_poison_next;
    input  valid_clock;
    input  poison_clock;
    output stage_valid;
    output stage_poison_n;

    wire valid_copy_n;
    wire poison_copy_n;

    DFFHQNx1_ASAP7_75t_L valid_copy (
        .CLK(valid_clock),
        .D(stage_valid_next),
        .QN(valid_copy_n)
    );
    INVx2_ASAP7_75t_L valid_invert (
        .A(valid_copy_n),
        .Y(stage_valid)
    );

    DFFHQNx1_ASAP7_75t_L poison_copy (
        .CLK(poison_clock),
        .D(stage_poison_next),
        .QN(poison_copy_n)
    );
    BUFx2_ASAP7_75t_L poison_buffer (
        .A(poison_copy_n),
        .Y(stage_poison_n)
    );
endmodule
