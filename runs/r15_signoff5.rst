The routing check's queue, the partitions' pin ends, the port margin, and run T25
=================================================================================

Where the last top run stood
----------------------------

The top's whole run on T24 of runs/r14 (its fourth) was stopped before
its verdict, with every other process of the machine; the last file in its
folder was written 3 h 12 min after the start. The folder shows where it was:

* The fourth strip of the routing check had not run. Its script was written
  at 1 h 36 min and no command line or log followed it, and the same holds
  for the power check's script (written at 46 min). What was running was the
  constraint audit of the functional mode at SS: one OpenROAD process on one
  thread, which had written its findings for 1,866 of 2,829 ports after
  1 h 36 min of its own; the shift mode's audit was waiting behind it. r14's
  line that the fourth strip "had run 45 minutes" was wrong: it had been
  queued that long.
* On T20 the fourth strip stood the same way, so neither run says that the
  routing check is slow on any strip; the three strips that ran took 1 to
  8 minutes each.

So a whole run of the top needs more time than the three hours that r14
assumed, much of it in the audits, and the top's fifth whole run, again on
T24, was started first of all (below).

Markers at the partitions' pin ends
-----------------------------------

The routing check's markers at the partitions' pins (runs/r14) were traced
in the partition's abstract. The open router's checker (``drt::check_drc``)
was run as a diagnosis outside the flow, on the sign-off run's own database
of T24, in eight boxes of 80 x 27 um over the fourth strip (x = 359.9 to
439.8 um), each in 25 to 38 s:

=============================================  =======
marker                                          count
=============================================  =======
end-of-line keep-out and spacing, one net       124
metal spacing and minimum width, one net        41
corner spacing and end-of-line, two nets        36
end-of-line keep-out at a partition's pin       9
all                                             210
=============================================  =======

Every marker at a pin names the partition's instance: the partition's own
wire to a pin overlaps the pin and often runs 0.015 to 1.0 um past its
inner end, and the abstract written from the routed partition lists that
wire as an obstruction, so the top's wire on the pin meets a foreign shape
at the pin's end. ``flow/common/partition_lef.py`` now joins such a shape
to its pin when it lies inside the pin or in line with it and touching it
(21 shapes). In six boxes along both pin edges of ``u_chan_1`` to
``u_chan_3`` (x = 155 to 570 um, y = 0 to 4 um and 64 to 71 um) the
checker found 16 markers, all at pins, on T24, and 12 on T25, none at a pin.

One obstruction of the abstract (x = 121.824 to 122.040 um on the north
edge) covers two pins, ``tag_slot[37]`` and ``tag_slot[42]``, and the gap
between them, where the partition has no metal; it is left as it is.

The other markers are the top's own. Most name one net: the checker's
line-end and spacing rules between shapes of the same net, often where a
short wire joins two vias (at ``lane_rdata[244]`` on M5 the marker lies on a
60 nm wire between a V4 and a V5 cut). 36 lie between two nets. The flow's
router and its own check report none of them (0 on T24 and T25), and the
sign-off's routing check, which runs the die in three tilings and leaves
out markers at its tiles' edges, keeps none of them in its verdict (below).

Port margin in the ECO (run T25)
--------------------------------

On T24 the sign-off's timing read the ``rready`` paths 9.3 ps worse than
the flow's extracted timing after the ECO (-1.5 ps against +7.8 ps): each
refers the inputs' delay to its own register nearest the mean clock
arrival. The ECO (flow/rob_top/eco.tcl) now repairs the scheduler and
``rready`` inputs as if they arrived 15 ps later than the SDC's budget
(435 ps for 420), and aims hold 8 ps beyond zero (it was 4).

T25 (commits 98d3069 and aa4a9bd; the partition's views and the top from
its floorplan): the ECO's setup repair resized 18 cells, its hold repair
added 7,545 buffers; no router marker in the flow's count; setup +12.4 ps
at SS and hold +29.6 ps at FF after extraction; the flow's static drop
1.31% (VDD) and 1.46% (VSS); core_clk 402.7 to 463.7 ps across both levels
at SS in the flow's count (61.0 ps).

