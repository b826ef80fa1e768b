# NACK threshold ECO on the frozen routed partition, and the top timed and
# streamed again on the partition's new views

ECO_THREADS ?= 4
ECO_BANK := $(ECO_BUILD)/sack_bank
ECO_TOP := $(ECO_BUILD)/sack_cache
ECO_RTL_sack_bank := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_sack_bank))
ECO_CUT_SIGNALS := u_nack_scan.report u_nack_scan.nack_after u_nack_scan.nack_state
ECO_LIBERTY := $(foreach v,$(VTS),$(foreach f,$(FAMILIES),build/kit/lib/$(call kit_name,$f,$v,SS)) \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(v)_SS_nldm_220123.lib) \
	$(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib
ECO_OPENROAD := $(OPENROAD) -threads $(ECO_THREADS)

# Run directory
# The frozen stage scripts read and write build/LEVEL below the working
# directory. They run unchanged in a directory whose build/sack_bank and
# build/sack_cache are the ECO's folders, through eco/capped.tcl, which holds
# their thread count to ECO_THREADS.
ECO_RUN := $(ECO_BUILD)/run
ECO_RUN_LINKS := flow eco constraints
ECO_IN_RUN = cd $(ECO_RUN) && ECO_THREADS=$(ECO_THREADS)

$(ECO_RUN)/links.done:
	mkdir -p $(ECO_RUN)/build $(ECO_BANK) $(ECO_TOP)
	$(foreach link,$(ECO_RUN_LINKS),ln -sfn $(CURDIR)/$(link) $(ECO_RUN)/$(link);)
	ln -sfn $(CURDIR)/build/kit $(ECO_RUN)/build/kit
	ln -sfn $(abspath $(ECO_BANK)) $(ECO_RUN)/build/sack_bank
	ln -sfn $(abspath $(ECO_TOP)) $(ECO_RUN)/build/sack_cache
	touch $@

# Frozen inputs
# They are read and never made here, so that no frozen stage runs. Each stamp
# is written again only when their content changes, so the ECO runs again on
# a new frozen database. ECO_FROZEN_BANK and ECO_FROZEN_TOP can point a trial
# at other databases.
ECO_FROZEN_BANK ?= build/sack_bank
ECO_FROZEN_TOP ?= build/sack_cache
ECO_FROZEN_sack_bank := $(ECO_FROZEN_BANK)/7_final.odb $(ECO_FROZEN_BANK)/final.v
ECO_FROZEN_sack_cache := $(ECO_FROZEN_TOP)/$(notdir $(FINAL_FROM_sack_cache))

$(ECO_BUILD)/frozen_sack_bank.md5 $(ECO_BUILD)/frozen_sack_cache.md5: $(ECO_BUILD)/frozen_%.md5: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_FROZEN_$*); do [ -f $$file ] || { echo "eco: $$file is not built yet"; exit 1; }; done
	@md5sum $(ECO_FROZEN_$*) > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Patched RTL
# The copy keeps the dates of files whose content has not changed (see
# eco-rtl), so the stamp stands for it.
$(ECO_RTL_sack_bank): $(ECO_BUILD)/copy.stamp

# Patched RTL through the frozen synthesis, as sign-off's synthesized netlist
$(ECO_BANK)/synth.v: $(ECO_RTL_sack_bank) flow/synth.tcl flow/settings/common.tcl flow/settings/sack_bank/synth.tcl \
		flow/lib/clock_gate.v flow/lib/abc_speed.script | $(ECO_RUN)/links.done kit
	$(ECO_IN_RUN) LEVEL=sack_bank RTL_FILES="$(abspath $(ECO_RTL_sack_bank))" \
		$(YOSYS) $(abspath $(ECO_BANK))/synth.log -c flow/synth.tcl

# Cut nets: the frozen RTL in generic gates, matched against the frozen
# database's netlist
$(ECO_BANK)/reference.v: $(RTL_sack_bank) eco/reference.tcl flow/settings/common.tcl \
		flow/settings/sack_bank/synth.tcl | $(ECO_RUN)/links.done
	LEVEL=sack_bank RTL_FILES="$(RTL_sack_bank)" CUT_SIGNALS="$(ECO_CUT_SIGNALS)" OUT=$@ \
		$(YOSYS) $(ECO_BANK)/reference.log -c eco/reference.tcl

$(ECO_BANK)/cut.json $(ECO_BANK)/nack_patch.v &: $(ECO_BANK)/reference.v $(ECO_BUILD)/frozen_sack_bank.md5 \
		eco/nack_patch.py eco/netlist_sim.py | kit
	python3 eco/nack_patch.py cut --reference $< --netlist $(ECO_FROZEN_BANK)/final.v \
		--json $(ECO_BANK)/cut.json --wrapper $(ECO_BANK)/nack_patch.v --liberty $(ECO_LIBERTY) \
		2>&1 | tee $(ECO_BANK)/cut.log

