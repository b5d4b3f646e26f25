BUILD ?= build
POPPY ?= poppy
SIM_THREADS ?= 3

poppy_options = --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# SCAN SHIFT
# Netlists run at zero delay on the cell models that the check writes beside the file list
$(BUILD)/checks/%/response.txt: $(BUILD)/checks/%/files.f tb/scan_shift_tb.sv
	rm -f $@
	$(POPPY) sim -f $< --top scan_shift_tb $(poppy_options) +stimulus=$(@D)/stimulus.txt +response=$@ \
		>$(@D)/sim.log 2>&1 || { tail -n 20 $(@D)/sim.log; echo "FAIL scan shift: the simulator stopped, see $(@D)/sim.log"; exit 1; }

# RESET FROM X
# A failing bench exits 1 as well, so the status is kept for the check to read rather than ending make here.
$(BUILD)/checks/%/sim.status: $(BUILD)/checks/%/rtl.f tb/reset_x_tb.sv
	rm -f $@
	$(POPPY) sim -f $< --top reset_x_tb $(poppy_options) >$(@D)/sim.log 2>&1; echo $$? >$@

# LATENCY FROM THE ELASTIC BUFFER
# Every run of the design's bench with the monitor as a second top. A run fails here on a latency miss or
# a missing summary; its other errors are the bench's. The bad case lowers the limit to 8 cycles.
latency_dir = $(BUILD)/checks/latency
.PHONY: check-latency check-latency-bad check-latency-files
check-latency-files:
	mkdir -p $(latency_dir)
	python3 -c 'import json; d = json.load(open("designs/rob_top.json")); print("\n".join(["sim/ICGx1_ASAP7_75t_L.v", "sim/fakeregfile_128x64.v"] + d["files"] + d["bench"]["files"] + ["tb/rob_latency_mon.sv"]))' >$(latency_dir)/files.f

check-latency: check-latency-files
	python3 -c 'import json; print("\n".join(json.load(open("designs/rob_top.json"))["bench"]["plusargs"]))' >$(latency_dir)/runs.txt
	status=0; while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		$(POPPY) sim -f $(latency_dir)/files.f --top rob_tb --top rob_latency_mon $(poppy_options) $$args $(LATENCY_ARGS) +period_ns=0.937 \
			>$(latency_dir)/$$name.log 2>&1; \
		grep -q '^LATENCY from' $(latency_dir)/$$name.log || status=1; \
		grep -q '^LATENCY FAIL' $(latency_dir)/$$name.log && status=1; \
		echo "$$name: $$(grep -h '^LATENCY from' $(latency_dir)/$$name.log || echo 'no summary')"; \
	done <$(latency_dir)/runs.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL latency: a run failed, see $(latency_dir)"; exit 1; fi; echo "PASS latency"

check-latency-bad: check-latency-files
	if $(POPPY) sim -f $(latency_dir)/files.f --top rob_tb --top rob_latency_mon $(poppy_options) +test=workload +latency_limit=8 +period_ns=0.937 \
		>$(latency_dir)/bad.log 2>&1; then echo "FAIL latency-bad: the workload passed a limit of 8 cycles"; exit 1; fi
	grep -q '^LATENCY FAIL' $(latency_dir)/bad.log || { echo "FAIL latency-bad: the run failed for another reason, see $(latency_dir)/bad.log"; exit 1; }
	echo "PASS latency-bad: $$(grep -h '^LATENCY FAIL' $(latency_dir)/bad.log)"

# ONE RUN OF THE TOP BENCH
# $(1) plusargs, $(2) log. The simulator exits 0 on BENCH FAIL, so the caller reads the log's last line.
define bench_run
	$(POPPY) sim -f $(latency_dir)/files.f --top rob_tb $(poppy_options) $(1) +period_ns=0.937 >$(2) 2>&1
endef

