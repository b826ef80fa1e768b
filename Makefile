SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_splash -exit
YOSYS := yosys -q -l

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_BANK := $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_sack_bank := $(RTL_COMMON) $(RTL_BANK)
RTL_sack_cache := $(RTL_COMMON) $(RTL_BANK) $(RTL_TOP)

.PHONY: all kit FORCE
all: sack_cache-place

# Kit copies
# ABC reads no compressed Liberty and stumbles over several files at once, so
# the kit's files are unpacked, and the slow-corner ones joined into one
# library for each threshold.
FAMILIES := INVBUF SIMPLE AO OA
VTS := LVT RVT SLVT
CORNERS := SS TT FF
kit_name = asap7sc7p5t_$(1)_$(2)_$(3)_nldm_$(if $(filter INVBUF,$(1)),220122,211120).lib
UNPACKED := $(foreach f,$(FAMILIES),$(foreach v,$(VTS),$(foreach c,$(CORNERS),build/kit/lib/$(call kit_name,$f,$v,$c))))
MERGED := $(foreach v,LVT RVT,build/kit/lib/merged_$(v)_SS.lib)

kit: $(UNPACKED) $(MERGED)

build/kit/lib/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

build/kit/lib/merged_%_SS.lib: flow/lib/merge_liberty.tcl $(UNPACKED)
	tclsh $< $@ asap7_$*_ss $(foreach f,$(FAMILIES),build/kit/lib/$(call kit_name,$f,$*,SS)) \
		$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$*_SS_nldm_220123.lib

# Checksums
# A stage reruns only when the content of one of its inputs has changed. Its
# checksum file is rewritten only then, so make sees the change by date. The
# new sum goes to a file named by the shell's process number, so that two
# make processes that check the same stage do not move each other's file.
define checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

COMMON := flow/settings/common.tcl flow/lib/open.tcl flow/lib/checks.tcl

# Stages of one level
# $(1): level
define level_rules
build/$(1)/synth.sum: FORCE $(RTL_$(1)) flow/synth.tcl flow/settings/common.tcl flow/settings/$(1)/synth.tcl \
		flow/lib/clock_gate.v flow/lib/abc_speed.script
	$$(checksum)

build/$(1)/synth.v: build/$(1)/synth.sum | kit
	LEVEL=$(1) RTL_FILES="$(RTL_$(1))" $(YOSYS) build/$(1)/synth.log -c flow/synth.tcl

build/$(1)/2_floorplan.sum: FORCE build/$(1)/synth.v $(COMMON) flow/floorplan.tcl flow/floorplan/$(1).tcl \
		flow/lib/pins.tcl flow/settings/$(1)/floorplan.tcl constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1))
	$$(checksum)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sum
	LEVEL=$(1) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee build/$(1)/2_floorplan.log

build/$(1)/3_pdn.sum: FORCE build/$(1)/2_floorplan.odb $(COMMON) flow/pdn.tcl flow/pdn/$(1).tcl \
		flow/settings/$(1)/pdn.tcl
	$$(checksum)

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.sum
	LEVEL=$(1) $(OPENROAD) flow/pdn.tcl 2>&1 | tee build/$(1)/3_pdn.log

build/$(1)/4_1_global.sum: FORCE build/$(1)/3_pdn.odb $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
		flow/settings/$(1)/place.tcl constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1)) $(GLOBAL_SCRIPTS_$(1))
	$$(checksum)

build/$(1)/4_1_global.odb: build/$(1)/4_1_global.sum
	LEVEL=$(1) $(OPENROAD) flow/global_place.tcl 2>&1 | tee build/$(1)/4_1_global.log

build/$(1)/4_place.sum: FORCE build/$(1)/4_1_global.odb $(COMMON) flow/detail_place.tcl \
		flow/settings/$(1)/place.tcl constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1)) $(PLACE_SCRIPTS_$(1))
	$$(checksum)

build/$(1)/4_place.odb: build/$(1)/4_place.sum
	LEVEL=$(1) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee build/$(1)/4_place.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global $(1)-place
$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-global: build/$(1)/4_1_global.odb
$(1)-place: build/$(1)/4_place.odb
endef

