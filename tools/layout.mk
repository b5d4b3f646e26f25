BUILD ?= build
THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad

platform = $(FLOW_HOME)/platforms/asap7
common_tcl = flow/common/libs.tcl flow/common/tracks.tcl flow/common/scan.tcl
partition_views = $(BUILD)/rob_chan/rob_chan.lef $(BUILD)/rob_chan/rob_chan_slow.lib $(BUILD)/rob_chan/rob_chan_typical.lib $(BUILD)/rob_chan/rob_chan_fast.lib
top_lefs = $(platform)/lef/fakeregfile_128x64.lef $(BUILD)/rob_chan/rob_chan.lef
top_libs = $(platform)/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/rob_chan/rob_chan_slow.lib

run_layout = BUILD=$(BUILD) THREADS=$(THREADS) $(LAYPNR) -exit $(1) >$(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: layout-rob_chan layout-rob_top check-floorplan-rob_chan check-floorplan-rob_top
layout-rob_chan: $(BUILD)/rob_chan/place.png $(partition_views)
layout-rob_top: $(BUILD)/rob_top/place.png

# PARTITION
$(BUILD)/rob_chan/floorplan.odb: $(BUILD)/rob_chan/synth.v flow/sdc/rob_chan_func.sdc flow/rob_chan/floorplan.tcl $(common_tcl)
	$(call run_layout,flow/rob_chan/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/rob_chan/place.odb: $(BUILD)/rob_chan/floorplan.odb flow/rob_chan/place.tcl flow/common/ports.tcl
	$(call run_layout,flow/rob_chan/place.tcl,$(@D)/place.log)
	grep -h "worst slack\|Percentage drop\|utilization" $(@D)/place.log

$(BUILD)/rob_chan/views.sdc: flow/sdc/rob_chan_func.sdc
	grep -v set_driving_cell $< >$@

# Each corner's view comes from a session of its own; the slow one also writes the abstract
$(BUILD)/rob_chan/rob_chan_%.lib: $(BUILD)/rob_chan/place.odb $(BUILD)/rob_chan/views.sdc flow/rob_chan/abstract.tcl
	CORNER=$* $(call run_layout,flow/rob_chan/abstract.tcl,$(@D)/abstract_$*.log)

$(BUILD)/rob_chan/rob_chan.lef: $(BUILD)/rob_chan/rob_chan_slow.lib ;

# TOP
$(BUILD)/rob_top/floorplan.odb: $(BUILD)/rob_top/synth.v flow/sdc/rob_top_func.sdc flow/rob_top/floorplan.tcl $(common_tcl) $(partition_views)
	$(call run_layout,flow/rob_top/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/rob_top/place.odb: $(BUILD)/rob_top/floorplan.odb flow/rob_top/place.tcl
	$(call run_layout,flow/rob_top/place.tcl,$(@D)/place.log)
	grep -h "worst slack\|Percentage drop\|utilization" $(@D)/place.log

# PICTURES AND CHECKS
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

$(BUILD)/rob_chan/place.png: $(BUILD)/rob_chan/place.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ $(OPENROAD) -exit -no_init flow/common/image.tcl >$(@D)/image.log 2>&1

$(BUILD)/rob_top/place.png: $(BUILD)/rob_top/place.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(top_lefs)" IMAGE_RESOLUTION=0.25 \
		$(OPENROAD) -exit -no_init flow/common/image.tcl >$(@D)/image.log 2>&1

check-floorplan-rob_chan: $(BUILD)/rob_chan/place.def
	CHECK_LEVEL=rob_chan BUILD=$(BUILD) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
		>$(BUILD)/rob_chan/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|failed$$" $(BUILD)/rob_chan/check_floorplan.log; exit $$status

check-floorplan-rob_top: $(BUILD)/rob_top/place.def
	CHECK_LEVEL=rob_top BUILD=$(BUILD) CHECK_LEFS="$(top_lefs)" CHECK_LIBS="$(top_libs)" \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl >$(BUILD)/rob_top/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|failed$$" $(BUILD)/rob_top/check_floorplan.log; exit $$status

# PARTITION: CLOCK TREE, ROUTING, FINISH
.PHONY: finish-rob_chan views-rob_chan-routed
finish-rob_chan: $(BUILD)/rob_chan/final.gds $(BUILD)/rob_chan/route.png views-rob_chan-routed

$(BUILD)/rob_chan/cts.odb: $(BUILD)/rob_chan/place.odb flow/rob_chan/cts.tcl flow/common/clock_report.tcl flow/sdc/rob_chan_shift.sdc
	$(call run_layout,flow/rob_chan/cts.tcl,$(@D)/cts.log)
	grep -hE "^(slow|fast|shift_slow|shift_fast) |^(core_clk|rclk_[01]) |^scan_clk at" $(@D)/cts.log

# Stops at global route on overflow or a setup miss over 30 ps; groute.odb is kept for a look
$(BUILD)/rob_chan/route.odb: $(BUILD)/rob_chan/cts.odb flow/rob_chan/route.tcl flow/common/ports.tcl
	$(call run_layout,flow/rob_chan/route.tcl,$(@D)/route.log)
	grep -hE "overflow:|^(slow|fast|shift_slow|shift_fast) |violations|faults|route: |port buffers" $(@D)/route.log

$(BUILD)/rob_chan/route.def: $(BUILD)/rob_chan/route.odb ;

$(BUILD)/rob_chan/final.gds: $(BUILD)/rob_chan/route.odb flow/rob_chan/finish.tcl flow/common/merge_gds.py
	$(call run_layout,flow/rob_chan/finish.tcl,$(@D)/finish.log)
	grep -hE "^(slow|fast) |^(core_clk|rclk_[01]) |final.gds" $(@D)/finish.log

$(BUILD)/rob_chan/route.png: $(BUILD)/rob_chan/route.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.2 \
		$(OPENROAD) -exit -no_init flow/common/image.tcl >$(@D)/route_image.log 2>&1

# The routed views replace the placed ones, each corner in a session of its own
views-rob_chan-routed: $(BUILD)/rob_chan/final.gds $(BUILD)/rob_chan/views.sdc
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner $(call run_layout,flow/rob_chan/finish.tcl,$(BUILD)/rob_chan/views_$$corner.log); \
	done
