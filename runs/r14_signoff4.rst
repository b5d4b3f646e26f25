Slew repair, feed points, the top's third sign-off run, and trial T21
=====================================================================

Slew and load repair (run T20)
------------------------------

The top's second sign-off run failed its slew items (runs/r13): 126 pins
over the 320 ps limit, worst 6.97 ns. On the global routes of T19 the
route stage's timing repair leaves 42 pins on 12 nets over a limit:
``test_mode`` into the partitions at 4.1 ns (the functional mode ties it
with ``set_case_analysis``, so repairs leave its net alone), the reset
group's nets behind the setup repair's rebuffers (the BUFx2 at x = 1,008 um
of runs/r13), and ``scan_en`` at the offset registers, which stand beside
their partitions.

``repair_design`` over the whole top, tried on T19's global routes, found
5,697 long wires and 22,398 nets over or into the partitions whose edges it
sharpens, put 27,772 buffers on 25,077 nets and took setup from -30.0 ps to
-724.2 ps. ``flow/common/limits.tcl`` holds every other net with
``set_dont_touch`` for the call and lets it buffer tied ports too: on the
same database it added 237 buffers on 25 nets, left no pin over a limit,
and setup stayed at -30.0 ps. The route stage now runs it after its timing
repair, and the ECO stage on the extracted layout counts the nets over a
limit and repairs them with the timing misses.

Run T20 (commit 197b3db; the top from its route stage, the rest as T19):
12 nets over a limit on the global routes, 234 buffers on 24 nets, none
left; none over a limit on the extracted layout before and after the ECO;
setup +0.8 ps at SS and hold +25.1 ps at FF after extraction; 62 router
markers, 61 at the partitions' north-edge pins and one V5 cut spacing at
(340.32, 137.70) from the ECO's incremental route.

Feed points
-----------

The sign-off configuration's feed points had been written when the die was
below 160 um tall and stopped at y = 156 um, so the bump rows at y = 175 um
(VSS) and 200 um (VDD) of the 211 um die had none; the static drop of
runs/r13 was worst there on VSS (46.7 mV at ``u_half_0.u_queue``, y = 152).
Commit 01c3050 writes them again from the floorplan (540 points, 198 and
207 before), and ``make check-feed-points`` now compares the configuration
with the floorplan; its bad case, the old list, fails on both nets.

Sign-off run on T20
-------------------

The whole sign-off run of ``rob_top`` (``signoff run signoff/rob_top.toml
-j 4 --record``) ran at commit e951473 on the layout of run T20, with the
partition's views and GDS of run C3. A first start on T19 at commit
8cf8d8f was stopped after 20 minutes for the feed points above. The run was
stopped at 3 h 5 min, in its routing check, so that the top's run on the
later layout (below) could have the machine's memory; its signoff process
then held 22 GB. Its lines by then::

    OPEN  size         1 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  bench        17 of 17 items passed, 1953 s
    PASS  grid         7 of 7 items passed, 2220 s
    PASS  rtl          6 of 6 items passed, 2288 s
    PASS  coverage     3 of 3 items passed, 2319 s
    PASS  crossings    9 of 9 items passed, 2559 s
    PASS  gatesim      24 of 24 items passed, 2772 s
    PASS  mutants      2 of 2 items passed, 3387 s
    PASS  lvs          7 of 7 items passed, 4754 s
    PASS  power        4 of 4 items passed, 5066 s
    PASS  placement    4 of 4 items passed, 5776 s
    PASS  parasitics   3 of 3 items passed, 6917 s
    FAIL  electrical   11 of 13 items passed, 6918 s
            fail slew/func/SS: 1 pins over; worst u_chan_7/test_mode 0.3075 ns (at most 0.301)
            fail slew/shift/SS: 1 pins over; worst u_chan_7/test_mode 0.3075 ns (at most 0.301)
    PASS  slack        48 of 48 items passed, 6919 s
    PASS  corners      11 of 11 items passed, 6919 s
    OPEN  drc          3 of 4 items passed, 8045 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (963.08, 67.76) in rob_top

ir, macros, routing, clocks, sdc, constrained, exceptions, levels and
record had not reported, and no verdict was reached.

