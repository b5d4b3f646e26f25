Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at the SS corner with ideal clocks, 5% derates and 30 ps of
uncertainty, on placement parasitics; hold, overflow and DRC are not read
before the clock tree and routing exist. Area is the placed area (for the top,
blocks included, as below). The records below give the paths and the changes.

======  ========  ========  ==========  ==========  ===========  ======  ========  ======  ==========
run     commit    level     stage       WNS (ps)    TNS (ps)     hold    overflow  DRC     area (um2)
======  ========  ========  ==========  ==========  ===========  ======  ========  ======  ==========
P1      8a61e4c   rob_chan  placement   -17.6       n/r          n/r     n/r       n/r     n/r
P1      8a61e4c   rob_top   placement   -1,244.7    n/r          n/r     n/r       n/r     n/r
P2      a9d0523   rob_chan  placement   +25.8       0            n/r     n/r       n/r     4,869
P2      a9d0523   rob_top   placement   -1,315.8    -95,382.4    n/r     n/r       n/r     88,576
P3      bccdb67   rob_chan  placement   +52.5       0            n/r     n/r       n/r     4,864
P3      bccdb67   rob_top   placement   -254.9      -25,744.6    n/r     n/r       n/r     88,617
P4      43aab0f   rob_chan  placement   +52.5       0            n/r     n/r       n/r     4,864
P4      43aab0f   rob_top   placement   -47.7       -2,992.5     n/r     n/r       n/r     88,722
P5      43aab0f   rob_top   placement   +21.4       0            n/r     n/r       n/r     89,238
C1      2fab6fb   rob_chan  extracted   +17.0       0            +14.7   27 trk    0       n/r
C2      2fab6fb   rob_chan  groute      n/r         n/r          n/r     27 trk    n/r     n/r
C3      637ee82   rob_chan  extracted   +20.4       0            +15.6   0         0       5,304
T3      d984be7   rob_top   groute      -105.0      -9,411.8     +13.7   2,407     n/r     n/r
T6      04cb591   rob_top   groute      -61.2       -1,335.9     +18.4   136       n/r     n/r
T7      04cb591   rob_top   groute      -67.3       -10,249.5    +6.1    18        n/r     n/r
T13     9f8fd96   rob_top   routed      -74.3       -15,998.9    +17.0   4         19,771  n/r
T14     ecbc7fb   rob_top   groute      -136.8      -20,082.3    +13.5   2         n/r     n/r
T15     ecbc7fb   rob_top   routed      -6.0        -61.7        +3.0    2         69      n/r
T16     ecbc7fb   rob_top   routed      -10.0       -138.3       +15.0   2         7,194   n/r
T17     5031c88   rob_top   extracted   +1.9        0            +27.5   2         60      91,379
T18     3689441   rob_top   extracted   +5.1        0            +25.7   2         53      91,713
T19     a80bc6b   rob_top   extracted   +2.5        0            +25.2   1         51      91,962
T20     197b3db   rob_top   extracted   +0.8        0            +25.1   1         62      n/r
C4      a3eb10c   rob_chan  extracted   +11.6       0            +12.2   0         0       5,288
T21     fff589e   rob_top   extracted   +6.5        0            +20.9   3         0       n/r
T22     aa7f8cb   rob_top   extracted   +4.4        0            +22.4   1         0       n/r
T23     e913055   rob_top   extracted   +2.3        0            +29.1   1         0       n/r
T24     e670389   rob_top   extracted   +7.8        0            +29.1   1         0       n/r
T25     aa4a9bd   rob_top   extracted   +12.4       0            +29.6   0         0       n/r
T26     32e3290   rob_top   extracted   +15.0       0            +31.0   0         0       n/r
T27     9a45b63   rob_top   extracted   +27.3       0            +26.9   n/r       0       n/r
T28     065e539   rob_top   extracted   +13.1       0            +27.2   1         0       n/r
T30     6429cdc   rob_top   extracted   +28.0       0            +27.1   1         0       89,350
C6      403857a   rob_chan  extracted   +15.4       0            +11.9   0         0       n/r
T32     403857a   rob_top   extracted   +23.4       0            +34.3   0         0       n/r
T33     810d948   rob_top   extracted   +27.3       0            +30.6   4         0       89,339
T34     2e94d3a   rob_top   extracted   +27.3       0            +30.6   4         0       89,339
T35     83cddba   rob_top   extracted   +29.1       0            +31.1   0         0       89,319
T36     646662a   rob_top   extracted   +28.9       0            +31.1   0         0       89,319
======  ========  ========  ==========  ==========  ===========  ======  ========  ======  ==========

