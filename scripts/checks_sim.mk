BUILD ?= build
CHECKS = $(BUILD)/checks
asap7 = $(FLOW_HOME)/platforms/asap7

.PHONY: check-scan-rob_chan check-scan-rob_top check-scan-rob_chan-bad check-scan-rob_top-bad
.PHONY: check-reset-x check-reset-x-bad check-vt-util check-vt-util-bad check-feed-points check-feed-points-bad force-checks
force-checks:

# SCAN SHIFT
SCAN_CHAN_NETLIST ?= $(BUILD)/rob_chan/final.v
SCAN_CHAN_CHAINS ?= $(BUILD)/rob_chan/chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/rob_top/final.v
SCAN_TOP_CHAINS ?= $(BUILD)/rob_top/chains.txt
cell_liberty = '$(asap7)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*'

# $(1) folder, $(2) top module, $(3) netlists with the top's first, $(4) chains, $(5) partition chains
define scan_prepare
	mkdir -p $(1)
	python3 scripts/liberty_models.py --liberty $(cell_liberty) --given sim/ICGx1_ASAP7_75t_L.v \
		--given sim/fakeregfile_128x64.v --output $(1)/cells.v $(3)
	python3 scripts/scan_shift.py prepare --netlist $(firstword $(3)) --top $(2) --chains $(4) \
		$(if $(5),--partition-chains $(5)) --out $(1) \
		tb/scan_shift_tb.sv sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_128x64.v $(1)/cells.v $(3)
endef

define scan_result
	python3 scripts/scan_shift.py check --out $(1) >$(1)/result.txt; status=$$?; cat $(1)/result.txt; exit $$status
endef

# A bad case passes when the broken chain, and only that one, fails
define scan_expect_broken
	python3 scripts/scan_shift.py check --out $(1) >$(1)/result.txt; cat $(1)/result.txt; \
	chain=$$(sed -n 's/.*--chain \([0-9]*\).*/\1/p' $(2)); \
	if grep -q "^FAIL chain $$chain " $(1)/result.txt && [ "$$(grep -c '^FAIL' $(1)/result.txt)" -eq 1 ]; then \
		echo "PASS bad case: chain $$chain found broken"; \
	else \
		echo "FAIL bad case: chain $$chain not found broken alone"; exit 1; \
	fi
endef

$(CHECKS)/scan_rob_chan/files.f: force-checks
	$(call scan_prepare,$(@D),rob_chan,$(SCAN_CHAN_NETLIST),$(SCAN_CHAN_CHAINS))

check-scan-rob_chan: $(CHECKS)/scan_rob_chan/response.txt
	$(call scan_result,$(<D))

$(CHECKS)/scan_rob_top/files.f: force-checks
	$(call scan_prepare,$(@D),rob_top,$(SCAN_TOP_NETLIST) $(SCAN_CHAN_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_CHAN_CHAINS))

check-scan-rob_top: $(CHECKS)/scan_rob_top/response.txt
	$(call scan_result,$(<D))

$(CHECKS)/scan_rob_chan_bad/files.f: force-checks tests/cases/scan_shift_bad/rob_chan.args
	mkdir -p $(@D)
	python3 scripts/scan_shift.py break --netlist $(SCAN_CHAN_NETLIST) --chains $(SCAN_CHAN_CHAINS) \
		$$(cat tests/cases/scan_shift_bad/rob_chan.args) --output $(@D)/broken.v
	$(call scan_prepare,$(@D),rob_chan,$(@D)/broken.v,$(SCAN_CHAN_CHAINS))

check-scan-rob_chan-bad: $(CHECKS)/scan_rob_chan_bad/response.txt
	$(call scan_expect_broken,$(<D),tests/cases/scan_shift_bad/rob_chan.args)

$(CHECKS)/scan_rob_top_bad/files.f: force-checks tests/cases/scan_shift_bad/rob_top.args
	mkdir -p $(@D)
	python3 scripts/scan_shift.py break --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
		$$(cat tests/cases/scan_shift_bad/rob_top.args) --output $(@D)/broken.v
	$(call scan_prepare,$(@D),rob_top,$(@D)/broken.v $(SCAN_CHAN_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_CHAN_CHAINS))

check-scan-rob_top-bad: $(CHECKS)/scan_rob_top_bad/response.txt
	$(call scan_expect_broken,$(<D),tests/cases/scan_shift_bad/rob_top.args)