# Partition views for the top
# Each corner's Liberty is written in a session of its own.
BLOCK_VIEWS_sack_cache := build/sack_bank/sack_bank.lef $(foreach c,SS TT FF,build/sack_bank/sack_bank_$(c).lib)

build/sack_bank/views.sum: FORCE build/sack_bank/7_final.odb build/sack_bank/sack_bank.spef $(COMMON) \
		flow/abstract.tcl flow/lib/pin_band.tcl constraints/sack_bank/func.sdc
	$(checksum)

build/sack_bank/sack_bank.lef build/sack_bank/sack_bank_SS.lib &: build/sack_bank/views.sum
	LEVEL=sack_bank CORNER=SS $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/sack_bank/abstract_SS.log

build/sack_bank/sack_bank_TT.lib build/sack_bank/sack_bank_FF.lib: build/sack_bank/sack_bank_%.lib: build/sack_bank/views.sum
	LEVEL=sack_bank CORNER=$* $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/sack_bank/abstract_$*.log

.PHONY: sack_bank-views
sack_bank-views: $(BLOCK_VIEWS_sack_cache)

# Scripts that a level's placement, clock tree and global-route stages source
# besides their own
GLOBAL_SCRIPTS_sack_cache := flow/port_seeds.tcl
PLACE_SCRIPTS_sack_cache := flow/column_buffers.tcl flow/channel_logic.tcl flow/scan_top.tcl
CTS_SCRIPTS_sack_cache := flow/clock_strays.tcl
GRT_SCRIPTS_sack_cache := flow/lib/grt_repair.tcl flow/lib/edge_columns.tcl flow/lib/port_advance.tcl flow/lib/clock_advance.tcl

$(foreach level,sack_bank sack_cache,$(eval $(call level_rules,$(level))))

# Clock tree, routing and final stages of one level
# $(1): level
define route_rules
build/$(1)/5_cts.sum: FORCE build/$(1)/4_place.odb $(COMMON) flow/cts.tcl flow/balance_clock.tcl flow/lib/clock_cells.tcl flow/lib/hold_finish.tcl \
		flow/settings/$(1)/place.tcl flow/settings/$(1)/cts.tcl constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1)) \
		$(CTS_SCRIPTS_$(1))
	$$(checksum)

build/$(1)/5_cts.odb: build/$(1)/5_cts.sum
	LEVEL=$(1) $(OPENROAD) flow/cts.tcl 2>&1 | tee build/$(1)/5_cts.log

build/$(1)/6_grt.sum: FORCE build/$(1)/5_cts.odb $(COMMON) flow/global_route.tcl flow/lib/shift_paths.tcl flow/lib/clock_cells.tcl \
		flow/settings/$(1)/place.tcl flow/settings/$(1)/cts.tcl flow/settings/$(1)/route.tcl \
		constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1)) $(GRT_SCRIPTS_$(1))
	$$(checksum)

build/$(1)/6_grt.odb: build/$(1)/6_grt.sum
	LEVEL=$(1) $(OPENROAD) flow/global_route.tcl 2>&1 | tee build/$(1)/6_grt.log

build/$(1)/7_route.sum: FORCE build/$(1)/6_grt.odb $(COMMON) flow/detail_route.tcl flow/settings/$(1)/route.tcl
	$$(checksum)

build/$(1)/7_route.odb: build/$(1)/7_route.sum
	LEVEL=$(1) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee build/$(1)/7_route.log

build/$(1)/7_eco.sum: FORCE build/$(1)/7_route.odb $(COMMON) flow/eco.tcl flow/lib/pin_access.tcl flow/lib/clock_cells.tcl flow/lib/clock_advance.tcl flow/lib/hold_finish.tcl flow/lib/setup_skew.tcl flow/lib/capture_vt.tcl \
		flow/settings/$(1)/place.tcl \
		flow/settings/$(1)/cts.tcl flow/settings/$(1)/route.tcl flow/settings/$(1)/eco.tcl \
		constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1))
	$$(checksum)

build/$(1)/7_eco.odb: build/$(1)/7_eco.sum
	LEVEL=$(1) $(OPENROAD) flow/eco.tcl 2>&1 | tee build/$(1)/7_eco.log