n/r: not read in that run. Hold is the worst of SS and FF. Overflow counts
tracks over the global router's adjusted capacity. C1 went past the overflow
gate, which did not yet stop the run, so its routed figures are a trial. The top's area is the design area that the
placer reports, which counts the partitions and the SRAMs as blocks besides
the top's own cells; with the outlines of run T30, the blocks make 75,622 um2
of it (eight partitions of 8,680 um2 and 22 SRAMs of 281 um2). Its die was 880 x 141 um with the eight partitions and 22 SRAMs as blocks up
to P5, and is 1,152.0 x 211.4 um from T13. The top's T runs are after its
clock tree; T7 and T13 had local changes between commits (gates and layer
adjustments) that runs/r08 and runs/r10 describe. T13's slack is on global
routes, since its routed layout shorts and was not extracted. T14 to T16 ran
on the RTL of commit ecbc7fb with the layout scripts that commit 5031c88
holds, less the changes that runs/r12 gives for each; T15 and T16 give slack
on global routes, T17 and T18 after the ECO and the finish stage's
extraction, with their area from that stage. T18 is the layout of the top's
second sign-off run (runs/r13); T19, a trial with a scan_clk delay chain for
each partition, is what the flow builds from commit a80bc6b on. T20 adds the
slew and load repair and is the layout of the top's third sign-off run; C4
is the partition with its edge band, T21 to T24 the top on it (runs/r14),
and T24 that of its fourth and fifth sign-off runs. T25 takes the
partition's abstract with its pins' own wires joined to the pins and the
ECO's port margin (runs/r15). T26 adds the ECO's shift-mode hold margin
on the scheduler inputs and is what the flow builds from commit 32e3290 on.
T27 takes the partition's abstract with its supply straps in pieces, T28
the ECO's shift-mode views with scan_clk arcs on every output, and T30 the
ECO's resize after its hold repair and the rready inputs' shift-mode hold
margin; T30 is what the flow built from commit 6429cdc on (runs/r16). C6
is the partition with its reset-gated output registers and its ``lk_`` ports on
the north edge, and T32 the top on C6 with its scan ports out of the
functional timing; they are what the flow builds from commit 403857a on. T33
takes the register file's 40% derates in both top SDCs, and T34 adds the
slew ECO after the ECO; T34 is what the flow built from commit 2e94d3a on
(runs/r17). T35 takes the functional SDC's case analysis on the scan
inputs, which the timing-driven stages read, and is what the flow built
from commit 83cddba until 646662a (runs/r19). T36 is T35 with decoupling cells
ahead of the fillers in the finish stage, and is what the flow builds from
commit 646662a on (runs/r20). Their slack is the flow's after extraction, and like every top
figure at SS or FF it is an estimate, because of the register file's
derated typical view. Their area is the placer's figure before the clock
tree.
C4's area is the sign-off run's cell area; T20 to T28 were not read for
area, and T30's is the placer's figure before the clock tree.

Records
-------

* r01_first_synthesis.rst: the staging buffer and the top's size
* r02_throughput.rst: the sustained workload below 888
* r03_placement.rst: placed timing of both levels
* r04_partition_route.rst: the partition's clock trees and first routing
* r05_mutants.rst: mutants of the top-level bench
* r06_partition_routed.rst: the partition routed to GDS
* r07_partition_signoff.rst: sign-off of the routed partition
* r08_top_clock_tree.rst: the top's clock trees and global routing
* r09_partition_signoff2.rst: the partition's second sign-off run
* r10_top_route.rst: the top routed to GDS, with violations left
* r11_top_signoff.rst: the top's first sign-off run
* r12_top_abstracts.rst: the top routed with its own abstracts, and the ECO
* r13_signoff3.rst: the partition's passing sign-off run, the top's on T18,
  the own checks, and trial T19
* r14_signoff4.rst: the slew repair, the feed points, the top's sign-off run
  on T20, the partition's edge band and passing run on C4, the top's grid,
  and trials T21 to T24
* r15_signoff5.rst: the routing check's queue, the partitions' pin ends, the
  ECO's port margin (T25) and shift-mode hold margin (T26), and the top's
  fifth sign-off run, on T24
* r16_closure.rst: the changed limits, the top's static drop, shift-mode
  hold across the hierarchy, setup at a partition output, the surviving
  mutants, runs T27 to T30, the whole runs on C4 and T30, and make
  signoff and CI side by side
* r17_derate_rate.rst: the register file's 40% derates, the slew ECO after
  T33's electrical miss, the rate under reordered returns, C6's release run
  and T34's sign-off groups
* r18_rate_ahead.rst: the rate with 16 lines a channel allocated ahead, the
  50-cycle check-tag wait, and the sign-off groups run after it
* r19_scan_inputs.rst: the scan inputs in the functional mode, the sign-off
  record's slack, run T35 and the checks run on it
* r20_fill_signoff.rst: the top's fill (T36), and the top's sign-off on it
