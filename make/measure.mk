# Own measurements

# The database checks take a level's final database unless MEASURE_STAGE or
# DATABASE names another. The flat sessions read sign-off's final netlists
# and parasitics.
MEASURE_STAGE ?= 7_final
MEASURE_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff
MEASURE_OPENROAD := $(OPENROAD) -threads $(MEASURE_THREADS)
MEASURE_STA := sta -no_splash -exit -threads $(MEASURE_THREADS)
FLAT_CORNERS := slow fast
FLAT_MODES := func shift

.PHONY: measure measure-fails channels port-skew flat-timing port-skew-development flat-timing-development

# Database measurements of one level
define measure_level
.PHONY: slvt-share-$(1) utilization-$(1)
slvt-share-$(1):
	@mkdir -p build/measure
	LEVEL=$(1) MEASURE_STAGE=$(MEASURE_STAGE) $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl \
		2>&1 | tee build/measure/slvt_share_$(1).log

utilization-$(1):
	@mkdir -p build/measure
	LEVEL=$(1) MEASURE_STAGE=$(MEASURE_STAGE) $(MEASURE_OPENROAD) scripts/measure/utilization.tcl \
		2>&1 | tee build/measure/utilization_$(1).log
endef
$(foreach level,sack_bank sack_cache,$(eval $(call measure_level,$(level))))

channels:
	@mkdir -p build/measure
	MEASURE_STAGE=$(MEASURE_STAGE) $(MEASURE_OPENROAD) scripts/measure/channels.tcl 2>&1 | tee build/measure/channels.log

# Flat sessions, one corner each
define measure_corner
.PHONY: port-skew-$(1)
port-skew-$(1): | $(UNPACKED)
	@mkdir -p build/measure
	CORNER=$(1) SIGNOFF_OUT=$(SIGNOFF_OUT) $(MEASURE_STA) scripts/measure/port_skew.tcl \
		2>&1 | tee build/measure/port_skew_$(1).log
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call measure_corner,$(corner))))

define measure_flat
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): | $(UNPACKED)
	@mkdir -p build/measure/flat
	MODE=$(1) CORNER=$(2) SIGNOFF_OUT=$(SIGNOFF_OUT) $(MEASURE_STA) scripts/measure/flat_timing.tcl \
		2>&1 | tee build/measure/flat/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call measure_flat,$(mode),$(corner)))))

# A flat session takes four threads and about 5 GB, so the sessions run one
# after another even under make -j.
.NOTPARALLEL: measure port-skew flat-timing

port-skew: $(addprefix port-skew-,$(FLAT_CORNERS))
# Every session runs even after one has failed, and the target fails at
# the end: in run full_signoff_five the first session's verdict (functional
# mode at SS) stopped the target, and the other three sessions ran only by
# hand afterwards.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix flat-timing-$(mode)-,$(FLAT_CORNERS)))
flat-timing:
	status=0; for session in $(FLAT_SESSIONS); do \
		$(MAKE) --no-print-directory $$session || status=1; \
	done; \
	exit $$status
measure: slvt-share-sack_bank slvt-share-sack_cache utilization-sack_bank utilization-sack_cache channels \
	port-skew flat-timing

# Development runs
# Netlists written from earlier databases and timed with the placer's
# estimated wires, to try the flat scripts before sign-off has written its
# outputs. Their figures are not results.
DEVELOPMENT_STAGE ?= 4_place
DEVELOPMENT := build/measure/dev
DEVELOPMENT_INPUTS := PARASITICS=estimated MEASURE_OUT=$(DEVELOPMENT) \
	TOP_NETLIST=$(DEVELOPMENT)/sack_cache.v PARTITION_NETLIST=$(DEVELOPMENT)/sack_bank.v \
	TOP_SPEF=$(DEVELOPMENT)/sack_cache.spef PARTITION_SPEF=$(DEVELOPMENT)/sack_bank.spef

.PHONY: development-views
development-views: | $(UNPACKED)
	@mkdir -p $(DEVELOPMENT)
	for level in sack_bank sack_cache; do \
		LEVEL=$$level DATABASE=build/$$level/$(DEVELOPMENT_STAGE).odb MEASURE_OUT=$(DEVELOPMENT) \
			$(MEASURE_OPENROAD) scripts/measure/development_views.tcl > $(DEVELOPMENT)/views_$$level.log 2>&1; \
	done

port-skew-development: development-views
	CORNER=slow $(DEVELOPMENT_INPUTS) $(MEASURE_STA) scripts/measure/port_skew.tcl \
		2>&1 | tee $(DEVELOPMENT)/port_skew_slow.log

flat-timing-development: development-views
	MODE=func CORNER=slow $(DEVELOPMENT_INPUTS) $(MEASURE_STA) scripts/measure/flat_timing.tcl \
		2>&1 | tee $(DEVELOPMENT)/flat_func_slow.log

# Failure tests
# Every measurement must fail on its bad input, and for the reason named:
# $(1) is the log, $(2) the failures expected in it, $(3) the run.
FAILS := build/measure/fails

define expect_failure
	if $(3) > $(FAILS)/$(1).log 2>&1; then echo "$(1): passed its bad input"; exit 1; fi
	for name in $(2); do grep -q "^FAIL $$name" $(FAILS)/$(1).log || { echo "$(1): no FAIL $$name"; exit 1; }; done
	grep "^FAIL" $(FAILS)/$(1).log
endef

measure-fails: | $(UNPACKED)
	@mkdir -p $(FAILS)
	$(call expect_failure,slvt_swap,slvt_share,LEVEL=sack_bank MEASURE_STAGE=$(MEASURE_STAGE) \
		DAMAGE=tests/cases/measure_slvt_swap.tcl $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl)
	$(call expect_failure,lost_cells,start_utilization,LEVEL=sack_bank MEASURE_STAGE=$(MEASURE_STAGE) \
		DAMAGE=tests/cases/measure_lost_cells.tcl $(MEASURE_OPENROAD) scripts/measure/utilization.tcl)
	$(call expect_failure,missing_database,input,LEVEL=sack_cache DATABASE=$(FAILS)/missing.odb \
		$(MEASURE_OPENROAD) scripts/measure/utilization.tcl)
	$(call expect_failure,shifted_bank,channel_width_max channel_width_min spine_height channel_density, \
		MEASURE_STAGE=$(MEASURE_STAGE) DAMAGE=tests/cases/measure_shifted_bank.tcl \
		$(MEASURE_OPENROAD) scripts/measure/channels.tcl)
	$(call expect_failure,late_bank_clock,port_window,CORNER=slow SIGNOFF_OUT=$(SIGNOFF_OUT) MEASURE_OUT=$(FAILS) \
		DAMAGE=tests/cases/measure_late_bank_clock.tcl $(MEASURE_STA) scripts/measure/port_skew.tcl)
	grep -q "^FAIL port_window:.*u_bank5/" $(FAILS)/late_bank_clock.log
	$(call expect_failure,slow_fill_wire,setup_func_slow,MODE=func CORNER=slow SIGNOFF_OUT=$(SIGNOFF_OUT) \
		MEASURE_OUT=$(FAILS) DAMAGE=tests/cases/measure_slow_fill_wire.tcl $(MEASURE_STA) scripts/measure/flat_timing.tcl)
	grep -q "u_bank2/fill_data" $(FAILS)/flat/func_slow_setup.rpt