build/$(1)/7_retry.sum: FORCE build/$(1)/7_eco.odb $(COMMON) flow/route_retry.tcl flow/lib/pin_access.tcl flow/settings/$(1)/route.tcl
	$$(checksum)

build/$(1)/7_retry.odb: build/$(1)/7_retry.sum
	LEVEL=$(1) $(OPENROAD) flow/route_retry.tcl 2>&1 | tee build/$(1)/7_retry.log

build/$(1)/7_final.sum: FORCE $(FINAL_FROM_$(1)) $(COMMON) flow/final.tcl flow/settings/$(1)/route.tcl \
		constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1))
	$$(checksum)

build/$(1)/7_final.odb build/$(1)/7_final.def build/$(1)/final.v build/$(1)/$(1).spef &: build/$(1)/7_final.sum
	LEVEL=$(1) FINAL_FROM=$(FINAL_FROM_$(1)) $(OPENROAD) flow/final.tcl 2>&1 | tee build/$(1)/7_final.log

build/$(1)/$(1).gds: build/$(1)/7_final.def flow/stream_gds.py $(BLOCK_GDS_$(1))
	$(PYTHON_EXE) flow/stream_gds.py --tech $(KIT)/KLayout/asap7.lyt --def $$< --top $(1) \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach t,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) \
			$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef $(BLOCK_LEFS_$(1)) \
		--gds $(foreach t,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(t)_220121a.gds) \
		--block-gds $(BLOCK_GDS_$(1)) --allow-empty 'fakeram_.*' --out $$@ 2>&1 | tee build/$(1)/gds.log

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-retry $(1)-final
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/6_grt.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-eco: build/$(1)/7_eco.odb
$(1)-retry: build/$(1)/7_retry.odb
$(1)-final: build/$(1)/7_final.odb build/$(1)/$(1).gds
endef

# Levels with a timing ECO on the routed database ahead of the final stage
# The top's hold repair at global route works on placement estimates, and
# in run top_third_trial it still left the fill inputs 42.9 ps short at FF.
# The partition's stage added 981 hold buffers in run bank_fifth_route and
# its detailed route stopped at 607 markers. With the scan chains grouped by
# clock (run bank_scan_groups) it added 496 and ended at 221 markers, which
# a route of the nets that they name cleared (run hold_finish), so the
# partition has the stage too. The markers that the ECO stage's route
# leaves are routed again in a stage of their own (route_retry.tcl), which
# writes the database unchanged when there are none.
ECO_LEVELS := sack_bank sack_cache
$(foreach level,sack_bank sack_cache,$(eval FINAL_FROM_$(level) := build/$(level)/$(if $(filter $(level),$(ECO_LEVELS)),7_retry,7_route).odb))

# The top's route retry is followed by a stage that routes again the nets
# named by any marker the retry leaves (flow/route_fix.tcl): in run six the
# top's retry ended with one Short along a partition's edge.
VT_FROM_sack_bank := build/sack_bank/7_retry.odb
VT_FROM_sack_cache := build/sack_cache/7_fix.odb

# Both levels' final stages read the database of a stage that puts the
# cells on the last setup misses' paths into SLVT on the routed wires
# (flow/path_vt_stage.tcl).
$(foreach level,sack_bank sack_cache,$(eval FINAL_FROM_$(level) := build/$(level)/7_vt.odb))

build/sack_cache/7_fix.sum: FORCE build/sack_cache/7_retry.odb $(COMMON) flow/route_fix.tcl flow/settings/sack_cache/route.tcl
	$(checksum)

build/sack_cache/7_fix.odb: build/sack_cache/7_fix.sum
	LEVEL=sack_cache $(OPENROAD) flow/route_fix.tcl 2>&1 | tee build/sack_cache/7_fix.log

define vt_rules
build/$(1)/7_vt.sum: FORCE $(VT_FROM_$(1)) $(COMMON) flow/path_vt_stage.tcl flow/lib/path_vt.tcl \
		flow/settings/$(1)/cts.tcl flow/settings/$(1)/route.tcl flow/settings/$(1)/vt.tcl \
		constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1))
	$$(checksum)

