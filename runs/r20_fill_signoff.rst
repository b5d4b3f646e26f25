The top's fill, run T36, and the top's sign-off on it
=====================================================

Why the top's sign-off took so long
-----------------------------------

On T35 the sign-off's six timing sessions of the top took 1 h 37 min, one
after another, and its two constraint audits then ran one after another too
(runs/r19; on T24 the same held, runs/r15). The log folders showed one
OpenROAD process at a time on a machine with 15 cores and 48 GiB.

The layout the sign-off reads was large for the top's size. T35's final
DEF held 4,741,174 components, 4,602,858 of them fillers of one and two
sites (4,561,222 ``FILLER`` and 41,636 ``FILLERxp5``): the
top's rows are mostly empty, since 75,622 um2 of the core are the
partitions and register files and the top's own cells fill about 10%
of the rest. The DEF was 558 MB, the flow's database 1.35 GB and the
sign-off's own database, made from that DEF, 1.17 GB. The sign-off lets
large steps run side by side only while their estimated memory fits the
machine, and that estimate grows with the size of the database (the
installed sign-off's scheduler, as its source reads). With that database
no two such steps ran side by side.

The change (commit 646662a)
---------------------------

The top's finish stage now places decoupling cells before fillers:
``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1`` of each threshold, then
``FILLER`` and ``FILLERxp5``, each cell taking its left neighbour's
implant. Nothing else changes: the cells go in after routing, as the
fillers did, and the top routes from M2 up, so the only shapes of the
router's on M1 are its via pads, which lie inside the pins (T35's final
DEF has no M1 wire, only 367,685 vias from M1 to M2). A decoupling cell
has no signal pin, so neither timing nor the netlist that the sign-off
writes changes. The partition's finish stage is unchanged.

Run T36
-------

T36 is the layout that the flow builds from commit 646662a. The runs below
are on T36 as built on this machine from a clean checkout of 646662a with
an empty build folder: ``make layout-rob_chan THREADS=8`` (2.5 min), the
top's synthesis, and ``make layout-rob_top THREADS=8`` (15 min). Its
figures, from the build logs of that run::

    synthesis     67,445 cells by the synthesis estimate (the sign-off's size
                  check counts 67,415)
    placement     design area 89,319 um2, as T35
    global route  overflow 0
    ECO           8,270 cells new, resized or moved, as T35
    flow, extracted: slow setup +28.9 ps (T35 +29.1), fast hold +31.1 ps (T35 +31.1)
    flow static drop 1.45% and 1.41%
    components    662,998 (T35 4,741,174): 385,038 DECAPx10, 68,167 smaller
                  decoupling cells, 71,477 fillers, 17,722 taps and the
                  design's own cells
    final DEF     206 MB (T35 558 MB); database 395 MB (T35 1.35 GB);
                  the sign-off's exported database 253 MB (T35 1.17 GB)

An earlier build of 646662a, on the machine that built T35 and in T35's
build folder (so that ``make`` redid only the finish stage), gave the same
component count and flow figures. The layout before the finish stage is
T35's; the picture at the head of the README is T36's routed layout before
its ECO (``route.def``, drawn at 0.6 um a pixel).