# REUSED SLOT
# The bench's case of a slot given out again soon after its line was read, while its old check word could
# still wait in a partition's check buffer; the sign-off bench takes twelve runs at most, so it runs here.
check-slot-reuse: check-latency-files
	$(POPPY) sim -f $(latency_dir)/files.f --top rob_tb $(poppy_options) +test=slot_reuse +period_ns=0.937 \
		>$(latency_dir)/slot_reuse.log 2>&1; status=$$?; \
	grep -hE "^(BENCH|ERROR)" $(latency_dir)/slot_reuse.log | head -n 5; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(latency_dir)/slot_reuse.log; then \
		echo "FAIL slot-reuse: see $(latency_dir)/slot_reuse.log"; exit 1; fi; echo "PASS slot-reuse"

# RESETS FROM A RANDOM START
# The top's start-state runs with every register of rob_top drawn at random, and two runs of the partition's
# bench, whose first reset comes at the start, with rob_chan drawn at random. A run passes on BENCH PASS and
# exit status 0, since a failed RTL assertion shows only in the status.
RESET_DRAWS ?= 1 2 3
reset_dir = $(BUILD)/checks/reset_start
.PHONY: check-reset-start check-reset-faults reset-chan-files

reset-chan-files:
	mkdir -p $(reset_dir)
	python3 -c 'import json; d = json.load(open("designs/rob_chan.json")); print("\n".join(["sim/ICGx1_ASAP7_75t_L.v"] + d["files"] + ["tb/rob_ref.sv", "tests/rob_chan_tb.sv"]))' >$(reset_dir)/chan.f

# $(1) bench top, $(2) file list, $(3) two-state part, $(4) plusargs, $(5) log
define reset_run
	$(POPPY) sim -f $(2) --top $(1) $(poppy_options) $(if $(3),--two-state=random:$$draw --two-state-module $(3)) $(4) +period_ns=0.937 \
		>$(5) 2>&1 && tail -n 1 $(5) | grep -q '^BENCH PASS$$'
endef

check-reset-start: check-latency-files reset-chan-files
	status=0; for draw in $(RESET_DRAWS); do \
		for args in "+test=reset_start" "+test=reset_start +both"; do \
			log=$(reset_dir)/$$(echo "$$args" | tr -d '+' | tr ' ' ',')_draw$$draw.log; \
			if $(call reset_run,rob_tb,$(latency_dir)/files.f,rob_top,$$args,$$log); then echo "PASS $$log"; \
			else echo "FAIL $$log"; status=1; fi; \
		done; \
		for args in "+test=restart" "+test=lines"; do \
			log=$(reset_dir)/chan_$$(echo "$$args" | tr -d '+' | tr ' ' ',')_draw$$draw.log; \
			if $(call reset_run,rob_chan_tb,$(reset_dir)/chan.f,rob_chan,$$args,$$log); then echo "PASS $$log"; \
			else echo "FAIL $$log"; status=1; fi; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL reset from a random start"; exit 1; fi; echo "PASS reset from a random start"

# BAD CASES OF THE RESET RUNS
# Each case of tests/cases/reset_faults/cases.txt makes one expectation of a reset run wrong through +fault;
# the run must end in BENCH FAIL with an error that matches the case's pattern.
check-reset-faults: check-latency-files reset-chan-files
	status=0; while IFS='|' read -r run pattern; do \
		top=$${run%% *}; args=$${run#* }; files=$(latency_dir)/files.f; \
		[ $$top = rob_chan_tb ] && files=$(reset_dir)/chan.f; \
		log=$(reset_dir)/bad_$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
		$(POPPY) sim -f $$files --top $$top $(poppy_options) $$args +period_ns=0.937 >$$log 2>&1; \
		if grep -q '^BENCH FAIL' $$log && grep -qE "^ERROR cycle [0-9]+: $$pattern" $$log; then \
			echo "PASS bad case $$args: $$(grep -m 1 -E "^ERROR cycle [0-9]+: $$pattern" $$log)"; \
		else echo "FAIL bad case $$args: no error matching '$$pattern', see $$log"; status=1; fi; \
	done <tests/cases/reset_faults/cases.txt; exit $$status