* electrical: the route stage's limit repair (above) leaves one pin over,
  ``test_mode`` at ``u_chan_7``, 307.5 ps against the 301 ps of the
  partition's view at SS, which the flow's own extraction had under the
  limit. This is a miss that the pending list did not hold. Commit e913055
  holds every pin to 270 ps in the repair.
* drc: one V4 spacing marker at (963.08, 67.76), at the north edge of
  ``u_chan_6``, one of the pins of the router's markers; the deck ran on 511
  of 2,552 windows.
* routing: the check works along the die in strips; the first (x below
  133 um, ``u_chan_0``) found 18 markers at the partition's north edge, and
  the fourth (x from 360 to 439 um) had run 68 minutes at the stop.
* lvs, slack, parasitics, crossings, gatesim (24 of 24), mutants (26 of 30
  and 20 of 20) and the rest pass as on T18.

Own checks on T20
-----------------

All ran on T20's layout (``make check-NAME`` for each key of ``make
signoff``, from commit e951473):

==============  ======  ======================================================
check           result  figures
==============  ======  ======================================================
flat            pass    func: setup +14.6 ps (SS), hold +15.6 ps (FF); shift:
                        hold +23.4 ps (SS) and +6.3 ps (FF), removal +43.4 ps
clocks          pass    core_clk 419.9 to 471.1 ps at SS (skew 51.3 ps,
                        insertion 503.8 ps); each rclk at most 13.9 ps and
                        214.6 ps
gray            pass    every bit 152.8 to 168.7 ps at SS, spread at most
                        12.2 ps
scan-rob_top    pass    26 of 26 chains
scan-rob_chan   pass    3 of 3 chains
vt-util         pass    SLVT 8.8% of the design, 17.3% of the top; top 10.4%
                        utilization, partition 64.2%
feed-points     pass    264 VDD and 276 VSS points, as the floorplan gives
reset-x         pass    18 of 18 outputs known
latency         pass    0 misses in 12 runs, worst excess -4 cycles
slot-reuse      pass
bad cases       pass    each of the six checks fails on its bad input
==============  ======  ======================================================

Trial C4 and T21: the partition's edge, and the top's grid
-----------------------------------------------------------

The top's router markers sit at six north-edge pins of each partition. The
partition's pins were 84 nm long at the edge, and at those six its router
had drawn an M5 jog along the edge and M4 and M6 pads within 100 nm of it
(``tag_valid``: M5 metal from x = 97.34 to 99.58 um over the top 84 nm).
The abstract keeps these shapes, so the top's router had no clean way onto
those pins; cutting notches into the abstract made it worse (runs/r12).

Commit a3eb10c makes the partition's pins 0.5 um long and holds a 0.3 um
band along its north edge with obstructions on M4 and M6, and on M5 but for
100 nm either side of each pin, while the partition routes; the
obstructions are taken out before its checks and views. A first try with
60 nm beside the pins left 453 spacing markers between the obstructions and
the pins. Run C4 (the partition from its floorplan, 8 threads): 0 router
markers, setup +11.6 ps at SS and hold +12.2 ps at FF extracted (C3: +20.4
and +15.6), core_clk 172.7 to 189.1 ps (C3: 194.2 to 208.4).

The grid. In the flow's own static analysis of the floorplan with only the
partitions (13.8 mW each) and the SRAMs (3 mW each) drawing current, the
partitions' supply nodes were the worst points at 2.44% of the slow corner's
0.63 V, while the top's cells beside them read under 0.6%. Variants on that
floorplan:

===========================================================  ==========
grid                                                         worst drop
===========================================================  ==========
as T20: M7 0.544 um every 10.8 um, M8 1.6 um every 20 um,    2.44%
M9 1.6 um every 50 um
a second M7 set over the partitions, 5.4 um pitch             2.16%
M8 2.0 um every 10 um                                         2.00%
M8 2.0 um every 10 um, three M9 straps under each pad         1.44%
M8 straps in the partitions' own grid                         11.1%
===========================================================  ==========

