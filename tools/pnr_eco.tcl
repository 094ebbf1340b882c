# ============================================================================
# pnr_eco.tcl : router options of the repair stage
# ============================================================================

# Cells of the routed layout keep their places in repair
set ::setup_repair_options {-skip_cell_moves}

# By default the router's hold repair goes on padding ends that already meet
# the margin, which doubled the delay on the pins' paths into the
# boundary-scan capture stages in the extest pass (302 cells where 160 met
# the margin) and put one cell on the bp_ready stem that cost its functional
# path 0.75 ns of setup. Only ends under the margin are padded.
set ::hold_repair_options {-skip_cell_moves -hold_missed_only}
