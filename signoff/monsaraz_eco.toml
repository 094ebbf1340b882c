# ============================================================================
# monsaraz_eco.toml : sign-off of revision 1.3, the gain-range ECO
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

# The bench's gain-range test must catch the release 1.2 solver
[[fault]]
patch = "eco/faults/solver_1_2.patch"
fails = "bench"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/layout/5_final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
# Removed cells, written by scripts/eco_except.py from the ECO's list
except = [
  "rebuffer3448",
  "rebuffer3449",
  "u_core.u_dec.u_solver._0914_",
  "u_core.u_dec.u_solver._0915_",
  "u_core.u_dec.u_solver._0916_",
  "u_core.u_dec.u_solver._0917_",
  "u_core.u_dec.u_solver._0918_",
  "u_core.u_dec.u_solver._0919_",
  "u_core.u_dec.u_solver._0920_",
  "u_core.u_dec.u_solver._0921_",
  "u_core.u_dec.u_solver._0922_",
  "u_core.u_dec.u_solver._0923_",
  "u_core.u_dec.u_solver._0924_",
  "u_core.u_dec.u_solver._0925_",
  "u_core.u_dec.u_solver._0926_",
  "u_core.u_dec.u_solver._0927_",
  "u_core.u_dec.u_solver._0928_",
  "u_core.u_dec.u_solver._0929_",
  "u_core.u_dec.u_solver._0930_",
  "u_core.u_dec.u_solver._0931_",
  "u_core.u_dec.u_solver._0932_",
  "u_core.u_dec.u_solver._0933_",
  "u_core.u_dec.u_solver._0934_",
  "u_core.u_dec.u_solver._0935_",
  "u_core.u_dec.u_solver._0936_",
  "u_core.u_dec.u_solver._0937_",
  "u_core.u_dec.u_solver._0939_",
  "u_core.u_dec.u_solver._0941_",
  "u_core.u_dec.u_solver._0943_",
  "u_core.u_dec.u_solver._0945_",
  "u_core.u_dec.u_solver._0946_",
  "u_core.u_dec.u_solver._0947_",
  "u_core.u_dec.u_solver._0948_",
  "u_core.u_dec.u_solver._0949_",
  "u_core.u_dec.u_solver._0950_",
  "u_core.u_dec.u_solver._0951_",
  "u_core.u_dec.u_solver._0952_",
  "u_core.u_dec.u_solver._0953_",
  "u_core.u_dec.u_solver._0954_",
  "u_core.u_dec.u_solver._0955_",
  "u_core.u_dec.u_solver._0956_",
  "u_core.u_dec.u_solver._0957_",
  "u_core.u_dec.u_solver._0958_",
  "u_core.u_dec.u_solver._0959_",
  "u_core.u_dec.u_solver._0960_",
  "u_core.u_dec.u_solver._0961_",
  "u_core.u_dec.u_solver._0962_",
  "u_core.u_dec.u_solver._0963_",
  "u_core.u_dec.u_solver._0964_",
  "u_core.u_dec.u_solver._0965_",
  "u_core.u_dec.u_solver._0966_",
  "u_core.u_dec.u_solver._0967_",
  "u_core.u_dec.u_solver._0968_",
  "u_core.u_dec.u_solver._0969_",
  "u_core.u_dec.u_solver._0970_",
  "u_core.u_dec.u_solver._0971_",
  "u_core.u_dec.u_solver._0973_",
  "u_core.u_dec.u_solver._0974_",
  "u_core.u_dec.u_solver._0975_",
  "u_core.u_dec.u_solver._0976_",
  "u_core.u_dec.u_solver._0978_",
  "u_core.u_dec.u_solver._0979_",
  "u_core.u_dec.u_solver._0980_",
  "u_core.u_dec.u_solver._0981_",
  "u_core.u_dec.u_solver._0982_",
  "u_core.u_dec.u_solver._0983_",
  "u_core.u_dec.u_solver._0984_",
  "u_core.u_dec.u_solver._0985_",
  "u_core.u_dec.u_solver._0986_",
  "u_core.u_dec.u_solver._0987_",
  "u_core.u_dec.u_solver._0988_",
  "u_core.u_dec.u_solver._0989_",
  "u_core.u_dec.u_solver._0990_",
  "u_core.u_dec.u_solver._0991_",
  "u_core.u_dec.u_solver._0992_",
  "u_core.u_dec.u_solver._0993_",
  "u_core.u_dec.u_solver._0994_",
  "u_core.u_dec.u_solver._0995_",
  "u_core.u_dec.u_solver._0996_",
  "u_core.u_dec.u_solver._0997_",
  "u_core.u_dec.u_solver._0998_",
  "u_core.u_dec.u_solver._0999_",
  "u_core.u_dec.u_solver._1000_",
  "u_core.u_dec.u_solver._1001_",
  "u_core.u_dec.u_solver._1002_",
  "u_core.u_dec.u_solver._1003_",
  "u_core.u_dec.u_solver._1004_",
  "u_core.u_regs._0786_",
  "u_core.u_regs._0789_",
  "u_core.u_regs._0797_",
  "u_core.u_regs._0799_",
  "u_core.u_regs._0800_",
  "u_core.u_regs._0806_",
  "u_core.u_regs._0807_",
  "u_core.u_regs._0812_",
  "u_core.u_regs._0813_",
  "u_core.u_regs._0815_",
  "u_core.u_regs._0816_",
  "u_core.u_regs._0819_",
  "u_core.u_regs._0820_",
  "u_core.u_regs._0821_",
  "u_core.u_regs._0823_",
  "u_core.u_regs._0824_",
  "u_core.u_regs._0825_",
  "u_core.u_regs._0826_",
  "u_core.u_tap._346_",
  "u_core.u_tap._347_",
]
# End of removed cells
reason = "revision 1.3 is an ECO on the routed database of release 1.2: no start cell, clock-tree cell, pin or port may move. The cells excepted are the gates of the old next-state cones of the changed registers, which drive nothing once the new cones are in, and are removed"

# ============================================================================
# ECO targets
# ============================================================================

# Derived in the specification (section 8.3) from the cones of the changed
# registers in the patched and the release 1.2 netlists
[[goal]]
figure = "registers"
min    = 4459
max    = 4459

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 215

[[goal]]
figure = "cells_removed"
max    = 185

[[goal]]
figure = "nets_rerouted"
max    = 1008