The last row drops the core grid's M8 over the partitions and joins the new
straps to nothing above. M8 is 2 um at most (the grid builder stops at
wider straps), and of three M9 straps asked for 4 um apart the builder drew
the outer two. Commit fff589e takes M8 pairs every 10 um and two M9 straps
under each pad, and bump_sources.py puts feed points on every strap wholly
under a pad (360 points on each rail; on T20's floorplan it gives the old
list).

Run T21 (commits a3eb10c and fff589e; the partition of C4, the top from its
floorplan, 8 threads):

* 0 router markers on the top (T20: 62), after the route and the ECO;
* setup +6.5 ps at SS, hold +20.9 ps at FF after extraction, 7,559 cells
  new, resized or moved by the ECO (T20: 1,668);
* the flow's static drop 1.20% on VDD and 1.41% on VSS (T20: 2.35% and
  2.42%);
* no pin over a slew or load limit on the extracted layout (10 nets
  repaired on the global routes);
* core_clk at SS from 414.7 to 508.5 ps across both levels, 93.8 ps (T20:
  49.7 ps): the partitions' trees are 20 ps shorter, and the top's own
  registers span 443.5 to 508.5 ps, against 426.9 to 474.6 ps on T20.

T21's partition is C4, whose whole sign-off run is below.

Partition sign-off run on C4
----------------------------

The whole run of ``rob_chan`` (``signoff run signoff/rob_chan.toml -j 4
--record``) ran at commit a3eb10c on the layout of run C4::

    PASS  routing      6 of 6 items passed, 1882 s
    PASS  ir           2 of 2 items passed, 2835 s
    PASS  drc          3 of 3 items passed, 3218 s
    PASS  gatesim      24 of 24 items passed, 3486 s
    PASS  mutants      2 of 2 items passed, 3697 s
    SIGNOFF PASS rob_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +24.2 ps (func, SS), hold +2.8 ps (shift, FF); skew 26.0 ps and
latency 216.3 ps; static drop 0.25%; 14.19 mW; mutants 26 of 30 (86.7%) and
18 of 20 of control (90%); coverage 100% of lines and 99.2% of branches; die
8,680.3 um2 (131.76 x 65.88 um) at 64.4% utilization, as C3. record was not
compared, since the run wrote its figures (runs/signoff.csv).

Trials T22 to T24
-----------------

T22 (commit aa7f8cb, the top from its tree stage): where the top's registers
centre later than a partition's, that partition's ``core_clk`` pin takes a
chain of BUFx2 buffers, one more a round. On T21 the top's registers
centred at 521.7 ps against the partitions' 487.3 ps with no delay behind
the mux; three rounds brought the partitions to 512.7 to 525.4 ps. core_clk
then spans 61.3 ps across both levels at SS after extraction (T21: 93.8
ps); setup +4.4 ps, hold +22.4 ps, no router marker.

T23 (commit e913055, from the route stage): the limit repair holds every pin
to 270 ps. 41 nets on the global routes took 288 buffers; none over 270 ps
on the extracted layout; setup +2.3 ps, hold +29.1 ps, no router marker,
core_clk 73.7 ps across both levels. The project's flat timing missed
setup in the functional mode at SS by 5.5 ps on 35 endpoints, all
``u_tag_pipe.tag_slot_q`` registers fed from the ``sched_tag_slot`` ports
through eight hold buffers each; the flow's own timing had them at +2.3 ps.
The scheduler inputs' delay is referred to the mean clock arrival at the
registers (the sign-off command's ``at_mean_arrival``), and flat that mean
takes in the partitions' registers too.

T24 (commit e670389, from the ECO stage): the ECO's setup repair aims 12 ps
beyond zero. Setup +7.8 ps at SS, hold +29.1 ps at FF, no router marker,
the flow's static drop 1.20% and 1.41%, core_clk 438.6 to 512.4 ps across
both levels (73.7 ps). The flat functional session at SS misses by 0.2 ps
on one endpoint (``tag_slot_q[101]``). T24 is what ``make`` builds from
commit e670389 on.

Own checks on T24
-----------------

All ran on T24's layout from commit e670389 (``make check-NAME`` for each
key of ``make signoff``):

