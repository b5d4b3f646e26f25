Clock-domain crossings
======================

Wynyard-ROB has three functional clocks that are asynchronous to each other:
``core_clk``, the sixteen lane clocks ``rclk[15:0]`` and ``apb_clk``. Data
crosses between ``core_clk`` and a lane's ``rclk`` inside each partition,
and between ``core_clk`` and ``apb_clk`` in the top's register mailbox. Both
resets are asserted asynchronously and released through synchronizers on
each clock that they reach. In the shift mode every register runs on
``scan_clk``, so there is no crossing, and the paths below are timed as
ordinary paths with setup and hold at 10 ns.

Every crossing ends in a two-flop synchronizer or in a register that a
synchronized signal qualifies. Each is bounded in the functional SDC of its
level with ``set_max_delay -ignore_clock_latency`` and has its hold check
cut. The bound is 700 ps, the specification's figure for a Gray pointer
bit, which we use for every crossing because it lies below one
``core_clk`` period (937 ps).

The sign-off configuration of each level lists the same crossings with a
scheme and a reason, and its crossing check finds every crossing in the
netlist and checks that it has its scheme's structure. The pointers, the
open flags, the beat offset inside the partition and the mailbox's request
and acknowledge are listed as synchronizers, the buffer words, the held
fields and the read data as qualified, and the core reset into the lanes
and the APB reset as resets. The top's core reset, its reset stages and its
offset copies are listed as "other", which the check takes on the reason
alone.

Crossings
---------

The figures are those of run T30 (flow of commit 6429cdc) at SS with extracted
parasitics. A delay is counted as its bound counts it: from the launching
register's clock pin, from the top's reset pin, or for a partition's input
from the ``core_clk`` edge at the partition's pin. The last includes the
204.5 ps of the partition's tree down to the register that its input
budget refers to, and the 250 ps budget itself.

.. list-table:: Inside each partition, for lane L = 0 and 1 of every ``u_chan_c``
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - crossing
     - from
     - to
     - synchronizer or qualifier
     - constraint
     - run T30
   * - write pointer, 6 bits
     - ``u_laneL_rx.wptr_q``, ``rclk``
     - ``u_laneL_rd.u_wptr_sync.sync_q1``, ``core_clk``
     - two flops, 12-state Johnson code
     - 700 ps, hold cut
     - per lane below
   * - open flag (reset done)
     - ``u_laneL_rx.open_q``, ``rclk``
     - ``u_laneL_rd.u_done_sync.sync_q1``, ``core_clk``
     - two flops, seen low and then high
     - 700 ps, hold cut
     - per lane below
   * - buffer words
     - ``u_laneL_buf.g_row[*].word_q``, ``rclk``
     - ``u_out.beat_data_q``, ``core_clk``
     - the synchronized write pointer
     - 700 ps, hold cut
     - 284.6 ps, slack +397.8 ps
   * - beat offset
     - ``cfg_offset`` pin, ``core_clk``
     - ``u_laneL_rx.u_offset_sync.sync_q1``, ``rclk``
     - two flops, static while the lane carries bursts
     - 700 ps including a 250 ps input delay, hold cut
     - 628.1 ps, slack +72.3 ps
   * - core reset
     - ``core_rst_n`` pin, ``core_clk``
     - ``u_laneL_rst_sync.sync_q1``, ``sync_q2`` (reset pins), ``rclk``
     - reset synchronizer, released by two flops
     - 700 ps including a 250 ps input delay, hold cut
     - 612.1 ps, recovery slack +119.4 ps

.. list-table:: In the top
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - crossing
     - from
     - to
     - synchronizer or qualifier
     - constraint
     - run T30
   * - beat offset copies
     - ``g_phase[c].offset``, ``core_clk``
     - ``u_chan_c/cfg_offset`` pin
     - the partition's synchronizer
     - 250 ps, hold cut
     - not among the top's ten worst bounded paths, the tenth at +74.7 ps
   * - core reset stages
     - ``g_rst_chan[c].u_rst_chan_sync.sync_q1``, ``core_clk``
     - ``u_chan_c/core_rst_n`` pin
     - the partition's reset synchronizers
     - timed on ``core_clk`` against the partition's view
     - at least +50.1 ps (flat)
   * - mailbox request
     - ``u_apb.mb_req``, ``apb_clk``
     - ``u_regs.u_req_sync.sync_q1``, ``core_clk``
     - two flops
     - 700 ps, hold cut
     - at least +50.1 ps (flat)
   * - mailbox acknowledge
     - ``u_regs.mb_ack``, ``core_clk``
     - ``u_apb.u_ack_sync.sync_q1``, ``apb_clk``
     - two flops
     - 700 ps, hold cut
     - at least +50.1 ps (flat)
   * - held fields
     - ``u_apb.mb_write``, ``mb_addr``, ``mb_wdata``, ``apb_clk``
     - ``u_regs``, ``core_clk``
     - the synchronized request
     - 700 ps, hold cut
     - 640.8 ps, slack +44.7 ps
   * - read data
     - ``u_regs.mb_rdata``, ``core_clk``
     - ``u_apb.apb_prdata``, ``apb_clk``
     - the synchronized acknowledge
     - 700 ps, hold cut
     - at least +50.1 ps (flat)
   * - core reset
     - ``core_rst_n`` port
     - ``u_core_rst_sync``, ``core_clk``
     - reset synchronizer
     - 700 ps from the pin, hold cut
     - 400.1 ps, recovery slack +330.5 ps
   * - core reset
     - ``core_rst_n`` port
     - ``u_core_rst_apb_sync``, ``apb_clk``
     - reset synchronizer
     - 700 ps from the pin, hold cut
     - 305.4 ps, recovery slack +417.2 ps
   * - APB reset
     - ``apb_rst_n`` port
     - ``u_apb_rst_sync``, ``apb_clk``
     - reset synchronizer
     - 700 ps from the pin, hold cut
     - 306.5 ps, recovery slack +416.1 ps