# RESET FROM X
reset_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rob_top.json)
reset_models = sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v tb/reset_x_tb.sv

# $(1) folder; the bench's own summary line must be there, so a run that stopped early fails
define reset_result
	grep -E '^(PASS|FAIL)' $(1)/sim.log; \
	if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -q '^reset_x_tb: [1-9][0-9]* outputs checked, 0 failed$$' $(1)/sim.log; then \
		exit 0; \
	fi; \
	tail -n 5 $(1)/sim.log; echo "FAIL reset from X: see $(1)/sim.log"; exit 1
endef

$(CHECKS)/reset_x/rtl.f: force-checks
	mkdir -p $(@D)
	printf '%s\n' $(reset_rtl) $(reset_models) >$@

check-reset-x: $(CHECKS)/reset_x/sim.status
	$(call reset_result,$(<D))

# The bad case takes the reset term off axiH_rvalid in a copy of rob_release.v
$(CHECKS)/reset_x_bad/rtl.f: force-checks tests/cases/reset_x_bad/rob_release.sed
	mkdir -p $(@D)
	sed -f tests/cases/reset_x_bad/rob_release.sed rtl/rob_release.v >$(@D)/rob_release.v
	if cmp -s rtl/rob_release.v $(@D)/rob_release.v; then echo "FAIL bad case: the edit changed nothing"; exit 1; fi
	printf '%s\n' $(patsubst rtl/rob_release.v,$(@D)/rob_release.v,$(reset_rtl)) $(reset_models) >$@

check-reset-x-bad: $(CHECKS)/reset_x_bad/sim.status
	grep -E '^(PASS|FAIL)' $(<D)/sim.log; \
	if [ "$$(cat $<)" != 0 ] && grep -q '^FAIL axi0_rvalid:' $(<D)/sim.log && grep -q '^FAIL axi1_rvalid:' $(<D)/sim.log; then \
		echo "PASS bad case: axi0_rvalid and axi1_rvalid found unknown"; \
	else \
		echo "FAIL bad case: the missing reset was not found"; exit 1; \
	fi

# SLVT SHARE AND UTILIZATION
# The floorplan holds the partition's scan netlist at 56% of its core. Clock
# trees, port buffers and repair add up to about a quarter to the cell area,
# so the routed partition may reach 70%. The top's outline follows from the
# partitions and the SRAM row rather than from a utilization, so its band is
# only a bound, the same as the floorplan check's.
VT_CHAN_DEF ?= $(BUILD)/rob_chan/final.def
VT_TOP_DEF ?= $(BUILD)/rob_top/final.def
VT_SLVT_LIMIT ?= 28
VT_BANDS ?= rob_chan=56:70 rob_top=10:60
vt_lefs = '$(asap7)/lef/asap7sc7p5t_28_*_1x_220121a.lef' $(BUILD)/sram/fakeregfile_128x64.lef $(BUILD)/rob_chan/rob_chan.lef

check-vt-util:
	mkdir -p $(CHECKS)
	python3 scripts/vt_util.py $(addprefix --lef ,$(vt_lefs)) --layout rob_chan=$(VT_CHAN_DEF) --layout rob_top=$(VT_TOP_DEF) \
		--copies rob_chan=8 $(addprefix --utilization ,$(VT_BANDS)) --slvt-limit $(VT_SLVT_LIMIT) \
		>$(CHECKS)/vt_util.txt; status=$$?; cat $(CHECKS)/vt_util.txt; exit $$status

check-vt-util-bad:
	mkdir -p $(CHECKS)
	python3 scripts/vt_util.py $(addprefix --lef ,$(vt_lefs)) --layout rob_chan=tests/cases/vt_util_bad/small.def \
		$(addprefix --utilization ,$(VT_BANDS)) --slvt-limit $(VT_SLVT_LIMIT) >$(CHECKS)/vt_util_bad.txt; \
	cat $(CHECKS)/vt_util_bad.txt; \
	if grep -q '^FAIL slvt rob_chan:' $(CHECKS)/vt_util_bad.txt && grep -q '^FAIL utilization rob_chan:' $(CHECKS)/vt_util_bad.txt; then \
		echo "PASS bad case: SLVT share and utilization of the small layout rejected"; \
	else \
		echo "FAIL bad case: the small layout was not rejected"; exit 1; \
	fi

