# ============================================================================
# kangra_hds_eco.toml : sign-off configuration of the revised logic
# ============================================================================

include  = ["signoff/kangra_hds.limits.toml", "signoff/kangra_hds_common.toml"]
name     = "kangra_hds_eco"
design   = "eco/design.json"
patience = 3

# The reference of the layout's netlist is the base's routed netlist with
# the gate-level patch (make revised-netlist). A new synthesis of the revised
# RTL, which equiv-revised-synth proves against that RTL, resolves the RTL's
# out-of-range reads differently from the frozen synthesis, so it cannot be
# the reference. The rtl check compares the layout with the revised RTL.
[files]
synth = "build/revised/netlist/kangra_hds.v"
def   = "build/revised/flow/final/kangra_hds.def"
gds   = "build/revised/flow/final/kangra_hds.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Macros, pins, clock tree and power grid stay as in the base. The new flops
# hang on leaves of the base's tree and join it as sinks. Macro places and
# the grid's straps on M5 to M7, which signal wires share, are compared by
# tests/check_frozen.tcl.
[frozen]
start  = "build/flow/final/kangra_hds.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_egress.u_output.kill_count*", "u_egress.u_output.beat_counted*", "u_egress.u_output.kill_release*",
          "u_egress.pipeline_empty*", "u_egress.kill_busy*", "u_egress.kill_notice*", "u_egress.refund_pending*",
          "u_egress.refund_group*"]
reason = "the late change's new flops are new sinks on existing clock leaves of the output stage and the scheduler"

# ----------------------------------------------------------------------------
# Limits of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_resized"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 800
