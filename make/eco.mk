# NACK threshold ECO: patched copies of the frozen RTL and testbench

ECO_BUILD ?= build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# The directed sequences are copied with the testbench, because the bench
# patch adds the ECO's own cases beside them. The copy is made in a folder of
# its own and synchronised by content, so that a file whose content has not
# changed keeps its date and the ECO stages that read it do not run again,
# while a change of the frozen RTL, bench or cases reaches the copy (the ECO
# configurations of sign-off read it).
ECO_SOURCES := $(ECO_PATCHES) $(shell find rtl tb tests/cases -type f 2>/dev/null)
.PHONY: eco-rtl
eco-rtl: $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/copy
	mkdir -p $(ECO_BUILD)/copy/tests $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/tests/cases
	cp -r rtl tb $(ECO_BUILD)/copy/
	cp -r tests/cases $(ECO_BUILD)/copy/tests/
	for file in $(ECO_PATCHES); do \
		patch -d $(ECO_BUILD)/copy -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	cd $(ECO_BUILD) && for folder in rtl tb tests/cases; do \
		find $$folder -type f | while read -r file; do \
			[ -f copy/$$file ] || rm -f $$file; \
		done; \
		(cd copy && find $$folder -type f) | while read -r file; do \
			mkdir -p $$(dirname $$file); \
			cmp -s copy/$$file $$file || cp copy/$$file $$file; \
		done; \
	done
	rm -rf $(ECO_BUILD)/copy
	touch $(ECO_BUILD)/copy.stamp

$(ECO_BUILD)/copy.stamp: $(ECO_SOURCES)
	$(MAKE) eco-rtl ECO_BUILD=$(ECO_BUILD)
