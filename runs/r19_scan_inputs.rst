The scan inputs in the functional mode, the sign-off record, and run T35
========================================================================

The case
--------

Whole sign-off runs of the top at commit e3eea0a, on T34 and made on two
other machines, failed two items that the pending list did not hold. The
report lines, as read here, were::

    rob_top:constrained:input_delay/func: 2 inputs have no set_input_delay: scan_in[0], scan_in[1]
    rob_top:record:setup_slack_ns: 0.02649, recorded as -0.001494 (within 0.0187)

The top's functional SDC gave no scan input an input delay. On the
synthesized netlist ``scan_in[0]`` and ``scan_in[1]`` are not yet connected,
since the top's own chains are stitched in layout, so the early run did not
see them. On the routed top they reach the SI pins of the first flops of
chains 0 and 1, and the constrained check failed them. Its audit on the
routed top had not ended before (runs/r18).

The record held -1.5 ps of setup slack, the figure of the runs in runs/r14
and r15, and no run since had written the slack check's figures with
``--record``.

What was tried
--------------

Each form was run with ``signoff run signoff/rob_top.toml --early
build/rob_top/synth.v`` on a copy of the configuration that named the
trial SDC. ``scan_in[2]`` to ``scan_in[25]`` are connected there, to the
partitions' pins.

* An input delay of 0 against each chain's clock, as the scan outputs
  have. The sdc check failed::

      FAIL  sdc          23 of 24 items passed, 442 s
              fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 21 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

  The specification's limits budget the scan ports in the shift mode only.
* The same input delay with ``set_false_path -from [get_ports scan_in*]``.
  The sdc check failed as above, and the exceptions check as well, since
  with the SI checks disabled the false path starts no path::

      fail paths: 1 of 23 exceptions match no path in any mode: set_false_path at .../v3.sdc:99

* ``set_case_analysis 0 [get_ports scan_in*]``, with no input delay. The
  sdc (24 of 24), constrained (19 of 19) and exceptions (3 of 3) checks
  passed, with 23 exceptions.

The fix
-------

Commit 83cddba holds the scan inputs at 0 by case analysis in the
functional mode. With ``scan_en`` at 0 no flop selects SI, so any value on a
scan input serves there; the shift mode times the scan inputs as before.
The integration notes' port table says so.

After that change ``make`` remade the top's floorplan with the same content
and left every later stage as it was, although each stage reads the SDC:
only the floorplan's stamp held the functional SDC. Commit 91d56c3 puts
both SDCs of a level into every stage's stamp.

Run T35
-------

The layout built from 91d56c3 in an empty build folder differs from T34
from placement on: the timing-driven placement's first slack estimate is
-175.2 ps against T34's -174.5 ps. The flow's figures (build logs of that
run)::

    T34: ECO 3743 cells new, resized or moved; slew ECO on 5 nets;
         slow setup +27.3 ps, fast hold +30.6 ps; overflow 4 gcell edges, 1 track
    T35: ECO 8270 cells new, resized or moved; slew ECO on 4 nets;
         slow setup +29.1 ps, fast hold +31.1 ps; overflow 0
         placed design area 89,319 um2 (T34 89,339); router violations 0

Before that, the top had been rebuilt on this machine with the first trial
above (an input delay of 0 on each scan input instead of the case
analysis), and that layout gave T34's figures exactly. The difference
therefore comes from the case analysis, which the timing-driven stages
read.

Sign-off on T35
---------------

Each group below ran with its own output folder, beside the others::

    signoff run signoff/rob_top.toml --only slack --record -j 2
    PASS  slack        48 of 48 items passed, 5924 s
    figures: period_ns=0.937 setup_slack_ns=0.03306 hold_slack_ns=0.010616

    signoff run signoff/rob_top.toml --only placement --record -j 2
    PASS  placement    4 of 4 items passed, 391 s
    figures: die_area_um2=2.4354e+05 core_area_um2=1.6081e+05 cell_area_um2=16068

    signoff run signoff/rob_top.toml --only power --record -j 2
    PASS  power        4 of 4 items passed, 2817 s
            note: the power of rob_chan, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=270.25