# The new logic, mapped as the frozen synthesis maps
$(ECO_BANK)/cone.v: eco/nack_threshold.sv $(ECO_BANK)/nack_patch.v eco/cone.tcl flow/settings/common.tcl \
		flow/settings/sack_bank/synth.tcl flow/lib/abc_speed.script | kit
	LEVEL=sack_bank OUT_DIR=$(ECO_BANK) CONE_FILES="eco/nack_threshold.sv $(ECO_BANK)/nack_patch.v" \
		$(YOSYS) $(ECO_BANK)/cone.log -c eco/cone.tcl

# The patch, simulated in place against the resynthesized netlist
$(ECO_BANK)/patch.tcl: $(ECO_BANK)/cone.v $(ECO_BANK)/cut.json $(ECO_BANK)/synth.v eco/nack_patch.py eco/netlist_sim.py
	python3 eco/nack_patch.py patch --netlist $(ECO_FROZEN_BANK)/final.v --cut $(ECO_BANK)/cut.json \
		--cone $(ECO_BANK)/cone.v --resynthesized $(ECO_BANK)/synth.v --out $@ --inserted 'scan_out*' \
		--liberty $(ECO_LIBERTY) 2>&1 | tee $(ECO_BANK)/patch.log

# The patch check must fail on a cone that leaves the NACK state ungated.
.PHONY: eco-patch-fails
eco-patch-fails: $(ECO_BANK)/cone.v $(ECO_BANK)/cut.json $(ECO_BANK)/synth.v
	@mkdir -p $(ECO_BANK)/fails
	cp $(ECO_BANK)/cone.v $(ECO_BANK)/fails/cone_ungated.v
	python3 tests/cases/eco_cone_ungated.py $(ECO_BANK)/fails/cone_ungated.v
	if python3 eco/nack_patch.py patch --netlist $(ECO_FROZEN_BANK)/final.v --cut $(ECO_BANK)/cut.json \
			--cone $(ECO_BANK)/fails/cone_ungated.v --resynthesized $(ECO_BANK)/synth.v \
			--out $(ECO_BANK)/fails/patch_ungated.tcl --inserted 'scan_out*' --liberty $(ECO_LIBERTY) \
			> $(ECO_BANK)/fails/patch_ungated.log 2>&1; then \
		echo "nack_patch passed an ungated cone"; exit 1; fi
	grep -E '^patch: FAIL u_nack_scan.history_nack\[0\]_reg/D$$' $(ECO_BANK)/fails/patch_ungated.log
	grep -E '^patch: .* [1-9][0-9]* differ' $(ECO_BANK)/fails/patch_ungated.log

# Placed and routed into the frozen database
$(ECO_BANK)/7_eco.odb: $(ECO_BANK)/patch.tcl $(ECO_BUILD)/frozen_sack_bank.md5 eco/bank_nack.tcl eco/settings.tcl \
		$(COMMON) flow/settings/sack_bank/place.tcl flow/settings/sack_bank/route.tcl
	LEVEL=sack_bank ECO_DIR=$(ECO_BANK) ECO_THREADS=$(ECO_THREADS) FROZEN_DB=$(ECO_FROZEN_BANK)/7_final.odb \
		$(ECO_OPENROAD) eco/bank_nack.tcl 2>&1 | tee $(ECO_BANK)/7_eco.log

# Fill, netlist, parasitics and timing as the frozen final stage
$(ECO_BANK)/7_final.odb $(ECO_BANK)/7_final.def $(ECO_BANK)/final.v $(ECO_BANK)/sack_bank.spef &: \
		$(ECO_BANK)/7_eco.odb eco/capped.tcl flow/final.tcl $(COMMON) flow/settings/sack_bank/route.tcl \
		constraints/sack_bank/func.sdc | $(ECO_RUN)/links.done
	$(ECO_IN_RUN) LEVEL=sack_bank FINAL_FROM=build/sack_bank/7_eco.odb ECO_SCRIPT=flow/final.tcl \
		$(ECO_OPENROAD) eco/capped.tcl 2>&1 | tee $(abspath $(ECO_BANK))/7_final.log

$(ECO_BANK)/sack_bank.gds: $(ECO_BANK)/7_final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --tech $(KIT)/KLayout/asap7.lyt --def $< --top sack_bank \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach t,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) \
			$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef \
		--gds $(foreach t,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(t)_220121a.gds) \
		--allow-empty 'fakeram_.*' --out $@ 2>&1 | tee $(ECO_BANK)/gds.log

