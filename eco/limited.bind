# ============================================================================
# limited.bind : revision 1.5 change bound to the release 1.4 netlist
# ============================================================================

# PORT                KIND   REGISTER OR PIN
solver_state_1        q      u_core/u_dec/u_solver/state[1]
solver_state_0        q      u_core/u_dec/u_solver/state[0]
gain_min[0]           q      u_core/u_regs/cfg_gain_min[0]
gain_min[1]           q      u_core/u_regs/cfg_gain_min[1]
gain_min[2]           q      u_core/u_regs/cfg_gain_min[2]
gain_min[3]           q      u_core/u_regs/cfg_gain_min[3]
gain_min[4]           q      u_core/u_regs/cfg_gain_min[4]
gain_min[5]           q      u_core/u_regs/cfg_gain_min[5]
gain_min[6]           q      u_core/u_regs/cfg_gain_min[6]
gain_min[7]           q      u_core/u_regs/cfg_gain_min[7]
gain_min[8]           q      u_core/u_regs/cfg_gain_min[8]
gain_max[0]           q      u_core/u_regs/cfg_gain_max[0]
gain_max[1]           q      u_core/u_regs/cfg_gain_max[1]
gain_max[2]           q      u_core/u_regs/cfg_gain_max[2]
gain_max[3]           q      u_core/u_regs/cfg_gain_max[3]
gain_max[4]           q      u_core/u_regs/cfg_gain_max[4]
gain_max[5]           q      u_core/u_regs/cfg_gain_max[5]
gain_max[6]           q      u_core/u_regs/cfg_gain_max[6]
gain_max[7]           q      u_core/u_regs/cfg_gain_max[7]
gain_max[8]           q      u_core/u_regs/cfg_gain_max[8]
limited               spare  Q
reg_wr                q      u_core/u_spi/reg_wr
reg_rd                q      u_core/u_spi/reg_rd
reg_addr[0]           q      u_core/u_spi/header[0]
reg_addr[1]           q      u_core/u_spi/header[1]
reg_addr[2]           q      u_core/u_spi/header[2]
reg_addr[3]           q      u_core/u_spi/header[3]
reg_addr[4]           q      u_core/u_spi/header[4]
reg_addr[5]           q      u_core/u_spi/header[5]
reg_addr[6]           q      u_core/u_spi/header[6]
reg_wdata_3           q      u_core/u_spi/shift[3]
rdata_3_next_1_4      d      u_core/u_regs/reg_rdata[3]
rdata_0_next_1_4      d      u_core/u_regs/reg_rdata[0]

# Outputs
limited_next          spare  D
rdata_3_next          d      u_core/u_regs/reg_rdata[3]
rdata_0_next          d      u_core/u_regs/reg_rdata[0]

# IDCODE version bit 0 from its tie-low to its tie-high cell
move u_core/u_tap/u_revision/u_bit0_lo/L_LO u_core/u_tap/u_revision/u_bit0_hi/L_HI
