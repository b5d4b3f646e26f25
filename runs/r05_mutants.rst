Mutants of the top-level bench
==============================

The sign-off draw puts 30 mutants anywhere in the RTL and 20 more in control
logic, and the twelve runs of the top's bench must catch 26 and 14 of them.
The partition's draw (``signoff/rob_chan.toml``) mutates ``rob_chan`` alone
and is judged by the same bench, with the partition standing as ``u_chan_0``.
A mutant sits in one instance, so a check-buffer mutant lives in one of the
eight partitions and often in one entry of its buffer.

Earlier draws
-------------

The first draw (commit ba2a8a2, with ``rob_release`` edited while it ran)
caught 23 of 30. Four cases were then written from the specification (commit
ae78239): two different check words for one slot, a lane buffer overflowing
into STATUS, three channels' check reservations coming back together, and a
core reset swept over a mailbox read. The draw at commit 0e557db caught 26 of
30 and 20 of 20. Adding the reset stages (commit 25a64c5) changed the draw,
and at commit 0333fca the top's bench caught 25 of 30.

Draws on the RTL of commit 6df8246
----------------------------------

We drew both levels with the bench as committed, wrote a case for every
survivor whose effect reaches the ports, and drew again with the new bench.
Each new case was first run on the first draw's mutated netlist with the
mutant switched on, to see it fail.

==================  ================  ================
draw                bench before      bench after
==================  ================  ================
top, all            24 of 30 (80.0%)  26 of 30 (86.7%)
top, control        19 of 20          20 of 20
partition, all      24 of 30 (80.0%)  25 of 30 (83.3%)
partition, control  18 of 20          18 of 20
==================  ================  ================

The new cases:

* ``test=errors``: pairs of different check words for one slot, stepped
  through all 32 entries of every partition's check buffer, with the later
  word on either write port and seven words of other lines ahead of each pair
  so that the older word is still in the buffer at the lookup. It catches the
  top's mutant 25 (``rob_chk_buf.v:88``, the same-slot flag of port 1 in one
  entry of ``u_chan_1``) and the partition's mutant 29 (``rob_chk_buf.v:94``,
  entry 3 left out of ``first0``). The earlier case ran on channel 1 only and
  left the pair at entries 0, 1, 2 and 4 of each group of eight, which is why
  it missed them.
* ``test=errors``: a poisoned line as the first error after both logs are
  cleared. It catches mutant 3 (``ERR_LOG0[30]`` of half 0 stuck at 0), which
  survived whenever the first logged line of half 0 happened to be a
  corrected one.
* ``test=reset_core``: both queue heads are left at slot 40, the core is
  reset, and 64 lines of different IDs per half become eligible behind
  stalled R channels. After the lines already in the release pipeline they
  must leave oldest first. It catches control mutant 103 (``upper`` of
  ``u_half_1`` not reset), which made the pick rank slots from the old head.
* ``test=errors``: an odd slot's word freed while the even slot below it holds
  two words, with the even line's lookup swept over the free by its data's
  delay. It was written for mutant 0 and does not catch it (see below).

Survivors
---------

