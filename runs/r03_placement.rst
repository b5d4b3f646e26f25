Placed timing of both levels
============================

Run P2 (commit a9d0523) placed ``rob_chan`` with +25.8 ps and ``rob_top``
with -1,315.8 ps. The top's worst endpoints were scan paths timed in the
functional mode::

    scan_out[20] (output)                 437.00 1523.23 -1086.23 (VIOLATED)
    u_chan_7/scan_in[0] (rob_chan)        850.76 1901.44 -1050.68 (VIOLATED)
    u_half_1.u_stage.band_slot[9]$_DFF_P_/SI  857.98 1844.27 -986.30 (VIOLATED)

With ``scan_en`` held at 0 no scan flop selects SI, so the functional
constraints now disable the SI checks and leave the scan ports untimed; the
shift mode times the chains. The first functional path then was::

    u_half_1.u_release.c_syn[3] -> u_half_1.u_release.ue_q   -535.1 ps

It ran from a word's syndrome through its decode and an OR over all eight
words, which lie some 300 um apart along the half. The word flags are now
registered beside their words and combined in stage O (commit bccdb67).

Run P3 (commit bccdb67): ``rob_chan`` +52.5 ps at 59% utilization,
``rob_top`` -254.9 ps with -25,744.6 ps of total negative slack. The
remaining misses are all long wires behind late inputs or one register::

    rst_chan_n[7]/D                       -254.9   reset register, 900 um from the synchronizer
    u_chan_7/cfg_phase                    -251.7   central phase decode
    u_half_0.u_tag_pipe.cready_q/D        -225.9   420 ps input, popcount and adder
    u_half_0.u_slot_queue.ready_q/D       -221.6   420 ps input, ten levels and 230 ps of wire

The static drop estimated at placement was 0.59% and 0.55% in ``rob_chan``
(input activity 0.2) and 1.0% and 1.1% in ``rob_top`` without the SRAMs'
and the partitions' own power, against shares of 1% and 2%. These rest on
placement-stage estimates and are not sign-off figures.

Not run yet: clock tree, routing, hold, DRC, LVS and the sign-off timing.

Run P4 (commit 43aab0f): the reset reaches every core consumer through two
register stages, each partition has its own phase counter, and the tag and
allocation inputs only select between prepared values. ``rob_top`` then
placed at -47.7 ps with -2,992.5 ps total, against the 5% mark of -46.9 ps.
The worst paths are two broadcasts across a half::

    axi1_rready -> u_half_1.u_release.r_data[498]/D    -47.7   420 ps input, 512 enables over 320 um
    u_chan_3/lk_slot[0] (rob_chan)                      -46.6   lookup slot to four partitions

Both are wires behind a late start: ``rready`` arrives 420 ps into the cycle
and fans out to every read-data register of its half, and the lookup slot
leaves the read stage's address multiplexer for four partitions 500 um
apart. The floorplan check passes at the top (7 of 7).

Run P5 (same RTL, flow change only): the top's placement stage now repairs
setup after ``repair_design``. The repair sized and rebuffered those
broadcasts (36,958 cells resized, 14,857 of them to another threshold; SLVT
stays at 8.4% of the placed cells) and gave::

    Iter   | ... |    WNS   |    TNS     |  Viol  |  Worst
        0  | ... |  -84.539 |    -8813.9 |    171 | u_half_1.u_release.r_data[498]/D
     final | ... |   17.196 |        0.0 |      0 | u_half_1.u_tag_pipe.reserve[17]/D

and +21.4 ps after legalization, with no failing endpoint at SS. The
floorplan check passes (7 of 7).
