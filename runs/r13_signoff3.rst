Sign-off runs after the RTL change and the new top layout
=========================================================

Partition
---------

The whole sign-off run of ``rob_chan`` (``signoff run signoff/rob_chan.toml
-j 4``) ran at commit 670f4d3: the RTL of commit ecbc7fb, the bench with the
stray-word case (runs/r05), and the routed partition of run C3, whose
layout has not changed since runs/r09. It ends::

    PASS  lvs          7 of 7 items passed, 96 s
    PASS  slack        39 of 39 items passed, 332 s
    PASS  routing      6 of 6 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 2493 s
    PASS  coverage     3 of 3 items passed, 2950 s
    PASS  drc          3 of 3 items passed, 3351 s
    PASS  gatesim      24 of 24 items passed, 3537 s
    PASS  mutants      2 of 2 items passed, 3748 s
    SIGNOFF PASS rob_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Mutants: 26 of 30 (86.7%) and 18 of 20; coverage 100% of lines and 99.2% of
branches; setup +30.9 ps, hold +4.2 ps; skew 24.1 ps and insertion 229.2 ps;
static drop 0.22%; die 8,680.3 um2 at 64.2% utilization. The gate-level
runs from every start pass, including the core reset from seed 2 that
failed in runs/r09. The partition's pending rows are gone.

Top
---

