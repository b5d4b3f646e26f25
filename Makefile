# Wynyard-ROB build
BUILD   ?= build
THREADS ?= 8
LEVELS  := rob_chan rob_top

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include scripts/checks_sim.mk
include scripts/checks_flat.mk
include scripts/views.mk


.PHONY: all ci bench early model signoff clean

all: $(BUILD)/rob_chan/place.def $(BUILD)/rob_top/place.def

# CI: sources, bench, rob_chan through global placement, equivalence, early sign-off, floorplan check
ci:
	bash scripts/ci_steps.sh

bench:
	signoff run signoff/rob_top.toml --only lock,design,bench --out $(BUILD)/signoff_bench/rob_top

early: $(BUILD)/rob_chan/place.def $(BUILD)/rob_top/synth.v
	signoff run signoff/rob_chan.toml --early $(BUILD)/rob_chan/place.def --out $(BUILD)/signoff_early/rob_chan
	signoff run signoff/rob_top.toml --early $(BUILD)/rob_top/synth.v --out $(BUILD)/signoff_early/rob_top

model:
	$(MAKE) -C model model

# Full sign-off from a clean checkout: both levels to GDS, the sign-off command on each, the project's own checks
# and each check's bad case
OWN_CHECKS = latency slot-reuse rate-held rate-ahead rate-reorder flat clocks gray scan-rob_chan scan-rob_top reset-x reset-start vt-util feed-points formal \
	latency-bad flat-cases scan-rob_chan-bad scan-rob_top-bad reset-x-bad reset-faults vt-util-bad feed-points-bad formal-bad
# RELEASE=1 applies the release bars; CHAN_JOBS and TOP_JOBS are the whole runs' cores (scripts/signoff.sh)
RELEASE ?= 0
CHAN_JOBS ?= 4
TOP_JOBS ?= 8
signoff:
	OWN_CHECKS="$(OWN_CHECKS)" BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=$(RELEASE) CHAN_JOBS=$(CHAN_JOBS) \
		TOP_JOBS=$(TOP_JOBS) bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/rob_chan $(BUILD)/rob_top $(BUILD)/ci $(BUILD)/signoff_* $(BUILD)/views

# Placed rob_chan: no unconstrained endpoint, no constraint that matches nothing,
# every instance placed, macros in the die, every supply pin on a supply net
.PHONY: check-place-rob_chan
check-place-rob_chan: $(BUILD)/rob_chan/place.def
	CHECK_LEVEL=rob_chan BUILD=$(BUILD) openroad -exit -no_init scripts/check_place.tcl \
		>$(BUILD)/rob_chan/check_place.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|failed$$" $(BUILD)/rob_chan/check_place.log; \
		if grep -E "STA-0349|STA-0473|not found" $(BUILD)/rob_chan/check_place.log; then \
			echo "FAIL sdc: a constraint matches nothing"; exit 1; fi; \
		exit $$status
