Sign-off of the routed partition
================================

The whole sign-off command ran on the routed rob_chan of run C3 (layout
of commit 637ee82, configuration of commit 25a64c5), with the top's RTL and
bench around it, and recorded its main figures in runs/signoff.csv
(written by ``signoff run signoff/rob_chan.toml --record``). Its check lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  crossings    6 of 6 items passed, 92 s
    PASS  equiv        5 of 5 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        39 of 39 items passed, 143 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  routing      6 of 6 items passed, 306 s
    PASS  bench        16 of 16 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 503 s
    PASS  rtl          6 of 6 items passed, 518 s
    PASS  clocks       16 of 16 items passed, 544 s
    PASS  constrained  19 of 19 items passed, 544 s
    PASS  exceptions   3 of 3 items passed, 544 s
    PASS  sdc          23 of 23 items passed, 544 s
    PASS  drc          3 of 3 items passed, 546 s
    FAIL  mutants      1 of 2 items passed, 757 s
    FAIL  gatesim      0 of 24 items passed, 915 s
    PASS  power        3 of 3 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1142 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Main figures from its report:

==============================  ============
figure                          value
==============================  ============
setup slack, func, SS           +30.9 ps
hold slack, worst (shift, FF)   +4.2 ps
hold slack, func, FF            +15.4 ps
clock skew                      24.1 ps
clock latency (scan_clk, SS)    229 ps
clock-pin slew                  36.2 ps
static IR drop                  0.22%
power in the workload           13.8 mW
line and branch coverage        100%, 97.7%
mutants, all and control        80%, 90%
utilization                     64.2%
DRC and router violations       0, 0
==============================  ============

Two checks failed. The mutants draw over the partition's own modules caught
24 of 30 (the bar is 85%); the survivors are listed in signoff/pending.
Gate-level simulation failed every run at the first clock edge on an
assertion of the top's write band: the runs start every register and the
bench's variables at random, and when core_rst_n started at 0 its
assertion was no edge, so the top's asynchronous reset stages kept random
values until their first clock edge. Both resets now rise and fall before
the first clock edge in the bench. That alone did not pass: a stage whose
reset input already started at 0 still saw no edge. The bench now also
holds ``test_mode`` high for those first 50 ps, which bypasses every reset
stage, so each one sees its reset fall. All twelve runs then pass in the
simulator from random starts (seeds 1 to 12).

An earlier whole run of the same layout (before commit 25a64c5) had also
failed crossings (four crossings not yet listed), the port budget of
cfg_offset and core_rst_n, and the record; each is mended in that
commit.
