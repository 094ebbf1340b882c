// ============================================================================
// limited.v : revision 1.5 change over the release 1.4 netlist
// ============================================================================

// The changed logic of revision 1.5, written over signals that the release
// 1.4 layout already carries, for mapping onto its spare cells. Each input
// is bound to a register output or a net of that layout in limited.bind.
// The ECO layout is proved against the patched RTL by sign-off.

module eco_limited (
  input  logic       solver_state_1,
  input  logic       solver_state_0,
  input  logic [8:0] gain_min,
  input  logic [8:0] gain_max,
  input  logic       limited,
  input  logic       reg_wr,
  input  logic       reg_rd,
  input  logic [6:0] reg_addr,
  input  logic       reg_wdata_3,
  input  logic       rdata_3_next_1_4,
  input  logic       rdata_0_next_1_4,
  output logic       limited_next,
  output logic       rdata_3_next,
  output logic       rdata_0_next
);

  // Set in the solver's limit cycle
  (* keep *) logic limit_cycle;
  (* keep *) logic min_low_bits;
  (* keep *) logic max_low_bits;
  (* keep *) logic over_min;
  (* keep *) logic over_max;
  (* keep *) logic over_either;
  (* keep *) logic limited_set;

  assign limit_cycle  = solver_state_1 & ~solver_state_0;
  assign min_low_bits = |gain_min[7:0];
  assign max_low_bits = |gain_max[7:0];
  assign over_min     = gain_min[8] & min_low_bits;
  assign over_max     = gain_max[8] & max_low_bits;
  assign over_either  = over_min | over_max;
  assign limited_set  = limit_cycle & over_either;

  // Write 1 to clear, a set wins
  (* keep *) logic status_addr;
  (* keep *) logic limited_clear;

  assign status_addr   = (reg_addr == 7'h04);
  assign limited_clear = reg_wr & status_addr & reg_wdata_3;
  assign limited_next  = (limited & ~limited_clear) | limited_set;

  // Read data: STATUS[3] and the register set's revision in ID[0]. Release
  // 1.4 reads 0 in both bits at these addresses, so each bit only gains a
  // term while a read loads the read data register.
  (* keep *) logic id_addr;

  assign id_addr      = (reg_addr == 7'h00);
  assign rdata_3_next = rdata_3_next_1_4 | (reg_rd & status_addr & limited);
  assign rdata_0_next = rdata_0_next_1_4 | (reg_rd & id_addr);

endmodule
