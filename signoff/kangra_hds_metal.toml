# ============================================================================
# kangra_hds_metal.toml : sign-off configuration of revision 1.3
# ============================================================================

include  = ["signoff/kangra_hds.limits.toml", "signoff/kangra_hds_common.toml"]
name     = "kangra_hds_metal"
design   = "eco/metal/design.json"
patience = 3

# The reference of the layout's netlist is the revised layout's netlist
# with the page-0 guard on spare cells (make metal-netlist). The rtl check
# compares the layout with the revised RTL and the guard.
[files]
synth = "build/metal/netlist/kangra_hds.v"
def   = "build/metal/flow/final/kangra_hds.def"
gds   = "build/metal/flow/final/kangra_hds.gds"

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------
# The guard's registers are spare flops of the base layout, whose instance
# names a metal-only change cannot change, so the rtl check finds no partner
# for them by name. What they feed rests on the check's random runs.
[[retimed]]
registers = ["post_page_zero*", "u_page_pools.zero_drop"]
reason    = "the page-0 guard's flags and drop register are spare flops of the base, named spare_<cluster>_flop_<index> in the layout"

# ----------------------------------------------------------------------------
# Frozen revised layout
# ----------------------------------------------------------------------------
# The change is made in metal and vias alone: every cell, its place and the
# fill stay as in the revised layout, and so do the ports, pins, outline and
# clock tree. The grid's straps on M8 and M9 are compared as well.
[frozen]
start  = "build/revised/flow/final/kangra_hds.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on the revised layout, whose base layers are at the mask shop"

# ----------------------------------------------------------------------------
# Limits of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