Own checks on T25
-----------------

All ran on T25's layout from commit aa4a9bd (``make check-NAME`` for each
key of ``make signoff``, beside the sign-off run on T24):

==============  ======  ======================================================
check           result  figures
==============  ======  ======================================================
flat            fail    func SS: setup +12.4 ps, hold +38.5 ps; func FF:
                        setup +214.3 ps, hold +12.2 ps; shift SS: hold
                        +28.5 ps; shift FF: hold -10.9 ps at 86 endpoints,
                        the worst ``u_half_0.u_tag_pipe.tag_slot_q[134]``
                        from ``sched_tag_slot[134]``
clocks          pass    core_clk 396.0 to 461.0 ps at SS (skew 65.0 ps,
                        insertion 494.4 ps), 249.9 to 316.0 ps at FF; each
                        rclk at most 18.0 ps and 216.9 ps
gray            pass    every bit 150.4 to 162.2 ps at SS, spread at most
                        6.6 ps
scan-rob_top    pass    26 of 26 chains
scan-rob_chan   pass    3 of 3 chains
vt-util         pass    SLVT 8.8% of the design, 14.3% of the top, 6.1% of
                        the partition; top 10.5% utilization, partition 64.4%
feed-points     pass    528 VDD and 552 VSS points, as the floorplan gives
reset-x         pass    18 of 18 outputs known
latency         pass    0 misses in 12 runs, worst excess -4 cycles
slot-reuse      pass
bad cases       pass    each of the seven checks fails on its bad input
==============  ======  ======================================================

The shift-mode miss is new. In the SDC the scheduler inputs' delay is
referred to the register nearest the mean clock arrival. Flat, that mean
takes in the partitions' 48,000 registers, and the register chosen is a
partition's (``u_chan_5/u_out.beat_data_q[58]``). At FF its scan_clk
arrives at 403.8 ps on the early path and 463.2 ps on the late one (the
flat session's early and late readings of the branch below the trunk that
it shares with the top's tree), and the hold check sets that early arrival
against the late 484.3 ps at the top's tag registers. The tree stage
balances each partition's scan_clk against the top's registers from the
partitions' views at SS on the placed layout (within 15 ps), not on both
readings after routing. On T24 these endpoints passed (its shift-mode miss
was 0.6 ps at two others); T25 is laid out anew from the floorplan on, and
which change took these paths below zero was not traced. The sign-off's
timing refers these inputs to the top's own registers and passes (below).
The miss is listed under ``flat``.

Static drop: why the flow and the sign-off differ
-------------------------------------------------

The sign-off's ir check on T24 reads 4.34% on VDD (30.3 mV), worst on M1
inside ``u_chan_3``; of its 4.75 million M1 nodes, the worst of the top's
own cells reads 9.8 mV (1.4%) and the worst inside a partition 30.35 mV.
It counts 0.381 W, with each partition at the 14.19 mW of its own run. The
flow's analysis in the finish stage counts 0.169 W and reads 1.31% on T25:
the partition's timing views carry no power (no ``cell_leakage_power`` or
``internal_power`` in ``rob_chan_slow.lib``), so it gives the partitions no
current at all, and the drop that the sign-off finds is where the flow's
analysis cannot see it. The partitions' supply comes from the top's M7
straps (0.544 um, every 10.8 um) onto the partition's M6 supply pins, which
are 32 nm straps on single tracks (28 of each net, 2.3 um apart, drawn by
flow/rob_chan/floorplan.tcl); which part of that path takes the 28 mV was
not measured. The flow's analysis has first to be given the partitions'
power before a change of the grid can be judged there.

Sign-off timing on T25
----------------------

