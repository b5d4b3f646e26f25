BUILD ?= build
CHECKS ?= $(BUILD)/checks
view_dir ?= $(BUILD)/views
view_corners = slow typical fast
view_modes = func shift

chan_views = $(addprefix $(view_dir)/,rob_chan.gds rob_chan.lef $(view_corners:%=rob_chan_%.lib) rob_chan.v \
	$(view_corners:%=rob_chan_%.spef) $(view_modes:%=rob_chan_%.sdc))
top_views = $(addprefix $(view_dir)/,rob_top.gds rob_top.v rob_chan.v $(view_corners:%=rob_top_%.spef) \
	$(view_modes:%=rob_top_%.sdc))

.PHONY: views check-views-bad

# HAND-OFF VIEWS
# The flow's own files are copied. The SPEF of each corner comes from the layout make include.
copy_view = mkdir -p $(@D) && cp $< $@

$(view_dir)/rob_chan.gds: $(BUILD)/rob_chan/final.gds
	$(copy_view)
$(view_dir)/rob_chan.v: $(BUILD)/rob_chan/final.v
	$(copy_view)
$(view_dir)/rob_chan.lef: $(BUILD)/rob_chan/rob_chan.lef
	$(copy_view)
$(view_corners:%=$(view_dir)/rob_chan_%.lib): $(view_dir)/%.lib: $(BUILD)/rob_chan/%.lib
	$(copy_view)
$(view_dir)/rob_top.gds: $(BUILD)/rob_top/final.gds
	$(copy_view)
$(view_dir)/rob_top.v: $(BUILD)/rob_top/final.v
	$(copy_view)
$(view_modes:%=$(view_dir)/rob_chan_%.sdc) $(view_modes:%=$(view_dir)/rob_top_%.sdc): $(view_dir)/%.sdc: flow/sdc/%.sdc
	$(copy_view)

# Written on every run, so that the commit it names is the one checked out.
$(view_dir)/views.rst: $(chan_views) $(top_views) scripts/views_table.py FORCE
	python3 scripts/views_table.py --level rob_chan $(chan_views) --level rob_top $(top_views) -o $@

# READ-BACK
# Every view is read once by a tool of the flow, and the target fails on any view that is not read cleanly.
views: $(view_dir)/views.rst
	sh scripts/read_views.sh $(view_dir) $(CHECKS)/views

# Six broken copies of views, each of which its reader must reject
check-views-bad: $(chan_views) $(view_dir)/rob_top.v
	sh tests/cases/views_bad/run.sh $(view_dir) $(CHECKS)/views_bad