With the smaller database the sign-off's timing group ran the slow and
fast sessions of both modes at once (their command files all stand at
15:06:05 in the group's folder, and they ended by 15:12), then the two
typical ones, and then the two constraint audits side by side.

Sign-off on T36
---------------

Every run below was made on 2026-12-29 on T36, from the project's root,
each with its own output folder, side by side. The partition's whole run
came first, since the top's power, drop and levels checks read its report.

The partition, whole run, with the release bars::

    signoff run signoff/rob_chan.toml -j 4 --release
    SIGNOFF PASS rob_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    (1 h 36 min; record 17 of 17, so no partition figure moved: setup +25.2 ps,
    hold +3.2 ps, 13.84 mW, 0.23% drop, 0 DRC markers)

The top, in four groups that together run every check of the top::

    signoff run signoff/rob_top.toml --only timing --record -j 8
    PASS  parasitics   3 of 3 items passed, 746 s
    PASS  electrical   13 of 13 items passed, 746 s
    PASS  slack        48 of 48 items passed, 748 s
    PASS  corners      11 of 11 items passed, 748 s
    PASS  clocks       13 of 13 items passed, 8980 s
    PASS  exceptions   3 of 3 items passed, 8981 s
            note: paths through the arcs disabled at flow/sdc/rob_top_func.sdc:93 are not timed
    PASS  constrained  19 of 19 items passed, 8985 s
    PASS  sdc          24 of 24 items passed, 8985 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/exceptions: nothing fails under the pending row rob_top:record:exceptions: remove the row
            note: 7 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.937 setup_slack_ns=0.03306 hold_slack_ns=0.010616 timed_endpoints=50865
             exceptions=23 excepted_endpoints=1170 max_delays_ns=0.95

    signoff run signoff/rob_top.toml --only function,logic --record -j 5
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    9 of 9 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 772 s
    PASS  rtl          6 of 6 items passed, 2144 s
    PASS  coverage     3 of 3 items passed, 2552 s
    PASS  bench        17 of 17 items passed, 2802 s
    PASS  gatesim      24 of 24 items passed, 3177 s
    PASS  mutants      2 of 2 items passed, 3505 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/exceptions: nothing fails under the pending row rob_top:record:exceptions: remove the row
    figures: bench_axi0_lines_per_kcycle=888 bench_axi1_lines_per_kcycle=888
             bench_axi0_reorder_lines_per_kcycle=848 bench_axi1_reorder_lines_per_kcycle=851 synth_cells=67415

    signoff run signoff/rob_top.toml --only lock,placement,macros,grid,routing,antenna,bench,goals,frozen,rebuilt,faults --record -j 6
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 87 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  macros       11 of 11 items passed, 484 s
    PASS  bench        17 of 17 items passed, 708 s
    PASS  routing      5 of 5 items passed, 1437 s
    OPEN  goals        3 of 5 items passed, 0 s
            fail bench_axi0_reorder_lines_per_kcycle: 848 (at least 888) [open: ...]
            fail bench_axi1_reorder_lines_per_kcycle: 851 (at least 888) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: bench_axi0_lines_per_kcycle=888 bench_axi1_lines_per_kcycle=888
             bench_axi0_reorder_lines_per_kcycle=848 bench_axi1_reorder_lines_per_kcycle=851
             die_area_um2=2.4354e+05 core_area_um2=1.6081e+05 cell_area_um2=16068 wire_length_um=1.9409e+06

    signoff run signoff/rob_top.toml --only power,ir,drc,lvs,levels --record -j 6
    PASS  lvs          7 of 7 items passed, 713 s
    PASS  power        4 of 4 items passed, 1303 s
            note: each rob_chan counts with the 13.84 mW of its own run
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2562 s
            (VDD 1.42%, 9.95 mV; VSS 1.74%, 12.2 mV; at most 2.5%)
    PASS  drc          3 of 3 items passed, 3624 s
            note: the deck ran on 511 of the die's 2552 windows; --seed draws others
            note: 427298 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=380.94

The function and logic group above started while the pending list still
held the row of the top's exception count, and its record check failed on
that row alone, since the group runs no exceptions check. The layout and
decks groups started after the row had been taken out of the working tree;
the list they read is the one of commit d400c61. The function and logic
group was then run again with that list, and passed the same ten checks
(size 49 s, design, structure, crossings, equiv, rtl 858 s, bench, coverage,
gatesim, mutants 3293 s), with the same five figures and its record N/A.

The first start of the layout group, beside the timing and the function
and logic groups, the partition's run and the own checks, was ended by the
kernel's out-of-memory killer 13 minutes in, after its placement and
bench checks; its sign-off process then held 14.7 GB. The run above is its second start, made once the
timing and decks groups had ended. The routing check passes on the top
for the first time since T27.

Coverage was 99.8% of lines and 98.9% of branches; mutants 90% (27 of 30;
survivors 16, 20 and 24) and 100% of the control mutants.

The constraint audits on the routed top
---------------------------------------

The timing group's six sessions took 12.5 min (four at once, then the two
typical ones), and its two constraint audits at SS, of the functional and
the shift mode, then ran side by side for about 2 h 15 min; the group
ended 2 h 30 min after its start. On T35 the sessions alone had taken
1 h 37 min (runs/r19).

The item that failed on T34 before the case analysis of commit 83cddba
passes on the routed top::

    constrained input_delay/func pass 0 inputs have no set_input_delay