# Views, one corner a session
ECO_VIEW_INPUTS := $(ECO_BANK)/7_final.odb $(ECO_BANK)/sack_bank.spef eco/capped.tcl flow/abstract.tcl \
	flow/lib/pin_band.tcl $(COMMON) constraints/sack_bank/func.sdc

$(ECO_BANK)/sack_bank.lef $(ECO_BANK)/sack_bank_SS.lib &: $(ECO_VIEW_INPUTS) | $(ECO_RUN)/links.done
	$(ECO_IN_RUN) LEVEL=sack_bank CORNER=SS ECO_SCRIPT=flow/abstract.tcl \
		$(ECO_OPENROAD) eco/capped.tcl 2>&1 | tee $(abspath $(ECO_BANK))/abstract_SS.log

$(ECO_BANK)/sack_bank_TT.lib $(ECO_BANK)/sack_bank_FF.lib: $(ECO_BANK)/sack_bank_%.lib: $(ECO_VIEW_INPUTS) | $(ECO_RUN)/links.done
	$(ECO_IN_RUN) LEVEL=sack_bank CORNER=$* ECO_SCRIPT=flow/abstract.tcl \
		$(ECO_OPENROAD) eco/capped.tcl 2>&1 | tee $(abspath $(ECO_BANK))/abstract_$*.log

ECO_VIEWS := $(ECO_BANK)/sack_bank.lef $(foreach c,SS TT FF,$(ECO_BANK)/sack_bank_$(c).lib)

# Share of the partition's instances that the ECO changed
$(ECO_BANK)/share.txt: $(ECO_BANK)/7_final.odb $(ECO_BUILD)/frozen_sack_bank.md5 scripts/eco_share.tcl
	FROZEN=$(ECO_FROZEN_BANK)/7_final.odb ECO=$< OUT=$@ $(OPENROAD) scripts/eco_share.tcl

# The share check must fail on a database with 5% of its cells moved.
eco-share-fails: $(ECO_BANK)/7_final.odb $(ECO_BUILD)/frozen_sack_bank.md5
	@mkdir -p $(ECO_BANK)/fails
	if FROZEN=$(ECO_FROZEN_BANK)/7_final.odb ECO=$< DAMAGE=tests/cases/eco_share_moved.tcl \
			$(OPENROAD) scripts/eco_share.tcl > $(ECO_BANK)/fails/eco_share_moved.log 2>&1; then \
		echo "eco_share passed a damaged database"; exit 1; fi
	grep -E '^eco_share: FAIL$$' $(ECO_BANK)/fails/eco_share_moved.log
	grep -E '^(moved|share) ' $(ECO_BANK)/fails/eco_share_moved.log

.PHONY: eco-sack_bank eco-share eco-share-fails
eco-sack_bank: $(ECO_BANK)/7_final.odb $(ECO_BANK)/sack_bank.gds $(ECO_VIEWS) $(ECO_BANK)/share.txt
eco-share: $(ECO_BANK)/share.txt

# Top on the ECO partition
# The top's layout stays as frozen: its final stage runs again from the
# frozen routed database, with the ECO partition's views for timing, and
# the partition's ECO GDS goes into the stream.
$(ECO_TOP)/7_final.odb $(ECO_TOP)/7_final.def $(ECO_TOP)/final.v $(ECO_TOP)/sack_cache.spef &: \
		$(ECO_BUILD)/frozen_sack_cache.md5 $(ECO_VIEWS) eco/capped.tcl flow/final.tcl $(COMMON) \
		flow/settings/sack_cache/route.tcl constraints/sack_cache/func.sdc | $(ECO_RUN)/links.done
	$(ECO_IN_RUN) LEVEL=sack_cache FINAL_FROM=$(abspath $(ECO_FROZEN_TOP))/$(notdir $(FINAL_FROM_sack_cache)) ECO_SCRIPT=flow/final.tcl \
		$(ECO_OPENROAD) eco/capped.tcl 2>&1 | tee $(abspath $(ECO_TOP))/7_final.log

$(ECO_TOP)/sack_cache.gds: $(ECO_TOP)/7_final.def $(ECO_BANK)/sack_bank.gds $(ECO_BANK)/sack_bank.lef flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --tech $(KIT)/KLayout/asap7.lyt --def $< --top sack_cache \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach t,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) \
			$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef $(ECO_BANK)/sack_bank.lef \
		--gds $(foreach t,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(t)_220121a.gds) \
		--block-gds $(ECO_BANK)/sack_bank.gds --allow-empty 'fakeram_.*' --out $@ 2>&1 | tee $(ECO_TOP)/gds.log

.PHONY: eco-sack_cache
eco-sack_cache: $(ECO_TOP)/7_final.odb $(ECO_TOP)/sack_cache.gds $(ECO_BUILD)/copy.stamp
