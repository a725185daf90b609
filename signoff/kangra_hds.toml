# ============================================================================
# kangra_hds.toml : sign-off configuration of the base revision
# ============================================================================

include  = ["signoff/kangra_hds.limits.toml", "signoff/kangra_hds_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/kangra_hds.v"
def   = "build/flow/final/kangra_hds.def"
gds   = "build/flow/final/kangra_hds.gds"
