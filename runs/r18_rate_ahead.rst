The rate with 16 lines a channel allocated ahead, and a bounded check-tag wait
==============================================================================

The case
--------

The interface specification gave 888 lines per 1000 cycles at a window of 4,
and the bench's rate runs met it. Those runs plan a new group only after the
previous one is allocated, on the channel with the fewest lines not yet
commanded, so they never keep more than a few lines a channel ahead of their
data reads. A scheduler under full load with a 16-entry read queue on each
channel keeps up to 64 lines of a half allocated ahead, and about 50 to 60
more are between command and release. A half's 128 slots are then at their
limit, and allocations are refused now and then.

The interface's rule for check tags allowed a scheduler to hold a check tag
for more lines of its group only while its allocations were accepted. Every
refusal therefore split the check read of each group being allocated. A
split costs its channel a burst slot, its lines wait longer for their check
words and hold their slots longer, so more allocations are refused and the
rate stays low.

The bench
---------

``test=rate_reorder +ahead=16`` (commit 930f577) is such a scheduler. A
half's groups of eight go to its four channels in turn, each cycle offers the
oldest waiting line whose channel holds fewer than 16 allocated lines before
their data reads, and data reads are drawn from the oldest four pending on the
channel. The run fails if a channel with room had no line waiting, or if no
read queue or slot queue ever filled. ``+check_wait=N`` lets a check tag wait
across refused allocations until *N* cycles after its group's first allocation
(commit 53d6885); 0 gives the old rule exactly, with the same logs as before at
windows 4 to 64.

With the old rule, ``make check-rate-ahead RATE_AHEAD_WAIT=0``::

    FAIL window 4 seed 1: axi0 842 axi1 802 lines per 1000 cycles, allocation refused in 1269 and 1571 of 8000 cycles
    FAIL window 4 seed 2: axi0 810 axi1 835 lines per 1000 cycles, allocation refused in 1421 and 1306 of 8000 cycles
    FAIL window 4 seed 3: axi0 839 axi1 837 lines per 1000 cycles, allocation refused in 615 and 800 of 8000 cycles
    FAIL window 4 seed 4: axi0 819 axi1 793 lines per 1000 cycles, allocation refused in 1453 and 1666 of 8000 cycles
    SCHEDULER ... check wait 0 cycles: 2747 check reads, 1102 of them for part of a group (seed 2)

The fix
-------

The interface now lets a check tag wait across refused allocations until 50
cycles after the first of its group's lines was accepted, and states the rate
for a scheduler with at most 16 lines a channel allocated ahead (commit
b47f270). A bounded wait cannot hold a full queue for ever, which was the
reason for the old rule (rob_messages 4). No RTL changed. ``make
check-rate-ahead``, in the own checks and in CI::

    PASS window 4 seed 1: axi0 889 axi1 888 lines per 1000 cycles, allocation refused in 891 and 885 of 8000 cycles
    PASS window 4 seed 2: axi0 888 axi1 888 lines per 1000 cycles, allocation refused in 892 and 881 of 8000 cycles
    PASS window 4 seed 3: axi0 889 axi1 888 lines per 1000 cycles, allocation refused in 889 and 888 of 8000 cycles
    PASS window 4 seed 4: axi0 888 axi1 888 lines per 1000 cycles, allocation refused in 895 and 889 of 8000 cycles
    SCHEDULER ... check wait 50 cycles: 1778 check reads, 0 of them for part of a group; ... longest wait of a check tag 25 cycles (seed 2)

The 50 cycles were chosen from simulator runs with ``+ahead=16`` at a window
of 4 on seeds 1 to 8. A wait of 25 cycles gave 887 on seed 5, and every wait
from 30 to 300 cycles gave 888 or more on every seed with no split check read.
50 also held on seeds 9 to 24, and no check tag waited longer than 31 cycles.
Lines per 1000 cycles on both ports (seeds 1 to 8 with ``+ahead=16``, 1 to 4
with the group planner):

==============  ======  ==============  ===============
planner         window  check wait 0    check wait 50
==============  ======  ==============  ===============
ahead 16        1       888 to 889      888 to 889
ahead 16        4       793 to 889      888 to 889
ahead 16        8       765 to 807      888 to 889
ahead 16        16      772 to 826      888 to 889
group planner   4       888 to 889      888 to 889
group planner   8       873 to 880      888 to 889
group planner   16      865 to 870      888
group planner   32      825 to 847      835 to 852
==============  ======  ==============  ===============

The same cause had lowered the group planner's windows of 8 and 16, which now
reach 888. The window of 32 stays a listed miss, for the cause in r17: slots
are freed in order from the head of the queue, so a passed read holds every
younger slot. ``make check-rate-reorder`` gives 835 to 852 on seeds 1 to 4.

Sign-off with the present bench
-------------------------------

The layout is T34's, rebuilt from committed files with the same figures
(setup +27.3 ps at SS, hold +30.6 ps at FF, 5 nets and 23 cells in the slew
ECO). ``rob_chan``'s whole run with the release bars, started at commit
b47f270, beside two runs of the top (103 minutes)::

    PASS  bench        16 of 16 items passed, 5403 s
    PASS  mutants      2 of 2 items passed, 6206 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rob_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's checks that read the bench, on T34 (``--only
design,bench,coverage,gatesim,mutants,goals,record --record``), at the same
commit::

    PASS  design       14 of 14 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 4754 s
    PASS  bench        17 of 17 items passed, 5445 s
    PASS  gatesim      24 of 24 items passed, 5829 s
    PASS  mutants      2 of 2 items passed, 6202 s
    ERROR goals        2 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail bench_axi0_reorder_lines_per_kcycle: 848 (at least 888) [open: ...]
            fail bench_axi1_reorder_lines_per_kcycle: 851 (at least 888) [open: ...]

The die area is measured by the placement check, which this group left
out; it passed at 243,544 um2 in T34's last group. The window-32 figures
were recorded (848 and 851; 848 and 848 before).

A group of the routing check, the clocks check and the audits on the
routed top (``--only lock,routing,antenna,clocks,sdc,constrained,exceptions``)
ran on T34 beside these runs and was stopped after 5 h 1 min without a
verdict, so that this record could land within the session. Its timing
sessions took the first 1 h 31 min, the functional constraint audit ran
alone from 1 h 31 min to 4 h 0 min, and the shift audit had run for an hour.
Seven tiles of the routing check ran in the gaps between them, and the rest
waited.

The own checks were run again on T34 with the present bench (commit b1eea49)
and all pass, apart from ``check-rate-reorder`` (listed). In CI, 24 of 24
steps passed from a fresh clone of that commit with an empty home folder, in
42 minutes. The flat bad case ``slow_sram`` had failed its own pattern,
which allowed no unit after the slack, although the check failed the
launched-setup item as it must (``worst -64.1 ps from
u_half_1.u_data_5.u_mem/rdata_out[2]``); the pattern was corrected at
commit 1c0a013 and the six cases pass.

What is not covered
-------------------

* The bench's own workload scheduler waits for the whole group before it
  sends a check tag. Every run now fails when a group's allocations span more
  than the check wait, except ``test=backpressure``: there the queues stay
  full while ``rready`` is low and a group's allocations span up to 249
  cycles, so that run breaks the interface's rule and never sends a partial
  check tag. This is listed in the verification plan.
* 888 is shown only for up to 16 lines a channel ahead; deeper read queues
  were not run.
