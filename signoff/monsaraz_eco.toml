# ============================================================================
# monsaraz_eco.toml : sign-off of revision 1.5, the metal-only ECO
# ============================================================================

include = ["signoff/monsaraz.limits.toml", "signoff/monsaraz_chip.toml"]
name    = "monsaraz-eco"
design  = "build/eco/source/design.json"

[files]
synth = "build/eco/synth/monsaraz.v"
def   = "build/eco/layout/5_final.def"
gds   = "build/eco/layout/5_final.gds"

# ============================================================================
# Planted faults
# ============================================================================

# The bench's status test must catch the release 1.4 register unit
[[fault]]
patch = "eco/faults/regs_1_4.patch"
fails = "bench"

# The bench's gain-range test must catch the release 1.2 solver
[[fault]]
patch = "eco/faults/solver_1_2.patch"
fails = "bench"

# ============================================================================
# Frozen layout
# ============================================================================

# The layers named here keep their wires and vias. With the cells and fill
# of base_layers kept as well, only Metal1 to Metal5 and Via1 to Via4 can
# change.
[frozen]
start  = "build/layout/5_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 1.5 is a metal-only change of the release 1.4 layout: every cell, filler and decap stays where it stood, the change uses spare cells only, and only the wires and vias of Metal1 to Metal5 and Via1 to Via4 may differ"

# ============================================================================
# ECO targets
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The spare mapping changes the pins of 69 nets: 26 new ones and 43 that
# gain or lose a pin. The router may move a few neighbours to make room, so
# a tenth more is allowed.
[[goal]]
figure = "nets_rerouted"
max    = 76