build/$(1)/7_vt.odb: build/$(1)/7_vt.sum
	LEVEL=$(1) VT_FROM=$(VT_FROM_$(1)) $(OPENROAD) flow/path_vt_stage.tcl 2>&1 | tee build/$(1)/7_vt.log
endef
$(foreach level,sack_bank sack_cache,$(eval $(call vt_rules,$(level))))

# The top's final stage reads a stage that puts the clock buffer above port
# registers clocked too early for sign-off's port window into RVT, on the
# routed wires (flow/port_window_vt.tcl; run full_signoff_ten read 43.4 ps
# against 42 at SS on the eviction port's spare entries).
build/sack_cache/7_window.sum: FORCE build/sack_cache/7_vt.odb $(COMMON) flow/port_window_vt.tcl \
		flow/settings/sack_cache/route.tcl constraints/sack_cache/func.sdc $(BLOCK_VIEWS_sack_cache)
	$(checksum)

build/sack_cache/7_window.odb: build/sack_cache/7_window.sum
	LEVEL=sack_cache WINDOW_FROM=build/sack_cache/7_vt.odb $(OPENROAD) flow/port_window_vt.tcl 2>&1 | tee build/sack_cache/7_window.log
FINAL_FROM_sack_cache := build/sack_cache/7_window.odb

BLOCK_LEFS_sack_cache := build/sack_bank/sack_bank.lef
BLOCK_GDS_sack_cache := build/sack_bank/sack_bank.gds
PYTHON_EXE ?= python3

$(foreach level,sack_bank sack_cache,$(eval $(call route_rules,$(level))))

# Floorplan and scan targets
.PHONY: check-floorplan check-floorplan-top check-floorplan-fails
check-floorplan: build/sack_bank/4_1_global.odb
	LEVEL=sack_bank $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: build/sack_cache/4_1_global.odb
	LEVEL=sack_cache $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the damaged floorplan, and on the checks named there.
check-floorplan-fails: build/sack_bank/4_1_global.odb
	@mkdir -p build/tests
	if LEVEL=sack_bank DAMAGE=tests/cases/floorplan_turned_sram.tcl $(OPENROAD) scripts/check_floorplan.tcl \
			> build/tests/floorplan_turned_sram.log 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q "^FAIL macro_orientation" build/tests/floorplan_turned_sram.log
	grep -q "^FAIL pin_sides" build/tests/floorplan_turned_sram.log
	grep "^FAIL" build/tests/floorplan_turned_sram.log

# Sign-off's early checks of constraints and taps
.PHONY: early-sack_bank early-sack_cache
early-sack_bank: build/sack_bank/4_1_global.odb
	signoff run signoff/sack_bank.toml --early $< --out build/signoff/sack_bank.early

early-sack_cache: build/sack_cache/synth.v
	signoff run signoff/sack_cache.toml --early $< --out build/signoff/sack_cache.early

# CI: the partition through global placement with its checks, and the early
# sign-off of both levels
.PHONY: ci-flow ci-early
ci-flow: check-floorplan check-floorplan-fails pin-access-test
ci-early: early-sack_bank early-sack_cache

FORCE:

# Own checks and sign-off targets
-include $(sort $(wildcard make/*.mk))

# CI: the testbench and its mutants on the top, the select register check,
# then the flow and early checks
CI_CORES ?= 15

.PHONY: ci ci-bench
ci-bench:
	signoff run signoff/sack_cache.toml --only lock,design,bench,mutants --out build/signoff/sack_cache.ci -j $(CI_CORES)

ci:
	bash scripts/ci_steps.sh ci-bench select-check select-check-fails ci-coverage ci-flow ci-early

# Layout pictures for the documents, from each level's final database
.PHONY: pictures
pictures: build/sack_bank/7_final.odb build/sack_cache/7_final.odb
	LEVEL=sack_bank STAGE=7_final IMAGE=doc/images/sack_bank_route.png WIDTH=700 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl > build/sack_bank/picture.log 2>&1
	LEVEL=sack_cache STAGE=7_final IMAGE=doc/images/sack_cache_route.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl > build/sack_cache/picture.log 2>&1