None of the survivors below changes what the ports show under inputs that the
specification allows.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why the ports do not show it
   * - top 0
     - ``rob_chk_buf.v:89``: bit 0 of the freed entry's slot stuck at 0 in
       ``same_free`` (``u_chan_6``)
     - Freeing an odd slot's word promotes the oldest remaining word of the
       even slot below, which already holds the flag. The odd slot's next word
       loses the flag, so its lookups fall back to ``u_xchk``, which was
       written with the odd slot's older word a cycle earlier. Either word is
       allowed. The new case above confirmed this in simulation.
   * - top 16
     - ``rob_top.v:178``: reset value of channel 0's offset copy is 8
     - The wrong offset stands only while the partition is in reset and for
       one cycle after. The lanes take no word until both have seen 64 quiet
       ``rclk`` cycles after the reset.
   * - top 20
     - ``rob_apb.v:36``: ``apb_penable`` stuck at 1 in the start condition
     - The start differs only in a setup phase with ``apb_pready`` high. The
       slave raises ``apb_pready`` for one cycle, in an access phase, so an
       APB3 master never shows it a setup phase then.
   * - top 24, partition 22
     - ``rob_chk_buf.v:90``: one bit of ``after_free`` wrong
     - ``after_free`` only chooses among two or more later words of the freed
       word's slot. With one later word that word is promoted either way.
       Three words for one slot can only come from a scheduler error, and the
       specification leaves free which word such a line is checked against.
   * - partition 10
     - ``rob_rst_sync.v:12``: first stage of lane 1's reset synchronizer
       stuck at 1
     - The lane leaves reset one ``rclk`` edge earlier. The specification
       gives no edge count, the channel opens only after 64 quiet cycles, and
       the second stage is there for metastability, which zero-delay
       simulation does not model.
   * - partition 12
     - ``rob_chk_buf.v:87``: a word being freed still counts in ``same0``
     - A word written in the cycle in which its slot's older word is freed is
       not marked first. Lookups then fall back to ``u_xchk``, which took the
       older word the cycle before, and either word is allowed.
   * - partition 17
     - ``rob_chan_out.v:95``: ``ecc_q`` loads on every data beat
     - The last load is at beat 3, on the edge that raises ``wr_ecc_valid``,
       so ``wr_ecc`` differs only while its valid is low, and the top takes it
       only with the valid.
   * - partition 28
     - ``rob_icg.v:9``: clock of lane 1's buffer row 0 inverted
     - The row is written on the falling edge of ``rclk`` with the values it
       would take on the next rising edge. The core side reads a row only
       after the write pointer's step has crossed, several cycles later.
   * - partition 104
     - ``rob_lane_rx.v:108``: ``pair_high_q`` toggles when not loaded
     - The flag is read only in the cycle after a pair start, which loads it.
       It would differ after a marked run of odd length, a framing error that
       the specification leaves undefined until the next core reset.
   * - partition 109
     - ``rob_rst_sync.v:23``: scan bypass of lane 0's reset stuck at 0
     - It shows only with ``test_mode`` high, which functional operation
       never has.

Mutants 0 and 12 would show in one more case, a slot given out again while
its previous line's word still waits in a check buffer. The unmutated RTL
already fails there (next section), so no passing case can catch them yet.

A reused slot finds its previous word
-------------------------------------

While looking for a way to show mutants 0 and 12 we found that a line can be
checked against its slot's previous check word. A check word leaves its
partition only when the half drains it, one word a cycle round robin, but its
line is picked as soon as the report sets check present. When the queue is
full, the slot is given out again as soon as the line has left stage D. If the
new line's own word arrives while the old word still waits in its buffer, the
lookup hits both. In the same partition the old word keeps the first-word
flag, and across partitions ``rob_stage`` takes the lowest channel, so the old
word can win either way.

``test=slot_reuse`` builds this with legal traffic on half 0: 128 lines fill
the queue, each channel takes 32 check words (the reservation allows 32), the
oldest line's word is the last of channel 0's, and only that line has its data
in. The line is picked from the report in cycle 386 and its slot 0 is given out
again in cycle 391. The new line's word reaches channel 1 at cycle 433, and at
its lookup in cycle 445 ``lk_hit`` is ``0011`` with the old word still in
entry 28 of channel 0. On the RTL the run ends::

    ERROR cycle 449: half 0 rid 0 slot 0 word 6 is 5325b00b026a63c4, expected 5325b00b026a73c4
    ERROR cycle 778: slot reuse UE_CNT[0] (058) reads 00000001, expected 00000000
    BENCH FAIL: 3 errors

The new line's clean data was checked against the old line's check word: it
came back poisoned with one word changed, and ``UE_CNT`` and ``ERR_LOG0``
counted it. Where the two check bytes of a word differ by one column of the
code, the same fault would flip a data bit under OKAY. The bench as built for
sign-off fails the same way at cycle 447. The run is not in the design's list,
which is full at twelve, and it stays failing until the RTL is changed. The proposed change keeps the queue head from freeing a
slot while a word reported for it is still undrained: ``rob_stage`` counts per
slot the reports it registers (``band_valid``) less the words shown on
``chk_dvalid`` (up to eight a slot, so four bits), and ``rob_slot_queue.v:176``
adds ``held[queue_head] == 0`` to ``free``. Allocation waits only in this
case. The specification's claim that every lookup finds the word in one of
the two places (Received check words) and the comment on the lookup select
in ``rob_stage.v:179`` should then say that a slot is given out again only
after its words have drained.