The power run did not find the partition's power in the report of a run of
the partition's power check alone (13.836 mW, the figure of C6), so its
270.25 mW leaves the eight partitions out. With them it comes to about
380.9 mW against the 381.3 mW of the record, and the figure that run wrote
was not kept in the record.

The worst setup path at SS is ``u_chan_0/chk_dword[48]`` to
``u_half_0.u_xchk.u_mem/wdata_in[48]`` (+33.1 ps), a register-file path and
so an estimate; the worst hold is in the shift mode at FF, +10.6 ps. The
slack and placement runs wrote their figures to runs/signoff.csv (commits
bd2e30f and 2b51197).

The constraint audits on the routed top ran as::

    signoff run signoff/rob_top.toml --only sdc,constrained,exceptions --record -j 4

beside the slack run, and started at the same time. Its six timing sessions took 1 h 37 min
and its functional audit started then; it had no verdict when this record
was written, so the constrained item that failed on T34 has not been seen to
pass on a routed top, only in the early runs above. Until a run of the
exceptions check on the routed top writes the record, the record check
fails the top's exception count (23 against 22), and the pending list holds
that item.

CI
--

``.ci/run`` from a fresh clone at commit 2b51197 with an empty home folder
passed its 24 steps in 59 minutes, beside the runs above; its early run of
the top passed with the present SDC.

Own checks on T35
-----------------

Each ran as ``make check-NAME`` on T35 in this session, one after another,
beside the sign-off runs above::

    vt-util        PASS  SLVT 16.6% of the top's cells, 5.4% of the partition's, 9.0% of the design's (limit 28%);
                         utilization 10.5% (top), 64.7% (partition)
    feed-points    PASS  528 VDD and 552 VSS points under the bumps, and no others
    scan-rob_top   PASS  0 of 26 chains failed
    scan-rob_chan  PASS  0 of 3 chains failed
    flat           PASS  func setup +27.4 ps (SS), shift hold +6.8 ps (FF); register files: setup +36.7 ps (SS),
                         hold +20.7 ps (FF, shift mode); four sessions, 4103 s in all
    clocks         PASS  core_clk over both levels: skew 48.0 ps, insertion 505.0 ps (SS); each lane at most
                         15.1 ps and 210.0 ps (SS)
    gray           PASS  158.0 to 179.4 ps at SS, spread at most 18.8 ps

The bad cases of the SLVT check, the feed points and both scan checks
failed as they must (``scan-rob_top-bad``: chain 1 found broken). The six bad
cases of the flat, clock and Gray checks (``make check-flat-cases``, 4822 s)
each failed their check as they must: missing_spef, foreign_spef,
slow_tag_input (-1135.8 ps in ``u_chan_2``), slow_sram (-61.4 ps),
slow_lane_clock (``rclk_11`` at 455.0 ps) and slow_pointer_bit (spread
921.9 ps).
On T34 the clock check gave 69.5 ps and 538.4 ps for ``core_clk`` over both
levels, and the flat check +29.2 ps for register-file hold.

The own checks that read only the RTL and the bench (latency, the reused
slot, the three rate checks, reset from X and from a random start, and the
two proofs) were not run again for T35. ``make check-reset-x`` and its bad
case were, and pass; it simulates the RTL.

What is not covered
-------------------

* The routing, clocks, electrical, corners, parasitics, drc, lvs, grid,
  ir, macros, levels, crossings, equiv, rtl, structure and gatesim checks
  ran on T34 and not on T35, power ran on T35 without the partitions' power, and the whole top has still had no
  single run.
* The routed audits of the present SDC: see above.
* The layout picture at the head of the README is T34's.
