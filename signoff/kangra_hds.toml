# ============================================================================
# kangra_hds.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/kangra_hds.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/kangra_hds.v"
def   = "build/flow/final/kangra_hds.def"
gds   = "build/flow/final/kangra_hds.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kangra_hds_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kangra_hds_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports carry no budget of their own. In func they are held to a fifth
# of their clock's period, and in shift every port keeps at least 250 ps.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1418]
output_ns = [0.0, 0.1418]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
