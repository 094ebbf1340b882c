# ============================================================================
# monsaraz.toml : sign-off configuration of the Monsaraz-FSC chip
# ============================================================================

include = ["signoff/monsaraz.limits.toml", "signoff/monsaraz_chip.toml"]
design  = "design.json"

[files]
synth = "build/synth/monsaraz.v"
def   = "build/layout/5_final.def"
gds   = "build/layout/5_final.gds"
