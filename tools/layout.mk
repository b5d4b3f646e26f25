BUILD ?= build
THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad

platform = $(FLOW_HOME)/platforms/asap7
common_tcl = flow/common/libs.tcl flow/common/tracks.tcl flow/common/scan.tcl
# Every stage of a level reads its SDC of each mode, so each stage's stamp holds them.
chan_sdc = flow/sdc/rob_chan_func.sdc flow/sdc/rob_chan_shift.sdc
top_sdc = flow/sdc/rob_top_func.sdc flow/sdc/rob_top_shift.sdc
chan = $(BUILD)/rob_chan
top = $(BUILD)/rob_top
partition_views = $(chan)/rob_chan.lef $(chan)/rob_chan_slow.lib $(chan)/rob_chan_typical.lib $(chan)/rob_chan_fast.lib
sram_lef = $(BUILD)/sram/fakeregfile_128x64.lef
top_lefs = $(sram_lef) $(chan)/rob_chan.lef
top_libs = $(platform)/lib/NLDM/fakeregfile_128x64.lib $(chan)/rob_chan_slow.lib

# The partition's views come from the routed partition; VIEW_STAGE=place gives those of the placed one, for early runs.
VIEW_STAGE ?= final

run_layout = BUILD=$(BUILD) THREADS=$(THREADS) $(LAYPNR) -exit $(1) >$(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# A stage is redone when the content of its inputs changes: it depends on a stamp that scripts/stamp.py
# rewrites only when the hash of the inputs differs.
stamp = $(BUILD)/stamps/$(1).sha
make_stamp = python3 scripts/stamp.py $@ $(filter-out FORCE,$^)

.PHONY: FORCE layout-rob_chan layout-rob_top finish-rob_chan finish-rob_top check-floorplan-rob_chan check-floorplan-rob_top
FORCE:

layout-rob_chan: $(chan)/final.gds $(chan)/route.png $(partition_views)
layout-rob_top: $(top)/final.gds $(top)/route.png
finish-rob_chan: layout-rob_chan
finish-rob_top: layout-rob_top

# PARTITION
$(call stamp,chan_floorplan): $(chan)/synth.v $(chan_sdc) flow/rob_chan/floorplan.tcl $(common_tcl) FORCE
	@$(make_stamp)
$(chan)/floorplan.odb: $(call stamp,chan_floorplan)
	$(call run_layout,flow/rob_chan/floorplan.tcl,$(@D)/floorplan.log)

$(call stamp,chan_place): $(chan)/floorplan.odb $(chan_sdc) flow/rob_chan/place.tcl flow/common/ports.tcl FORCE
	@$(make_stamp)
$(chan)/place.odb: $(call stamp,chan_place)
	$(call run_layout,flow/rob_chan/place.tcl,$(@D)/place.log)
	grep -h "worst slack\|Percentage drop\|utilization" $(@D)/place.log

$(call stamp,chan_cts): $(chan)/place.odb $(chan_sdc) flow/rob_chan/cts.tcl flow/common/clock_report.tcl FORCE
	@$(make_stamp)
$(chan)/cts.odb: $(call stamp,chan_cts)
	$(call run_layout,flow/rob_chan/cts.tcl,$(@D)/cts.log)
	grep -hE "^(slow|fast|shift_slow|shift_fast) |^(core_clk|rclk_[01]) |^scan_clk at" $(@D)/cts.log

# Stops at global route on overflow or a setup miss over 30 ps; groute.odb is kept for a look
$(call stamp,chan_route): $(chan)/cts.odb $(chan_sdc) flow/rob_chan/route.tcl flow/common/ports.tcl FORCE
	@$(make_stamp)
$(chan)/route.odb: $(call stamp,chan_route)
	$(call run_layout,flow/rob_chan/route.tcl,$(@D)/route.log)
	grep -hE "overflow:|^(slow|fast|shift_slow|shift_fast) |violations|faults|route: |port buffers" $(@D)/route.log

$(call stamp,chan_finish): $(chan)/route.odb $(chan_sdc) flow/rob_chan/finish.tcl flow/common/merge_gds.py FORCE
	@$(make_stamp)
$(chan)/final.gds: $(call stamp,chan_finish)
	$(call run_layout,flow/rob_chan/finish.tcl,$(@D)/finish.log)
	grep -hE "^(slow|fast) |^(core_clk|rclk_[01]) |final.gds" $(@D)/finish.log
$(chan)/final.odb $(chan)/final.def $(chan)/final.v $(chan)/final.spef: $(chan)/final.gds ;

$(chan)/views.sdc: flow/sdc/rob_chan_func.sdc
	grep -v set_driving_cell $< >$@
$(chan)/views_shift.sdc: flow/sdc/rob_chan_shift.sdc
	grep -v set_driving_cell $< >$@

# Each corner's view comes from sessions of their own; the slow one also writes the abstract.
# The routed partition's view carries both modes: the functional view with the shift view's scan_clk
# arcs of the scan ports added.
ifeq ($(VIEW_STAGE),place)
$(call stamp,chan_views): $(chan)/place.odb $(chan)/views.sdc $(chan)/views_shift.sdc flow/rob_chan/abstract.tcl \
		flow/common/merge_views.py FORCE
	@$(make_stamp)
$(chan)/rob_chan_slow.lib: $(call stamp,chan_views)
	for corner in slow typical fast; do \
		for mode in func shift; do \
			CORNER=$$corner VIEW_MODE=$$mode $(call run_layout,flow/rob_chan/abstract.tcl,$(@D)/abstract_$${mode}_$$corner.log); \
		done; \
		python3 flow/common/merge_views.py $(@D)/rob_chan_func_$$corner.lib $(@D)/rob_chan_shift_$$corner.lib \
			-o $(@D)/rob_chan_$$corner.lib --checked 'scan_in*' --driven 'scan_out*' --outputs 'scan_out*' || exit 1; \
	done
else
$(call stamp,chan_views): $(chan)/final.gds $(chan)/final.odb $(chan)/final.spef $(chan)/views.sdc $(chan)/views_shift.sdc \
		flow/rob_chan/views.tcl flow/common/merge_views.py flow/common/partition_lef.py FORCE
	@$(make_stamp)
$(chan)/rob_chan_slow.lib: $(call stamp,chan_views)
	for corner in slow typical fast; do \
		for mode in func shift; do \
			VIEW_CORNER=$$corner VIEW_MODE=$$mode $(call run_layout,flow/rob_chan/views.tcl,$(@D)/views_$${mode}_$$corner.log); \
		done; \
		python3 flow/common/merge_views.py $(@D)/rob_chan_func_$$corner.lib $(@D)/rob_chan_shift_$$corner.lib \
			-o $(@D)/rob_chan_$$corner.lib --checked 'scan_in*' --driven 'scan_out*' --outputs 'scan_out*' || exit 1; \
	done
	python3 flow/common/partition_lef.py $(@D)/rob_chan_exact.lef -o $(@D)/rob_chan.lef
endif
$(chan)/rob_chan_typical.lib $(chan)/rob_chan_fast.lib $(chan)/rob_chan.lef: $(chan)/rob_chan_slow.lib ;

# TOP
# The SRAM abstract that the top is laid out with: the kit's, with its supply stripes clear of the pins.
$(sram_lef): $(platform)/lef/fakeregfile_128x64.lef flow/common/sram_lef.py
	mkdir -p $(@D)
	python3 flow/common/sram_lef.py $< -o $@

$(call stamp,top_floorplan): $(top)/synth.v $(top_sdc) flow/rob_top/floorplan.tcl $(common_tcl) $(partition_views) \
		$(sram_lef) FORCE
	@$(make_stamp)
$(top)/floorplan.odb: $(call stamp,top_floorplan)
	$(call run_layout,flow/rob_top/floorplan.tcl,$(@D)/floorplan.log)

$(call stamp,top_place): $(top)/floorplan.odb $(top_sdc) flow/rob_top/place.tcl FORCE
	@$(make_stamp)
$(top)/place.odb: $(call stamp,top_place)
	$(call run_layout,flow/rob_top/place.tcl,$(@D)/place.log)
	grep -h "worst slack\|Percentage drop\|utilization" $(@D)/place.log

$(call stamp,top_cts): $(top)/place.odb $(top_sdc) flow/rob_top/cts.tcl flow/common/clock_report.tcl FORCE
	@$(make_stamp)
$(top)/cts.odb: $(call stamp,top_cts)
	$(call run_layout,flow/rob_top/cts.tcl,$(@D)/cts.log)
	grep -hE "^(slow|fast|shift_slow|shift_fast) |across levels|round" $(@D)/cts.log

$(call stamp,top_route): $(top)/cts.odb $(top_sdc) flow/rob_top/route.tcl flow/common/ports.tcl flow/common/limits.tcl FORCE
	@$(make_stamp)
$(top)/route.odb: $(call stamp,top_route)
	$(call run_layout,flow/rob_top/route.tcl,$(@D)/route.log)
	grep -hE "overflow:|^(slow|fast|shift_slow|shift_fast) |violations|faults|route: |port buffers|slew or load" $(@D)/route.log

# The ECO extracts the routed top in a session of its own and repairs what misses on those parasitics.
$(call stamp,top_eco): $(top)/route.odb $(top_sdc) flow/rob_top/eco.tcl flow/common/limits.tcl flow/common/merge_views.py FORCE
	@$(make_stamp)
$(top)/eco.odb: $(call stamp,top_eco)
	ECO_EXTRACT=1 $(call run_layout,flow/rob_top/eco.tcl,$(@D)/eco_extract.log)
	$(call run_layout,flow/rob_top/eco.tcl,$(@D)/eco.log)
	grep -hE "^ECO|^(slow|fast|shift_slow|shift_fast) |wiring faults|violations" $(@D)/eco.log

# The open timer lists the nets over a slew or load limit on the ECO's extraction, in each mode, and a second
# ECO repairs those alone.
STA ?= sta
$(call stamp,top_slew_eco): $(top)/eco.odb $(top_sdc) flow/rob_top/slew_eco.tcl flow/rob_top/slew_check.tcl flow/common/limits.tcl FORCE
	@$(make_stamp)
$(top)/slew_eco.odb: $(call stamp,top_slew_eco)
	SLEW_EXTRACT=1 $(call run_layout,flow/rob_top/slew_eco.tcl,$(@D)/slew_extract.log)
	for mode in func shift; do \
		SLEW_MODE=$$mode BUILD=$(BUILD) $(STA) -no_splash -exit flow/rob_top/slew_check.tcl >$(@D)/slew_check_$$mode.log 2>&1 \
			|| { tail -n 20 $(@D)/slew_check_$$mode.log; exit 1; }; \
		grep -h "nets over a slew" $(@D)/slew_check_$$mode.log || exit 1; \
	done
	sort -u $(@D)/slew_nets_func.txt $(@D)/slew_nets_shift.txt >$(@D)/slew_nets.txt
	$(call run_layout,flow/rob_top/slew_eco.tcl,$(@D)/slew_eco.log)
	grep -hE "^slew ECO|wiring faults|violations" $(@D)/slew_eco.log | tail -n 4

$(call stamp,top_finish): $(top)/slew_eco.odb $(chan)/final.gds flow/rob_top/finish.tcl flow/common/merge_gds.py runs/signoff.csv FORCE
	@$(make_stamp)
$(top)/final.gds: $(call stamp,top_finish)
	$(call run_layout,flow/rob_top/finish.tcl,$(@D)/finish.log)
	grep -hE "^(slow|fast) |across levels|Percentage drop|final.gds" $(@D)/finish.log
$(top)/final.odb $(top)/final.def $(top)/final.v $(top)/final.spef: $(top)/final.gds ;

# HAND-OFF PARASITICS
# One SPEF for each extraction corner, from the finished database of each level.
view_dir = $(BUILD)/views
corner_spef = mkdir -p $(@D); SPEF_LEVEL=$(1) SPEF_DIR=$(@D) \
	$(call run_layout,flow/common/corner_spef.tcl,$(BUILD)/$(1)/views_spef.log); grep -h "^$(1) " $(BUILD)/$(1)/views_spef.log

$(view_dir)/rob_chan_slow.spef: $(chan)/final.odb flow/common/corner_spef.tcl
	$(call corner_spef,rob_chan)
$(view_dir)/rob_chan_typical.spef $(view_dir)/rob_chan_fast.spef: $(view_dir)/rob_chan_slow.spef ;

$(view_dir)/rob_top_slow.spef: $(top)/final.odb flow/common/corner_spef.tcl
	$(call corner_spef,rob_top)
$(view_dir)/rob_top_typical.spef $(view_dir)/rob_top_fast.spef: $(view_dir)/rob_top_slow.spef ;

# PICTURES AND CHECKS
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;
$(BUILD)/%/route.def: $(BUILD)/%/route.odb ;

$(chan)/route.png: $(chan)/route.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.2 \
		$(OPENROAD) -exit -no_init flow/common/image.tcl >$(@D)/route_image.log 2>&1

$(top)/place.png: $(top)/place.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(top_lefs)" IMAGE_RESOLUTION=0.25 \
		$(OPENROAD) -exit -no_init flow/common/image.tcl >$(@D)/image.log 2>&1

$(top)/route.png: $(top)/route.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(top_lefs)" IMAGE_RESOLUTION=0.25 \
		$(OPENROAD) -exit -no_init flow/common/image.tcl >$(@D)/route_image.log 2>&1

check-floorplan-rob_chan: $(chan)/place.def
	CHECK_LEVEL=rob_chan BUILD=$(BUILD) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
		>$(chan)/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|failed$$" $(chan)/check_floorplan.log; exit $$status

check-floorplan-rob_top: $(top)/place.def
	CHECK_LEVEL=rob_top BUILD=$(BUILD) CHECK_LEFS="$(top_lefs)" CHECK_LIBS="$(top_libs)" \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl >$(top)/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|failed$$" $(top)/check_floorplan.log; exit $$status
