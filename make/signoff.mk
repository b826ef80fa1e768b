# Sign-off of both levels

SIGNOFF_CORES ?= 8
# Extra flags of the whole sign-off runs, such as --record once the figures
# of a new database are to be kept
SIGNOFF_FLAGS ?=

OWN_CHECKS_sack_bank := slvt-share-sack_bank utilization-sack_bank scan-flush-sack_bank xcheck-sack_bank
OWN_CHECKS_sack_cache := slvt-share-sack_cache utilization-sack_cache channels port-skew flat-timing \
	scan-flush-sack_cache xcheck-sack_cache

.PHONY: signoff signoff-bank signoff-top signoff-run-sack_bank signoff-run-sack_cache signoff-run-sack_bank_eco signoff-run-sack_cache_eco signoff-bumps ci-coverage

# Every step runs even after one fails, and the target fails at the end.
# SIGNOFF OPEN exits 0, so the verdicts are printed beside the step count.
# The NACK threshold ECO's databases and configurations follow the frozen
# ones in the same run, since release 1.0 is one run of both. Once the
# partition's views are written, its sign-off, own checks and ECO run beside
# the top's flow on SIDE_CORES, and the top's sign-off waits for them,
# because its levels check reads the partition's report.
SIDE_CORES ?= 5
SIGNOFF_LOGS := $(foreach c,sack_bank sack_cache sack_bank_eco sack_cache_eco,build/signoff/$(c).log)
SIDE_STEPS := signoff-run-sack_bank $(OWN_CHECKS_sack_bank) eco-sack_bank signoff-run-sack_bank_eco
signoff:
	rm -f $(SIGNOFF_LOGS) build/signoff/side.log build/signoff/side.status
	@mkdir -p build/signoff
	status=0; bash scripts/ci_steps.sh sack_bank-final sack_bank-views || status=$$?; \
	( SIGNOFF_CORES=$(SIDE_CORES) bash scripts/ci_steps.sh $(SIDE_STEPS) > build/signoff/side.log 2>&1; \
		echo $$? > build/signoff/side.status ) & \
	bash scripts/ci_steps.sh sack_cache-final || status=$$?; \
	wait; cat build/signoff/side.log; \
	[ "$$(cat build/signoff/side.status)" = 0 ] || status=1; \
	bash scripts/ci_steps.sh signoff-run-sack_cache $(OWN_CHECKS_sack_cache) \
		eco-sack_cache signoff-run-sack_cache_eco || status=$$?; \
	tail -qn 1 $(SIGNOFF_LOGS) || status=1; \
	exit $$status

signoff-bank:
	rm -f build/signoff/sack_bank.log
	status=0; bash scripts/ci_steps.sh sack_bank-final sack_bank-views signoff-run-sack_bank $(OWN_CHECKS_sack_bank) || status=$$?; \
	tail -qn 1 build/signoff/sack_bank.log || status=1; \
	exit $$status

# The top's levels check needs a whole run of the partition on the same GDS.
signoff-top:
	rm -f build/signoff/sack_cache.log
	status=0; bash scripts/ci_steps.sh sack_cache-final signoff-run-sack_cache $(OWN_CHECKS_sack_cache) || status=$$?; \
	tail -qn 1 build/signoff/sack_cache.log || status=1; \
	exit $$status

signoff-run-sack_bank signoff-run-sack_cache signoff-run-sack_bank_eco signoff-run-sack_cache_eco: signoff-run-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee build/signoff/$*.log

# Bump points, written again after the top's die or grid has moved
signoff-bumps: build/sack_cache/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/sack_cache.bumps.toml $(OPENROAD) signoff/sack_cache_bumps.tcl

# Coverage of the top's bench, for CI
ci-coverage:
	signoff run signoff/sack_cache.toml --only coverage --out build/signoff/sack_cache.coverage -j $(CI_CORES)
