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
# checksum file is rewritten only then, so make sees the change by date.
define checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

build/$(1)/4_1_global.sum: FORCE build/$(1)/3_pdn.odb $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl \
		flow/settings/$(1)/place.tcl constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1))
	$$(checksum)

build/$(1)/4_1_global.odb: build/$(1)/4_1_global.sum
	LEVEL=$(1) $(OPENROAD) flow/global_place.tcl 2>&1 | tee build/$(1)/4_1_global.log

build/$(1)/4_place.sum: FORCE build/$(1)/4_1_global.odb $(COMMON) flow/detail_place.tcl \
		flow/settings/$(1)/place.tcl constraints/$(1)/func.sdc $(BLOCK_VIEWS_$(1))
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
BLOCK_VIEWS_sack_cache := build/sack_bank/sack_bank.lef build/sack_bank/sack_bank_SS.lib

build/sack_bank/views.sum: FORCE build/sack_bank/4_place.odb $(COMMON) flow/abstract.tcl constraints/sack_bank/func.sdc
	$(checksum)

build/sack_bank/sack_bank.lef build/sack_bank/sack_bank_SS.lib &: build/sack_bank/views.sum
	LEVEL=sack_bank $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/sack_bank/abstract.log

.PHONY: sack_bank-views
sack_bank-views: $(BLOCK_VIEWS_sack_cache)

$(foreach level,sack_bank sack_cache,$(eval $(call level_rules,$(level))))

# Clock tree and global route of the partition
build/sack_bank/5_cts.sum: FORCE build/sack_bank/4_place.odb $(COMMON) flow/cts.tcl \
		flow/settings/sack_bank/place.tcl flow/settings/sack_bank/cts.tcl constraints/sack_bank/func.sdc
	$(checksum)

build/sack_bank/5_cts.odb: build/sack_bank/5_cts.sum
	LEVEL=sack_bank $(OPENROAD) flow/cts.tcl 2>&1 | tee build/sack_bank/5_cts.log

build/sack_bank/6_grt.sum: FORCE build/sack_bank/5_cts.odb $(COMMON) flow/global_route.tcl \
		flow/settings/sack_bank/place.tcl flow/settings/sack_bank/cts.tcl flow/settings/sack_bank/route.tcl \
		constraints/sack_bank/func.sdc
	$(checksum)

build/sack_bank/6_grt.odb: build/sack_bank/6_grt.sum
	LEVEL=sack_bank $(OPENROAD) flow/global_route.tcl 2>&1 | tee build/sack_bank/6_grt.log

.PHONY: sack_bank-cts sack_bank-grt
sack_bank-cts: build/sack_bank/5_cts.odb
sack_bank-grt: build/sack_bank/6_grt.odb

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
ci-flow: check-floorplan check-floorplan-fails
ci-early: early-sack_bank early-sack_cache

FORCE:

# CI: the testbench and its mutants on the top, then the flow and early checks
CI_CORES ?= 15

.PHONY: ci ci-bench
ci-bench:
	signoff run signoff/sack_cache.toml --only lock,design,bench,mutants --out build/signoff/sack_cache.ci -j $(CI_CORES)

ci:
	bash scripts/ci_steps.sh ci-bench ci-flow ci-early

# Layout pictures for the documents
.PHONY: pictures
pictures: build/sack_bank/4_place.odb build/sack_cache/4_place.odb
	for level in sack_bank sack_cache; do \
		LEVEL=$$level STAGE=4_place IMAGE=doc/images/$${level}_place.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
			$(OPENROAD) scripts/layout_picture.tcl > build/$$level/picture.log 2>&1; \
	done
