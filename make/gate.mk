# Gate-level simulations: scan shift through every chain, and a four-state reset

GATE_DIR := build/gate
NETLIST_sack_bank ?= build/sack_bank/final.v
NETLIST_sack_cache ?= build/sack_cache/final.v
GATE_CELLS := $(GATE_DIR)/cells.v

# Kit cell models
$(GATE_CELLS): scripts/sim/cell_models.tcl
	@mkdir -p $(@D)
	OUT=$@ yosys -q -c $<

# Netlists written from a database of any stage, for runs before the flow
# writes its own (make scan-flush-sack_bank NETLIST_sack_bank=build/gate/sack_bank.v)
GATE_DB_sack_bank ?= build/sack_bank/4_place.odb
GATE_DB_sack_cache ?= build/sack_cache/4_place.odb

.PHONY: gate-netlist-sack_bank gate-netlist-sack_cache
gate-netlist-sack_bank gate-netlist-sack_cache: gate-netlist-%:
	@mkdir -p $(GATE_DIR)
	DB=$(GATE_DB_$*) OUT=$(GATE_DIR)/$*.v $(OPENROAD) scripts/sim/write_netlist.tcl

# Scan shift
# Icarus is four-state and checks the unknown start of each chain too, but
# would take about an hour on the whole top, so the top runs in Verilator.
.PHONY: scan-flush-sack_bank scan-flush-sack_cache
scan-flush-sack_bank: $(GATE_CELLS) $(NETLIST_sack_bank)
	scripts/sim/scan_flush.sh sack_bank icarus $(GATE_DIR)/scan_flush/sack_bank $(NETLIST_sack_bank)

scan-flush-sack_cache: $(GATE_CELLS) $(NETLIST_sack_cache) $(NETLIST_sack_bank)
	scripts/sim/scan_flush.sh sack_cache verilator $(GATE_DIR)/scan_flush/sack_cache \
		$(NETLIST_sack_cache) $(NETLIST_sack_bank)

# Four-state reset
.PHONY: xcheck-sack_bank xcheck-sack_cache
xcheck-sack_bank: $(GATE_CELLS) $(NETLIST_sack_bank)
	scripts/sim/xcheck.sh sack_bank $(GATE_DIR)/xcheck/sack_bank $(NETLIST_sack_bank)

xcheck-sack_cache: $(GATE_CELLS) $(NETLIST_sack_cache) $(NETLIST_sack_bank)
	scripts/sim/xcheck.sh sack_cache $(GATE_DIR)/xcheck/sack_cache $(NETLIST_sack_cache) $(NETLIST_sack_bank)

# Bad inputs
# $(1): case, $(2): command, $(3): pattern that the failure must print
define gate_must_fail
	@mkdir -p $(GATE_DIR)/fails
	if $(2) > $(GATE_DIR)/fails/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; exit 1; fi
	grep -E '$(strip $(3))' $(GATE_DIR)/fails/$(1).log
endef

.PHONY: scan-flush-fails xcheck-fails
scan-flush-fails: $(GATE_CELLS) $(NETLIST_sack_bank)
	$(call gate_must_fail,cut_scan_input,DAMAGE=tests/cases/gate_cut_scan_input.py \
		scripts/sim/scan_flush.sh sack_bank icarus $(GATE_DIR)/fails/cut_scan_input $(NETLIST_sack_bank),\
		^scan_chains: FAIL sack_bank chain [0-9]+: .* feeds nothing$$)
	$(call gate_must_fail,scan_enable_low,DAMAGE=tests/cases/gate_scan_enable_low.py \
		scripts/sim/scan_flush.sh sack_bank icarus $(GATE_DIR)/fails/scan_enable_low $(NETLIST_sack_bank),\
		^chain [0-9]+: .* [1-9][0-9]* wrong.*FAIL$$)
	$(call gate_must_fail,long_chain_table,TABLE_DAMAGE=tests/cases/gate_long_chain_table.sh \
		scripts/sim/scan_flush.sh sack_bank icarus $(GATE_DIR)/fails/long_chain_table $(NETLIST_sack_bank),\
		^chain 0: .*FAIL$$)

xcheck-fails: $(GATE_CELLS) $(NETLIST_sack_bank)
	$(call gate_must_fail,unreset_output,DAMAGE=tests/cases/gate_unreset_output.py \
		scripts/sim/xcheck.sh sack_bank $(GATE_DIR)/fails/unreset_output $(NETLIST_sack_bank),\
		^control init_done: unknown in [0-9]+ of [0-9]+ cycles.*FAIL$$)
