# Bench on the RTL with the select register check bound in

SELECT_DIR := build/select_check
SELECT_CORES ?= 4

.PHONY: select-check select-check-eco select-check-fails
select-check:
	SELECT_JOBS=$(SELECT_CORES) scripts/sim/select_check.sh $(SELECT_DIR)/rtl design.json

select-check-eco: $(ECO_BUILD)/copy.stamp
	SELECT_JOBS=$(SELECT_CORES) scripts/sim/select_check.sh $(SELECT_DIR)/eco eco/design.json

# The check must fail on a copy of top_skid.sv whose select copy 5 loads
# select_0 from the old read pointer.
select-check-fails:
	@mkdir -p $(SELECT_DIR)
	if DAMAGE=tests/cases/select_copy_stale.py SELECT_JOBS=$(SELECT_CORES) scripts/sim/select_check.sh \
			$(SELECT_DIR)/stale design.json +test=backpressure > $(SELECT_DIR)/stale.log 2>&1; then \
		echo "select check passed a stale select copy"; exit 1; fi
	grep -E '^BENCH FAIL: .*g_buffer\[[0-3]\]\.g_slice\[5\]: select_0 ' $(SELECT_DIR)/stale.log