# Feed points: the sign-off configuration's [power] sources are the points that scripts/bump_sources.py
# derives from the top's floorplan DEF, three on each M9 strap under each bump, and no others.
FEED_DEF ?= $(BUILD)/rob_top/floorplan.def

check-feed-points: $(FEED_DEF)
	mkdir -p $(CHECKS)
	python3 scripts/bump_sources.py --check signoff/rob_top.toml $(FEED_DEF) >$(CHECKS)/feed_points.txt; \
		status=$$?; cat $(CHECKS)/feed_points.txt; exit $$status

check-feed-points-bad: $(FEED_DEF)
	mkdir -p $(CHECKS)
	python3 scripts/bump_sources.py --check tests/cases/feed_points_bad/rob_top_power.toml $(FEED_DEF) \
		>$(CHECKS)/feed_points_bad.txt; cat $(CHECKS)/feed_points_bad.txt; \
	if grep -q '^FAIL feed points VDD:' $(CHECKS)/feed_points_bad.txt && grep -q '^FAIL feed points VSS:' $(CHECKS)/feed_points_bad.txt; then \
		echo "PASS bad case: the feed points of the shorter die rejected"; \
	else \
		echo "FAIL bad case: the feed points of the shorter die were not rejected"; exit 1; \
	fi

# RATE WITH REORDERED RETURNS
# test=rate_reorder draws each data read from the oldest pending reads of its channel. check-rate-reorder is a
# listed miss: over 32 reads the slots, freed in order from the queue head, fill and the rate falls under 888
# lines per 1000 cycles. check-rate-held runs the widest reordering at which the rate holds, and
# check-rate-ahead a window of 4 with a 16-line read queue on each channel, which keeps the slot queues
# full. A run passes on BENCH PASS with both FIGURE lines in its log.
RATE_SEEDS ?= 1 2 3 4
RATE_MIN ?= 888
RATE_HELD_WINDOW ?= 4
# RATE_AHEAD_WAIT=0 sends each check tag at the first refused allocation, and check-rate-ahead must then fail
RATE_AHEAD_WAIT ?=
rate_dir = $(BUILD)/checks/rate
.PHONY: check-rate-reorder check-rate-held check-rate-ahead

# $(1) window, $(2) check name, $(3) more plusargs
define rate_runs
	mkdir -p $(rate_dir); status=0; for seed in $(RATE_SEEDS); do \
		log=$(rate_dir)/$(2)_window$(1)_seed$$seed.log; \
		$(call bench_run,+test=rate_reorder +window=$(1) +seed=$$seed +min_rate=$(RATE_MIN) $(3),$$log); code=$$?; \
		figures=$$(echo $$(sed -n 's/^FIGURE \(axi[01]\)_reorder_lines_per_kcycle \([0-9][0-9]*\)$$/\1 \2/p' $$log)); \
		refused=$$(sed -n 's/.*allocation refused in \([0-9]* and [0-9]* of [0-9]*\) cycles.*/\1/p' $$log); \
		if [ $$code -eq 0 ] && [ $$(echo $$figures | wc -w) -eq 4 ] && tail -n 1 $$log | grep -q '^BENCH PASS$$'; then \
			result=PASS; else result=FAIL; status=1; fi; \
		summary="no FIGURE line"; \
		[ -n "$$figures" ] && summary="$$figures lines per 1000 cycles, allocation refused in $$refused cycles"; \
		echo "$$result window $(1) seed $$seed: $$summary"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL $(2): see $(rate_dir)"; exit 1; fi; echo "PASS $(2)"
endef

check-rate-reorder: check-latency-files
	$(call rate_runs,32,rate-reorder)

check-rate-held: check-latency-files
	$(call rate_runs,$(RATE_HELD_WINDOW),rate-held)

check-rate-ahead: check-latency-files
	$(call rate_runs,4,rate-ahead$(if $(RATE_AHEAD_WAIT),-wait$(RATE_AHEAD_WAIT)),+ahead=16 $(if $(RATE_AHEAD_WAIT),+check_wait=$(RATE_AHEAD_WAIT)))

# PROOFS FOR SURVIVING MUTANTS
# Each proof holds with its interface rule, and must fail with the rule dropped
.PHONY: check-formal check-formal-bad
check-formal:
	bash tests/formal/run.sh $(CHECKS)/formal good

check-formal-bad:
	bash tests/formal/run.sh $(CHECKS)/formal_bad bad
