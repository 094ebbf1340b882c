# ============================================================================
# sim.mk : simulator commands of the gate-level test runs
# ============================================================================

SIM_THREADS := 4

# Gate-level runs start every register at X, with the kit's cell models
# untimed and the SRAM models in their functional form. The scripts put the
# file list and the bench's top in place of {files} and {top}.
GATE_SIM := env TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --seed 1 \
            -nospecify +define+FUNCTIONAL --timescale 1ns/1ps -f {files} --top {top}
