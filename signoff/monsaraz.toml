# ============================================================================
# monsaraz.toml : sign-off of the release 1.4 layout
# ============================================================================

include = ["signoff/monsaraz.limits.toml", "signoff/monsaraz_chip.toml"]
design  = "design.json"

[files]
synth = "build/synth/monsaraz.v"
def   = "build/layout/5_final.def"
gds   = "build/layout/5_final.gds"

# ============================================================================
# Planted faults
# ============================================================================

# The bench's gain-range test must catch the release 1.2 solver
[[fault]]
patch = "tests/faults/solver_1_2.patch"
fails = "bench"