The whole sign-off run of ``rob_top`` (``signoff run signoff/rob_top.toml
-j 4``) ran at commit 3689441 on the layout of run T18 (runs/r12), with the
partition's views and GDS of run C3 and the bench as of that commit. An
earlier start with ``-j 8`` beside other runs was stopped by the kernel's
memory limit at about 20 minutes; this one had run 2 hours 40 minutes at
the stop, and these are its lines then::

    OPEN  size         1 of 2 items passed, 129 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 902 s
    PASS  bench        17 of 17 items passed, 1668 s
    PASS  rtl          6 of 6 items passed, 2359 s
    PASS  coverage     3 of 3 items passed, 2394 s
    PASS  gatesim      24 of 24 items passed, 3059 s
    PASS  placement    4 of 4 items passed, 3281 s
    PASS  mutants      2 of 2 items passed, 3619 s
    PASS  power        4 of 4 items passed, 4664 s
    FAIL  lvs          7 of 8 items passed, 4870 s
            fail pending/*: nothing fails under the pending row rob_top:lvs: remove the row
    PASS  crossings    9 of 9 items passed, 5781 s
    PASS  grid         7 of 7 items passed, 6306 s
    OPEN  drc          3 of 4 items passed, 8635 s
            fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (1021.26, 67.76) in rob_top, (77.58, 67.76) in rob_top
    OPEN  ir           0 of 2 items passed, 8802 s
            fail drop/VDD: 5.5151 % (at most 2), 38.6 mV at u_chan_2 (363.48, 35.408)
            fail drop/VSS: 6.6666 % (at most 2), 46.7 mV at u_half_0.u_queue.u_mem (343.278, 152.304)
    PASS  macros       11 of 11 items passed, 8802 s
    FAIL  electrical   7 of 13 items passed, 9307 s
            fail slew/func/SS: 126 pins over; worst _090000_/B1 6.974 ns (at most 0.32), _091403_/B1 6.906 ns (at most 0.32)
    FAIL  parasitics   3 of 4 items passed, 9313 s
            fail pending/*: nothing fails under the pending row rob_top:parasitics: remove the row
    FAIL  slack        48 of 49 items passed, 9316 s
            fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    PASS  corners      11 of 11 items passed, 9316 s

routing, clocks, sdc, constrained, exceptions, levels and record had not
reported; the run's verdict was not reached.

* lvs, parasitics and slack pass on their own items. They fail only
  because the configuration's commit still listed them as pending (the
  shorts and the open net of runs/r11 are gone); the rows are taken off.
  The sign-off timing reads, at the worst endpoint of each session: func
  setup +7.6 ps (SS, ``r_data[297]`` of half 0), +148.2 ps (TT), +190.0 ps
  (FF); func hold +65.1 ps (SS), +44.3 ps (TT), +27.2 ps (FF); shift hold
  +23.5 ps (SS) and +15.2 ps (TT).
* drc: two V4 spacing markers at the north-edge pins ``chk_dword[8]`` of
  ``u_chan_7`` and ``chk_dword[43]`` of ``u_chan_0``, two of the six pins
  where the router leaves its markers. The deck ran on 511 of the 2,552
  windows.
* ir: 5.5% on VDD inside ``u_chan_2`` and 6.7% on VSS at
  ``u_half_0.u_queue``, against 2%. The partitions are fed only from the
  top's M7 straps through their M6 pins, and each SRAM's grid reaches M8
  through two pairs of M7 straps. Both need more feed (M7 straps over each
  partition at a finer pitch, more M7 pairs over the SRAMs).
* electrical: 126 pins over the 320 ps slew limit, worst 6.97 ns. A BUFx2
  placed by the route stage's setup repair (``rebuffer1644`` at x =
  1,008 um) drives the reset-group gates of the partitions as far west as
  x = 14 um. The route stage no longer runs ``repair_design`` (runs/r12),
  and nothing repaired slew after that repair. The ECO stage or the route
  stage needs a slew repair that does not string buffers on every long
  wire.

Own checks on the top of run T18
--------------------------------

All ran on the layout of commit 3689441 (``make check-NAME`` for each key of
``make signoff``):

==============  ======  ======================================================
check           result  figures
==============  ======  ======================================================
flat            fail    func: setup +16.2 ps (SS), hold +15.6 ps (FF); shift:
                        hold -43.9 ps (SS) and -111.8 ps (FF), removal -14.8 ps
clocks          pass    core_clk 420.6 to 474.5 ps at SS (skew 53.9 ps,
                        insertion 511.3 ps), 48.2 and 340.8 ps at FF; each
                        rclk at most 13.9 ps and 227.5 ps
gray            pass    every bit 152.8 to 168.7 ps at SS, spread at most
                        12.2 ps
scan-rob_top    pass    26 of 26 chains
scan-rob_chan   pass    3 of 3 chains
vt-util         pass    SLVT 8.1% of the design, 15.1% of the top; top 10.2%
                        utilization, partition 64.2%
reset-x         pass    18 of 18 outputs known
latency         pass    0 misses in 12 runs, worst excess -4 cycles
slot-reuse      pass
bad cases       pass    each of the five checks fails on its bad input
==============  ======  ======================================================

The flat run's shift-mode misses: in the functional mode the top's tree
and the partitions' are balanced across both levels, but in the shift mode
``scan_clk`` reaches the partitions from a trunk that runs west to east
along them, and T18 delays every drop alike until the partitions' common
centre meets the top's. Partition 0 is then about 200 ps early at FF and
partition 7 late, so the paths from ``u_chan_0``'s registers into the write
band (``ecc_q[48]`` to ``band_ecc[48]``: launched at 270 ps, captured at
475 ps) miss hold, and the top's offset registers reach ``u_chan_7``'s lane
synchronizers too early. A trial with a chain of its own for each drop
(run T19) is described below.

Trial T19: a chain for each drop
--------------------------------

Commit a80bc6b gives each partition's ``scan_clk`` drop its own chain of
SLVT buffers, one more a round until that partition's registers centre
within 15 ps of the top's (27 rounds; at SS the top's centre is 709.5 ps and
the partitions' 697.6 to 709.1 ps). Run T19 took the top from its tree
stage to GDS with it, and the flat check ran all four sessions on T19:

==========  ==========  ==========  ==========  ==========
session     setup       hold        recovery    removal
==========  ==========  ==========  ==========  ==========
func SS     +12.2 ps    +45.1 ps    +283.0 ps   +87.4 ps
func FF     +219.9 ps   +15.6 ps    +544.5 ps   +41.4 ps
shift SS    +1,454.8    +23.4 ps    +2,002.0    +72.2 ps
shift FF    +2,960.8    +6.1 ps     +3,235.0    +42.9 ps
==========  ==========  ==========  ==========  ==========

core_clk spans 57.3 ps with 519.0 ps insertion at SS (47.7 and 344.0 ps at
FF). The flow's extracted setup is +2.5 ps at SS and hold +25.2 ps at FF,
with 51 router markers, all at the partitions' pins. The sign-off command
has not run on T19; its layout is what ``make`` builds from commit a80bc6b
on.