In the netlist that the sign-off wrote from T36's final DEF,
``scan_in[0]`` and ``scan_in[1]`` each drive a port buffer
(``load_slew42092`` and ``load_slew42242``) into the first flop of chains
0 and 1, so the item is judged with both inputs connected. The exceptions
check counts 23 exceptions, each with its reason and each matching paths;
the group wrote that count to runs/signoff.csv with the slack figures,
which are T35's to the last digit (the fill changes no timing).

The group read the pending list at its start, when it still held the row
of the exception count, so its record check failed on that row: with the
count written, nothing failed under it. Commit d400c61 holds the record
and takes the row out.

Own checks on T36
-----------------

Each ran as ``make check-NAME THREADS=2`` on T36 on 2026-12-29, one after
another, beside the sign-off runs::

    vt-util        PASS  SLVT 16.6% of the top's cells, 9.0% of the design's (limit 28%);
                         utilization 10.5% (top), 64.7% (partition)
    feed-points    PASS  528 VDD and 552 VSS points under the bumps, and no others
    scan-rob_top   PASS  0 of 26 chains failed
    scan-rob_chan  PASS  0 of 3 chains failed
    clocks         PASS  core_clk over both levels: skew 47.9 ps, insertion 505.0 ps (SS);
                         42.9 ps and 338.8 ps (FF); each lane at most 15.1 ps and 210.0 ps (SS)
    gray           PASS  158.0 to 179.4 ps at SS, spread at most 18.8 ps
    flat           PASS  func setup +27.4 ps (SS), shift hold +6.8 ps (FF); register files:
                         setup +35.5 ps (SS), hold +20.6 ps (FF, shift mode); 915 s

The bad cases of the SLVT check, the feed points and both scan checks
failed as they must. The six bad cases of the flat, clock and Gray checks
(``make check-flat-cases``, 2144 s) each failed their check as they must:
missing_spef, foreign_spef, slow_tag_input (-1136.7 ps in ``u_chan_2``),
slow_sram (-61.4 ps), slow_lane_clock (``rclk_11`` at 455.0 ps) and
slow_pointer_bit (spread 921.9 ps).

The own checks that read only the RTL and the bench ran too: latency,
slot-reuse, rate-held, rate-ahead, reset-x, reset-start and formal pass,
and their bad cases (latency-bad, reset-x-bad, reset-faults, formal-bad)
fail their inputs as they must. ``make check-rate-reorder`` fails as listed:
835 to 852 lines per 1000 cycles on seeds 1 to 4 at a window of 32.

The record
----------

The figures that moved, as written by the groups above with ``--record``::

    rob_top exceptions       22 -> 23          (timing group; commit d400c61)
    rob_top power_mw         381.283 -> 380.935 (decks group, partitions included; d400c61)
    rob_top synth_cells      67441 -> 67415    (function and logic group; d400c61)
    rob_top wire_length_um   1.92751e6 -> 1.94085e6 (layout group; T34's figure before)

Every other figure these groups wrote equals the one recorded before: the
slack, endpoint and period figures of the timing group, and the areas and
bench rates of the layout group. The partition's whole run passed its
record check (17 of 17), so none of its figures moved. A group run with
``--record`` writes its figures and does not compare them, so the record
check was N/A in the groups that read the pending list of d400c61.
To see the record compared with that list, a run without
``--record`` was made on T36 at commit 90c89cb::

    signoff run signoff/rob_top.toml --only size,placement,record -j 2
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  record       5 of 5 items passed, 0 s

CI
--

``.ci/run`` from a fresh clone of commit 90c89cb, with an empty home folder
and nothing else running, passed its 24 steps in 2385 s (40 min).

What is not covered
-------------------

* The top has had no whole run on T36: its checks ran in the four groups
  above, which together hold every check of the top, on the same layout
  and from the same commit, side by side.
* ``make signoff`` as one command was not run on T36; its steps (the two
  layouts, the partition's whole run, the top's checks and the own checks)
  were run one by one as above.
* The drc check ran on 511 of the die's 2,552 windows, as the sign-off
  draws them; other seeds were not run.
* The rate under reordered returns stays a listed miss (goals, 848 and
  851, and ``check-rate-reorder``).
