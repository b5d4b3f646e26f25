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
