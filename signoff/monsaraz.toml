# ============================================================================
# monsaraz.toml : sign-off of the release 1.2 layout
# ============================================================================

include = ["signoff/monsaraz.limits.toml", "signoff/monsaraz_chip.toml"]
design  = "design.json"

[files]
synth = "build/synth/monsaraz.v"
def   = "build/layout/5_final.def"
gds   = "build/layout/5_final.gds"
