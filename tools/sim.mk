# ============================================================================
# sim.mk : simulator commands of the gate-level test runs
# ============================================================================

SIM_THREADS := 4

# Gate-level runs start every register at X, with the kit's cell models
# untimed and the SRAM models in their functional form. The scripts put the
# file list and the bench's top in place of {files} and {top}.
GATE_SIM := env TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --seed 1 \
            -nospecify +define+FUNCTIONAL --timescale 1ns/1ps -f {files} --top {top}

# Runs with the layout's delays keep the cells' specify blocks and annotate
# the SDF at the bench's dut instance, its maximum values for the slow file
# and its minimum for the fast one ({delays}). The functional SRAM models
# have no specify block and are timed at their pins. Timing checks only
# report, into the file that the scripts read ({checks}).
GATE_SIM_SDF := env TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --seed 1 \
                +define+FUNCTIONAL --timescale 1ns/1ps -sdf {delays}:{top}.dut={sdf} \
                -tchk_report {checks} -f {files} --top {top}

# Columns of that report which the scripts read: time and shortfall in ps,
# instance and check
GATE_CHECK_COLUMNS := t instance check short_by