``signoff run signoff/rob_top.toml --only slack,electrical -j 1`` on T25
(commit aa4a9bd), with its own output folder, beside the whole run on T24.
A first try with ``-j 2`` lost its functional FF session to the memory
limit (the kernel ended it; both checks then failed on the missing
output), so it ran again one session at a time::

    PASS  electrical   13 of 13 items passed, 3172 s
    FAIL  slack        48 of 49 items passed, 3173 s
            fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    figures: period_ns=0.937 setup_slack_ns=0.024407 hold_slack_ns=0.001237

Every timing item passes on T25: setup +24.4 ps (functional, SS), hold
+1.2 ps (shift, FF); the first try's finished sessions gave functional SS
setup +24.4 ps and hold +59.0 ps, TT +151.9 ps and +48.6 ps, shift SS
hold +28.2 ps, TT +19.8 ps and FF +1.2 ps. The failing item is the pending
row for T24's setup miss, which no longer holds and is removed at this
commit. So where the flow reads +12.4 ps, the sign-off reads +24.4 ps on
T25, against -1.5 ps where the flow read +7.8 ps on T24: the register that
each picks as the inputs' reference differs from layout to layout, which
is what the ECO's port margin allows for.

The top's fifth sign-off run, on T24
------------------------------------

The whole run of ``rob_top`` (``signoff run signoff/rob_top.toml -j 6
--record``) started at 02:31 on T24 at commit 1c8986a, whose flow is that
of commit e670389 and whose pending list is r14's, with the partition's run
of C4 beside it for levels. It ended after 6 h 44 min::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 106 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  rtl          6 of 6 items passed, 1243 s
    PASS  bench        17 of 17 items passed, 1258 s
    PASS  coverage     3 of 3 items passed, 1268 s
    PASS  gatesim      24 of 24 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1906 s
    PASS  crossings    9 of 9 items passed, 2011 s
    PASS  power        4 of 4 items passed, 3994 s
    PASS  grid         7 of 7 items passed, 5511 s
    PASS  lvs          7 of 7 items passed, 5807 s
    PASS  placement    4 of 4 items passed, 5841 s
    PASS  drc          3 of 3 items passed, 6817 s
    PASS  electrical   13 of 13 items passed, 7038 s
    PASS  parasitics   3 of 3 items passed, 7040 s
    OPEN  slack        47 of 48 items passed, 7042 s
            fail setup/func/SS: -0.001494 ns (at least 0), axi0_rready to u_half_0.u_release.r_data[510]$_DFFE_PP_/D; 4 of 18486 endpoints miss, by 0.005049 ns in all [open: ...]
    PASS  corners      11 of 11 items passed, 7042 s
    PASS  macros       11 of 11 items passed, 7046 s
    OPEN  ir           0 of 2 items passed, 14781 s
            fail drop/VDD: 4.3354 % (at most 2), 30.3 mV at u_chan_3 (505.176, 35.408) [open: ...]
            fail drop/VSS: 4.2163 % (at most 2), 29.5 mV at u_chan_3 (505.176, 34.32) [open: ...]
    PASS  clocks       13 of 13 items passed, 22212 s
    PASS  exceptions   3 of 3 items passed, 22212 s
    PASS  constrained  19 of 19 items passed, 22215 s
    PASS  sdc          24 of 24 items passed, 22224 s
    OPEN  routing      4 of 5 items passed, 24262 s
            fail rules/Lef58EolKeepOut/M5: 80 in .../routing/violations.txt: _015175_ and inst:u_chan_0 at 80.736 2.428 um, _015175_ and inst:u_chan_0 at 80.760 2.428 um, _015543_ and inst:u_chan_1 at 222.432 2.428 um and 77 more [open: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rob_top (not signed off): 25 passed; open: size, routing, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first whole run to reach a verdict: SIGNOFF OPEN, every
failure on the pending list. Its figures are in runs/signoff.csv (setup
-1.5 ps, hold +8.2 ps, 381.3 mW, die 243,544 um2, 67,441 cells after
synthesis).

* size: the cell count, as listed (rob_top:size).
* slack: T24's setup miss of 1.5 ps, as listed; T25 and T26 pass (above).
* ir: 4.34% on VDD and 4.22% on VSS, both inside ``u_chan_3``, at 0.381 W,
  against 2% (rob_top:ir, now with these figures).
* routing: 80 markers, every one end-of-line keep-out on M5 at a
  partition's pin end (16 at y = 2.016 um, 32 at 2.027 um, 16 at 2.428 um
  on the south edge, 16 at 67.292 um on the north edge; ten in each
  partition), the class that the abstract of T25 and T26 removes. The
  one-net markers that the first tiling of the check and the open checker's
  own grid reported (above) are not in its verdict: after its strips of
  17 um tiles it ran the die again in tiles of 21 um and 13 um, and kept
  only these. The routing check has not run on T26.