==============  ======  ======================================================
check           result  figures
==============  ======  ======================================================
flat            fail    func SS: setup -0.2 ps at one endpoint
                        (``u_half_0.u_tag_pipe.tag_slot_q[101]``), hold
                        +38.5 ps; func FF: setup +214.2 ps, hold +12.2 ps;
                        shift SS: hold +28.4 ps; shift FF: hold -0.6 ps at
                        two endpoints (``u_half_0.u_wr_band.band_data[110]``)
clocks          pass    core_clk 429.0 to 510.7 ps at SS (skew 81.7 ps,
                        insertion 545.5 ps), 286.3 to 350.4 ps at FF; each
                        rclk at most 18.0 ps and 216.9 ps
gray            pass    every bit 150.4 to 162.2 ps at SS, spread at most
                        6.6 ps
scan-rob_top    pass    26 of 26 chains
scan-rob_chan   pass    3 of 3 chains
vt-util         pass    SLVT 10.0% of the design, 18.1% of the top, 6.1% of
                        the partition; top 10.3% utilization, partition 64.4%
feed-points     pass    528 VDD and 552 VSS points, as the floorplan gives
reset-x         pass    18 of 18 outputs known
latency         pass    0 misses in 12 runs, worst excess -4 cycles
slot-reuse      pass
bad cases       pass    each of the seven checks fails on its bad input; the
                        flat cases ran twice, since their first run was
                        stopped by the memory limit beside the sign-off run
==============  ======  ======================================================

The flat misses are listed under ``flat`` in signoff/pending. core_clk
spans 81.7 ps here against 49.7 ps on T20 (the flow's count, top and
partitions): the chains at the partitions' pins bring each partition's
centre within 10 ps of the top's, but the top's own registers now span
438.6 to 512.4 ps (T20: 426.9 to 474.6 ps).

Sign-off run on T24
-------------------

The whole run of ``rob_top`` (``signoff run signoff/rob_top.toml -j 6
--record``) started at commit e670389 on T24, with the partition's run of
C4 beside it for levels. At 1 h 35 min, these are its lines::

    OPEN  size         1 of 2 items passed, 100 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 431 s
    PASS  coverage     3 of 3 items passed, 943 s
    PASS  bench        17 of 17 items passed, 965 s
    PASS  rtl          6 of 6 items passed, 969 s
    PASS  gatesim      24 of 24 items passed, 1626 s
    PASS  crossings    9 of 9 items passed, 1669 s
    PASS  grid         7 of 7 items passed, 1926 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  lvs          7 of 7 items passed, 3478 s
    PASS  drc          3 of 3 items passed, 4513 s
    PASS  macros       11 of 11 items passed, 4986 s
    PASS  placement    4 of 4 items passed, 5236 s
    PASS  parasitics   3 of 3 items passed, 5680 s
    PASS  electrical   13 of 13 items passed, 5680 s
    FAIL  slack        47 of 48 items passed, 5681 s
            fail setup/func/SS: -0.001494 ns (at least 0), axi0_rready to u_half_0.u_release.r_data[510]$_DFFE_PP_/D; 4 of 18486 endpoints miss, by 0.005049 ns in all
    PASS  corners      11 of 11 items passed, 5682 s

* drc now passes: the V4 marker at the partitions' pins is gone with the
  edge band, on the 511 windows that the deck runs.
* electrical passes: no pin over its slew limit, with the repair to 270 ps.
* slack: setup misses by 1.5 ps at SS on four endpoints fed from the R
  channels' ``rready`` inputs, whose input delay the configuration refers to
  the mean clock arrival at the registers; the flow's own extracted timing
  after the ECO read +7.8 ps. This miss was not on the pending list when the
  run started, so the run's verdict cannot be better than SIGNOFF FAIL; it
  is on the list now (rob_top:slack).
* routing had not reported, but its strips' reports show markers that the
  flow's router did not count: 16, 43 and 14 in the first three strips (x
  below 360 um), most of them end-of-line keep-out and spacing on M5 at the
  ends of the partitions' 0.5 um pins (y = 2.00 um on the south edge,
  67.29 um on the north edge), a few on M2 and M3 in the band. It is on
  the pending list (rob_top:routing); the fourth strip had run 45 minutes.
* Not yet reported at this commit: power, ir, routing, clocks, sdc,
  constrained, exceptions, levels and record.
