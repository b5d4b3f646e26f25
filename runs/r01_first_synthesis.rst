First synthesis: the staging buffer
===================================

The first synthesis of the whole design (commit 8a61e4c) gave 11,638 cells
for ``rob_chan`` and 109,738 cells with 26,023 flops for ``rob_top``, against
the plan's 23,000 and 17,000. The locked cell ceiling of the top (34,000, of
which signoff allows 1.5 times in the netlist) was missed by a factor of two.

Per-module synthesis of one half showed where the cells were::

    rob_stage        21,264 cells   5,318 flops   64-word staging, 64-way lookup
    rob_slot_queue   13,193 cells   3,398 flops
    rob_release       8,616 cells   2,787 flops
    rob_wr_band       2,756 cells     840 flops

The staging buffer held every check word that a half's four channels could
have reserved (second review, case S3), with a 64-way slot compare and two
64-to-1 word selects. The requirements put the buffer of received check
bursts in the partition, and the partition was at half its estimate.

Fix (commits 2ffea2a, bd9f2df): each partition keeps its own check words in
a check buffer, reports their slots, drains one word a cycle on the half's
grant and answers the read stage's lookup from a registered compare in the
same cycle as ``u_xchk``. The latency is unchanged.

=====================  ===========  ===========
figure                 before       after
=====================  ===========  ===========
rob_half cells         52,088       30,269
rob_half flops         12,638       6,888
rob_chan cells         11,522       17,773
rob_top cells          109,738      65,734
=====================  ===========  ===========

The top is still about four times its estimate, so the size item stays
open: the slot flops, the youngest table and the 512-bit read pipeline of
each half alone come to about 24,000 cells.
