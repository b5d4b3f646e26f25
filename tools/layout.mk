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

$(BUILD)/rob_chan/place.odb: $(BUILD)/rob_chan/floorplan.odb flow/rob_chan/place.tcl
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
