# Hand-off views of both levels

# The top's own views, each corner in a session of its own
TOP_VIEWS := build/sack_cache/sack_cache.lef $(foreach c,SS TT FF,build/sack_cache/sack_cache_$(c).lib)

build/sack_cache/views.sum: FORCE build/sack_cache/7_final.odb build/sack_cache/sack_cache.spef $(COMMON) \
		flow/abstract.tcl constraints/sack_cache/func.sdc $(BLOCK_VIEWS_sack_cache)
	$(checksum)

build/sack_cache/sack_cache.lef build/sack_cache/sack_cache_SS.lib &: build/sack_cache/views.sum
	LEVEL=sack_cache CORNER=SS $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/sack_cache/abstract_SS.log

build/sack_cache/sack_cache_TT.lib build/sack_cache/sack_cache_FF.lib: build/sack_cache/sack_cache_%.lib: build/sack_cache/views.sum
	LEVEL=sack_cache CORNER=$* $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/sack_cache/abstract_$*.log

# Pin order
build/%/pins.csv: build/%/7_final.odb scripts/pin_order.tcl
	DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/pin_order.tcl

# One folder for each level: GDS, LEF, Liberty by corner, netlist, SPEF,
# the SDC of each mode, and the pin order
HANDOFF := build/handoff

define handoff_level
$(HANDOFF)/$(1): build/$(1)/$(1).gds build/$(1)/$(1).lef $(foreach c,SS TT FF,build/$(1)/$(1)_$(c).lib) \
		build/$(1)/final.v build/$(1)/$(1).spef build/$(1)/pins.csv constraints/$(1)/func.sdc constraints/$(1)/shift.sdc
	rm -rf $$@
	mkdir -p $$@
	cp build/$(1)/$(1).gds build/$(1)/$(1).lef build/$(1)/$(1).spef build/$(1)/pins.csv $$@/
	cp $(foreach c,SS TT FF,build/$(1)/$(1)_$(c).lib) $$@/
	cp build/$(1)/final.v $$@/$(1).v
	cp constraints/$(1)/func.sdc $$@/$(1)_func.sdc
	cp constraints/$(1)/shift.sdc $$@/$(1)_shift.sdc
endef
$(foreach level,sack_bank sack_cache,$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(HANDOFF)/sack_bank $(HANDOFF)/sack_cache
	ls -l $(HANDOFF)/*