* clocks, sdc, constrained, exceptions and levels pass; levels with the
  partition's passing run of C4 on the same GDS.

Its jobs: the shift mode's constraint audit ran from 1 h 58 min to
3 h 57 min and the functional mode's from 4 h 8 min to about 6 h 10 min,
each one OpenROAD process on one thread; the routing check ran its fourth strip between the two audits and
its other 26 strips (the rest of the 17 um tiling, then the 21 um and
13 um ones) in 35 minutes after them.

Shift-mode hold margin on the scheduler inputs (run T26)
--------------------------------------------------------

On T25 the sign-off's hold at FF in the shift mode (+1.2 ps) and flat
timing's (-10.9 ps) were both worst on the ``sched_tag_slot`` inputs into
the tag registers, which take scan_clk late. The ECO now repairs hold on
the scheduler inputs in the shift mode as if they arrived 20 ps before the
SDC's budget (flow/rob_top/eco.tcl). Their functional setup at SS on the
extracted layout, with the 15 ps port margin on, was +9.5 ps at the worst
(``sched_tag_slot[358]``) before the ECO.

T26 (the top from its ECO stage on T25's routed layout): the ECO changed
8,221 cells; no router marker in the flow's count; setup +15.0 ps at SS
and hold +31.0 ps at FF after extraction; core_clk 395.8 to 461.0 ps at SS
in the clocks check (65.2 ps). Flat timing: functional setup +15.5 ps at
SS; in the shift mode at FF the scheduler inputs pass, and hold misses by
9.0 ps on 35 endpoints (86 on T25), the worst
``u_half_0.u_wr_band.band_ecc[38]`` from ``u_chan_0/u_out.ecc_q[38]``: the
westmost partition's register takes scan_clk at 379.7 ps (early) and the
top's write band at 499.6 ps (late). The tree stage balances the
partitions' scan_clk against the top's registers at SS on the placed
layout (``u_chan_0``, at the trunk's western end, takes 26 delay buffers);
how much of the gap at FF comes from those chains, the trunk's wires or the
flat session's derates was not measured. In the shift mode only hold is at
stake, so balancing at FF in the tree stage is the next change for this.
The other own checks pass on T26 as on T25.

The sign-off's timing on T26, the same way as on T25 (``--only
slack,electrical -j 1``, commit 32e3290's pending list)::

    PASS  electrical   13 of 13 items passed, 3040 s
    PASS  slack        48 of 48 items passed, 3040 s
    figures: period_ns=0.937 setup_slack_ns=0.02582 hold_slack_ns=0.011198

Setup +25.8 ps (functional, SS) and hold +11.2 ps (shift, FF); by session,
functional SS +25.8 ps and +80.3 ps, TT +152.8 ps and +51.6 ps, FF
+194.4 ps and +35.6 ps; shift hold +31.6 ps (SS), +19.7 ps (TT) and
+11.2 ps (FF). T26 is what ``make`` builds from commit 32e3290 on; the
flat miss is listed under ``flat`` with T26's figure.
