# ============================================================================
# port_load.mk : output ports timed with the bond pad load
# ============================================================================

# The three-state pads' tables stop at 10 pF, which the board load and their
# own pin exceed already, as the sign-off's pending list records. Their load
# is reported, and their slack judged, but not their load range.
PORT_LOAD_OPEN := pad_spi_miso/pad pad_tdo/pad

.PHONY: check-port-load
check-port-load: $(LAYOUT_DIR)/5_final.def
	$(call logged,env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< CHECK_LOAD_OPEN="$(PORT_LOAD_OPEN)" \
	  openroad -no_splash -exit scripts/check_port_load.tcl,$(LAYOUT_DIR)/logs/check_port_load.log)
	grep -E '^(FAIL|OPEN) ' $(LAYOUT_DIR)/logs/check_port_load.log || true
	tail -n 26 $(LAYOUT_DIR)/logs/check_port_load.log