The partition's figures come from ``rob_chan/final_timing.rpt`` and the
top's from ``rob_top/final_timing.rpt``, each the flow's timing of its level
after extraction. Flat timing across both levels (``make check-flat``,
``checks/flat_func_slow.rpt``) applies the partitions' bounds to all eight
copies, with the top's drivers of ``cfg_offset`` and ``core_rst_n`` in place
of the partition's pins, and reads the worst slack of every bounded path in
both levels as +50.1 ps at SS, on a held field, and +329.1 ps at FF. A
row that says "at least" has no figure of its own in the reports of run
T30.

Gray pointer bits
~~~~~~~~~~~~~~~~~

``make check-gray`` reads each bit of each write pointer and the open flag
on the whole hierarchy, from the source register's clock pin to the
synchronizer's input, as the bound counts it (``checks/gray_slow.rpt`` and
``checks/gray_fast.rpt`` of run T30, commit 6429cdc). Its limits are the
specification's: every bit at most 700 ps at SS, and the bits of one pointer
within 120 ps of each other at both corners.

=====  ===========  ========  ===========  ==========  ==========  ===========
lane   partition    clock     worst bit    spread      spread      open flag
                              (SS)         (SS)        (FF)        (SS)
=====  ===========  ========  ===========  ==========  ==========  ===========
0      u_chan_0     rclk_0    162.2 ps     4.6 ps      5.0 ps      162.7 ps
1      u_chan_0     rclk_1    157.0 ps     6.6 ps      4.1 ps      164.7 ps
2      u_chan_1     rclk_2    162.2 ps     4.6 ps      5.0 ps      162.7 ps
3      u_chan_1     rclk_3    157.0 ps     6.6 ps      4.1 ps      164.7 ps
4      u_chan_2     rclk_4    162.2 ps     4.6 ps      5.0 ps      162.7 ps
5      u_chan_2     rclk_5    157.0 ps     6.6 ps      4.1 ps      164.7 ps
6      u_chan_3     rclk_6    162.2 ps     4.6 ps      5.0 ps      162.7 ps
7      u_chan_3     rclk_7    157.0 ps     6.6 ps      4.1 ps      164.7 ps
8      u_chan_4     rclk_8    162.2 ps     4.6 ps      5.0 ps      162.7 ps
9      u_chan_4     rclk_9    157.0 ps     6.6 ps      4.1 ps      164.7 ps
10     u_chan_5     rclk_10   162.2 ps     4.6 ps      5.0 ps      162.7 ps
11     u_chan_5     rclk_11   157.0 ps     6.6 ps      4.1 ps      164.7 ps
12     u_chan_6     rclk_12   162.2 ps     4.6 ps      5.0 ps      162.7 ps
13     u_chan_6     rclk_13   157.0 ps     6.6 ps      4.1 ps      164.7 ps
14     u_chan_7     rclk_14   162.2 ps     4.6 ps      5.0 ps      162.7 ps
15     u_chan_7     rclk_15   157.0 ps     6.6 ps      4.1 ps      164.7 ps
=====  ===========  ========  ===========  ==========  ==========  ===========

Why the bounds hold
-------------------

Write pointer. The pointer counts bursts in a 12-state Johnson code, so a
step changes one bit. Two interleaved bursts complete two lane cycles apart,
so steps are at least 1,874 ps apart, far more than the 120 ps by which the
bits of one pointer may differ. A sample therefore holds either the old or
the new pointer. A bit that arrives within 700 ps meets the first or second
``core_clk`` edge after its launch, which is what the depth of the elastic
buffer allows for (design plan, Elastic buffer depth).

Open flag. The flag rises once after each lane reset and stays high. The
core side arms the channel only after it has seen the flag low and then
high, so a late sample delays the opening by a cycle and cannot open the
channel early.

Buffer words. The last word of a burst and the pointer step that covers it
are launched on the same ``rclk`` edge. The core side reads the word only
after the pointer has passed both flops and the channel's phase slot has
come, two ``core_clk`` cycles (1,874 ps) or more later, so a word settled
within 700 ps is stable when it is read. The row is written again only
after five more bursts. The buffer has no flow control towards the PHY, so
a core side that falls further behind is reported as an overflow on
``sts_overflow``.

Beat offset. The setting changes only while the channel carries no burst
(interface specification, Registers), and takes effect within 4 ``rclk``
cycles. Its three bits are not unit-distance, so a change is safe only
because no burst uses it meanwhile. The bound counts from the ``core_clk``
edge at the partition's pin, so the 204.5 ps of tree down to the register
that the budget refers to come off it, and the top's copy beside each
partition takes 250 ps. That leaves the partition 245 ps for its wire and
for the hold buffers that the shift mode needs on the same path, of which
run T30 used 173.7 ps.

Resets. Assertion acts at once on every synchronizer. Release is taken
through two flops of the destination clock, so a release inside a flop's
recovery window costs at most one more cycle. The core reset's minimum of
48 cycles and the lane's 64 quiet cycles before it reports done cover that
cycle. The top's SDC gives the reset pins no input delay, so the SoC's
reset tree is not part of the bound.

Mailbox. The request and the acknowledge are levels that stay until the
other side has answered, so their delay only adds latency. The held fields
are loaded at least one ``apb_clk`` cycle (10 ns) before the request
rises, and the read data on the edge that raises the acknowledge, which the
APB side sees two ``apb_clk`` edges later. Each field is therefore settled
long before its qualifier is seen, and the 700 ps bound keeps it within one
cycle of the faster clock.