What was not checked
--------------------

* The partition's draw stays below the bar of 26, since none of its
  remaining survivors can be caught at the ports. It stays listed as pending.
* The draws start from all ones, as sign-off does. On the partition's final
  netlist we ran ``test=errors`` from one random start and
  ``test=reset_core`` from three random starts and all ones; all passed. The
  synthesized netlists and the top's netlist were not run.

Partition draw on the RTL of commit ecbc7fb
-------------------------------------------

With the queue head now held until a check word of its slot has drained,
we drew the partition again with the bench as committed. It caught 25 of 30
and 18 of 20, with the same survivors as before (10, 12, 17, 22 and 28, and
control 104 and 109).

Mutant 12 does reach the ports. The row above is right for the line whose
slot holds the two words, but the slot's next line shows it. If a stray
second word of a slot is written in the cycle in which the slot's first word
is freed, the mutated buffer does not mark the stray word first. The slot is
then given out again, since its first word has drained, and the next line's
lookup misses in the buffer while the stray word is still there. It falls
back to ``u_xchk``, which holds the previous line's word. The specification
allows the next line to be checked against its own word or the stray word,
never the previous line's.

The new case is in ``test=directed``:

* Half 0's queue is filled with 128 lines. The eight oldest have their data
  in and their check words in entries 24 to 31 of channel 0's buffer, behind
  twelve words of other lines. The bench counts the words sent to each
  channel since the core reset and pads the buffer with a few lines first to
  place them there.
* Channels 1 to 3 take 32 check words each, so channel 0 drains one word
  every four cycles and the eight frees are four cycles apart.
* Each of the eight slots gets a stray word, equal to the check word of the
  slot's next line, in single-word bursts in consecutive phase slots. The
  writes fall from four cycles before to three cycles after the frees, and
  the fifth is written in the cycle in which its slot's word leaves entry 28.
* Each slot's next line is allocated as the slot is freed, takes its own check
  word on channel 0 and its data on channels 1 to 3, and is looked up while
  its stray word waits behind eleven others. It must come back clean.

On the draw's mutated netlist with the new bench, ``test=directed`` with
mutant 12 switched on ends::

    ERROR cycle 9023: half 0 rid 4 slot 94 word 4 is c174d767b740be5e, expected c974d767b740be5e
    ERROR cycle 9392: directed UE_CNT[0] (058) reads 00000001, expected 00000000
    ERROR cycle 9542: directed ERR_LOG0[0] reads c45e008e, expected 00000000
    BENCH FAIL: 3 errors

and it passes with no mutant switched on. The timing holds for the lane
phases of this run. With the phases of ``+seed=2`` to ``+seed=4`` the same
netlist failed on the fifth line as well, and the unmutated RTL passed with
``+seed=1`` to ``+seed=6``.

The draw with the new bench caught mutant 12 in ``test=directed`` and
nothing else changed.

==================  ================  ================
partition draw      bench before      bench after
==================  ================  ================
all                 25 of 30 (83.3%)  26 of 30 (86.7%)
control             18 of 20          18 of 20
==================  ================  ================

Both bars are now met, and the partition's pending row for mutants is taken
off.

The other survivors stay as given in the table above. Mutant 22 needs three
words of one slot in one buffer, mutant 17 changes ``wr_ecc`` only while its
valid is low, mutant 28 writes one lane buffer row half an ``rclk`` cycle
early, and mutant 10 releases one lane's reset one ``rclk`` edge early.

What was not checked: the new case was not run on the synthesized netlists,
and it kills mutant 12 only because its stray word meets the free in entry
28. A mutant of the same flag in another entry would need the padding moved.
The top's bench passed as a whole with the new case, all twelve runs in
31.4 s of simulation against the limit of 40 s.
