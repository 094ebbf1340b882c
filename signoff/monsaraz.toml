# ============================================================================
# monsaraz.toml : sign-off of the 120 MHz grade
# ============================================================================

# Both speed grades are signed off on the same synthesis, final layout and
# GDS. This configuration holds the requirements' own targets at 120 MHz (8.333 ns); the other grade's differs only
# in its limits, its design description (the bench's core period) and the
# core period of its modes.

include = ["signoff/monsaraz.limits.toml", "signoff/monsaraz_chip.toml"]
name    = "monsaraz"
design  = "design.json"

[files]
synth = "build/synth/monsaraz.v"
def   = "build/layout/5_final.def"
gds   = "build/layout/5_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints take the core period as a variable of the mode:
# clk_core at 8.333 ns, clk_half, clk_half_q and clk_bp at twice that.
# Shift, the pixel clock and tck are the same in both grades.
[[mode]]
name = "func"
sdc  = ["constraints/monsaraz_func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/monsaraz_shift.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc  = ["constraints/monsaraz_bist.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "tap"
sdc  = ["constraints/monsaraz_tap.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "extest"
sdc  = ["constraints/monsaraz_extest.sdc"]
vars = { CORE_PERIOD = "8.333" }

# ============================================================================
# Planted faults
# ============================================================================

# The bench's status test must catch the release 1.4 register unit, which
# has no STATUS.LIMITED
[[fault]]
patch = "tests/faults/regs_1_4.patch"
fails = "bench"

# The bench's gain-range test must catch the release 1.2 solver
[[fault]]
patch = "tests/faults/solver_1_2.patch"
fails = "bench"
