Wynyard-ROB interface specification
===================================

Wynyard-ROB takes read returns from eight x16 LPDDR5X-8533 channels on sixteen
byte-lane read clocks, moves them into ``core_clk``, pairs each 64-byte line with
its inline SEC-DED check word, and releases the lines in per-ID order on two
512-bit AXI4 read-data channels. This document gives what is seen at the ports
and registers of ``rob_top`` and of the channel partition ``rob_chan``, fully
enough to verify the block from. The structure, floorplan and budgets are in
the design plan (doc/plan.rst).

All times are in ``core_clk`` cycles (937 ps) unless a clock is named. A cycle
*t* is the cycle that ends with rising edge *t+1*. "Accepted in cycle t" means
that the handshake signals were sampled high at the edge that ends cycle *t*.

Parameters
----------

========================  =======  ==========================================
name                      value    meaning
========================  =======  ==========================================
``EB_DEPTH``              24       elastic buffer words a lane (6 bursts)
``SLOTS``                 128      queue slots a half
``IDS``                   64       AXI IDs (``rid`` is 6 bits)
``TAGQ_DEPTH``            20       tag queue entries a channel
``CHK_DEPTH``             32       check buffer words a channel
``QUIET_CYCLES``          64       ``lane_rvalid`` low time that opens a lane
========================  =======  ==========================================

Ports of rob_top
----------------

Widths are given for the whole bus. Channel *c* uses lanes *2c* and *2c+1*;
half 0 is channels 0 to 3 and half 1 is channels 4 to 7.

PHY lanes (south edge)
~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ===  ==============================================
port                width  dir  meaning
==================  =====  ===  ==============================================
``rclk``            16     in   lane read clocks, 1.067 GHz nominal, any phase
``lane_rdata``      1024   in   lane *L* in bits ``[64L+63:64L]``, on ``rclk[L]``
``lane_rvalid``     16     in   lane *L* word marker, on ``rclk[L]``
==================  =====  ===  ==============================================

A lane word holds 8 beats of the lane's 8 DQ pins; beat *b* of the word is in
bits ``[8b+7:8b]`` and beat 0 is the earliest. Reads run in bank-group mode:
each BL32 read returns 32 beats on a lane as two halves of 16 beats, and the
second half starts exactly 32 beats (4 lane cycles) after the first. A second
read may place its first half in the gap, so two interleaved reads A and B
arrive as A0 A1 B0 B1 A2 A3 B2 B3, one 8-beat group a cycle.

Every burst on a lane starts at the same beat position *o* inside a lane word,
the lane's beat offset (0 to 7, set in ``CHAN_CFG``). Group *g* of a burst is
beats *o* to 7 of one lane word and beats 0 to *o-1* of the next lane word.
``lane_rvalid`` is high in exactly the cycles whose word holds the first beat
of a group, so four cycles a burst. The next word after each marked word must
carry the group's remaining beats whether or not it is marked itself; the
block always samples it. The two lanes of a channel deliver each burst at
most one lane cycle apart.

The block takes group positions from the 4-cycle rule alone: a marked pair of
cycles is the second half of a burst when a first half started 4 cycles
earlier, and is a new burst otherwise. A marked run whose length is odd, or a
second half that is missing, is a framing error of the PHY and is not
detected; the lane then stays misframed until the next core reset.

The ``lane_*`` inputs are timed against their own ``rclk`` at the pin (input
delay 60 ps to 360 ps).

Scheduler (north edge)
~~~~~~~~~~~~~~~~~~~~~~

Per half *h* (index *h* of each bus):

========================  =====  ===  ========================================
port                      width  dir  meaning
========================  =====  ===  ========================================
``sched_alloc_valid``     2      in   allocation request
``sched_alloc_rid``       12     in   its AXI ID, ``[6h+5:6h]``
``sched_alloc_addr``      64     in   its line address, ``[32h+31:32h]``
``sched_alloc_ready``     2      out  a slot is free
``sched_alloc_slot``      14     out  the slot that the next allocation gets
========================  =====  ===  ========================================

Per channel *c*:

========================  =====  ===  ========================================
port                      width  dir  meaning
========================  =====  ===  ========================================
``sched_tag_valid``       8      in   a tag is offered
``sched_tag_check``       8      in   1 for a check tag, 0 for a data tag
``sched_tag_slot``        448    in   ``[56c+55:56c]``: eight 7-bit slots
``sched_tag_mask``        64     in   ``[8c+7:8c]``: check words in use
``sched_tag_dready``      8      out  a data tag can be accepted
``sched_tag_cready``      8      out  a check tag can be accepted
========================  =====  ===  ========================================

A data tag uses slot field 0 (bits ``[56c+6:56c]``) and ignores the mask. A
check tag names in slot field *j* the slot whose check word is word *j* of the
check burst, for each *j* with mask bit *j* set. A scheduler may hold a
check tag for more lines of its group while its allocations are being
accepted, and while they are refused until 50 cycles after the first of the
group's lines was accepted. Otherwise it sends the tag with mask bits for the
lines allocated so far and reads the burst again for later lines, because
waiting for a whole group of eight can hold a full queue for ever. A line read
twice takes two slots, and each slot's check word is named by its own check
tag.

Allocation. A request is accepted in a cycle where ``sched_alloc_valid`` and
``sched_alloc_ready`` are both high; it takes slot ``sched_alloc_slot``. Slots
are given out in order, modulo 128, from the tail of the half's queue.
``sched_alloc_ready`` is high when the slot at the tail is free. Both outputs
are registered.

Tags. A tag is accepted in a cycle where ``sched_tag_valid`` is high and the
ready of its kind is high. The scheduler sends one tag for every burst that it
commands on that channel, in command order, before the burst's first beat can
reach the lane pins. ``sched_tag_dready`` is high while the channel is open
and its tag queue has room for the tags that can still be in flight.
``sched_tag_cready`` also needs the channel's reservation to be at most
``CHK_DEPTH`` - 8 (see Received check words). The two readies are
independent, so a full reservation never holds up data tags.

Rate. Under full load each R channel releases 8 lines in 9 cycles (888 lines per
1000 cycles) while the scheduler passes each data read by at most two later data
reads of its channel and keeps at most 16 lines a channel allocated ahead of
their data reads (``test=rate_reorder`` with a window of 4 and ``+ahead=16``).
With more reordering the rate falls, because slots are freed in order from the
head of the half's queue, so a line whose read was passed holds every younger
slot until its release and the queue fills.

Read data (north edge)
~~~~~~~~~~~~~~~~~~~~~~

Half *h* drives ``axiH_*`` with H = *h*. All outputs are registered.

=================  =====  ===  ===============================================
port               width  dir  meaning
=================  =====  ===  ===============================================
``axiH_rvalid``    1      out  a line is offered
``axiH_rready``    1      in   the line is taken (input delay 420 ps)
``axiH_rdata``     512    out  the line; word *w* in ``[64w+63:64w]``
``axiH_rid``       6      out  its ID
``axiH_rresp``     2      out  ``2'b00`` OKAY, ``2'b10`` SLVERR (poisoned)
``axiH_rlast``     1      out  1 with every beat (one beat a line)
=================  =====  ===  ===============================================

The R channel follows AXI4: once ``rvalid`` is high, it and the payload stay
unchanged until ``rready`` is sampled high.

APB (west edge)
~~~~~~~~~~~~~~~

APB3 slave on ``apb_clk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. Accesses to core-domain registers take
several cycles of both clocks (``apb_pready`` low meanwhile). The registers are
listed below.

Clocks, resets and scan (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ===  ===============================================
port              width  dir  meaning
================  =====  ===  ===============================================
``core_clk``      1      in   1.067 GHz core clock (north edge, middle)
``core_rst_n``    1      in   core reset, asserted low, asynchronous
``apb_clk``       1      in   100 MHz register clock
``apb_rst_n``     1      in   APB reset, asserted low, asynchronous
``scan_clk``      1      in   100 MHz shift clock
``test_mode``     1      in   1 selects ``scan_clk`` for every clock
``scan_en``       1      in   1 shifts the chains
``scan_in``       26     in   chain inputs
``scan_out``      26     out  chain outputs
================  =====  ===  ===============================================

Chains 0 and 1 are the top's ``core_clk`` and ``apb_clk`` registers; chain
``2+3c+i`` is chain *i* of ``u_chan_c``. In functional operation
``test_mode`` and ``scan_en`` are 0.

Ports of rob_chan
-----------------

``rob_chan`` is hardened and placed eight times. Its core-side ports are on
the north edge, its lane ports on the south edge.

================  =====  ===  ================================================
port              width  dir  meaning
================  =====  ===  ================================================
``core_clk``      1      in   core clock
``core_rst_n``    1      in   core reset, synchronous to ``core_clk``
``rclk``          2      in   lane read clocks (clocks ``rclk_0``, ``rclk_1``)
``lane_rdata``    128    in   lane words, lane *i* in ``[64i+63:64i]``
``lane_rvalid``   2      in   group markers
``tag_valid``     1      in   tag from the top
``tag_check``     1      in   check tag
``tag_slot``      56     in   eight slots
``tag_mask``      8      in   check words in use
``tag_ready``     1      out  room for three more tags (registered)
``wr_valid``      1      out  a data beat
``wr_beat``       2      out  its index *k* in the line
``wr_slot``       7      out  its slot
``wr_data``       128    out  the beat; lane 0 word in ``[63:0]``
``wr_ecc_valid``  1      out  the recomputed check word of a finished line
``wr_ecc_slot``   7      out  its slot
``wr_ecc``        64     out  check byte *w* in ``[8w+7:8w]``
``chk_valid``     2      out  check word *i* entered the check buffer
``chk_slot``      14     out  its slot, ``[7i+6:7i]``
``chk_pending``   1      out  the check buffer holds an undrained word
``chk_grant``     1      in   drain one word
``chk_dvalid``    1      out  the drained word, the cycle after the grant
``chk_dslot``     7      out  its slot
``chk_dword``     64     out  the word
``lk_valid``      1      in   look up a slot's check word
``lk_slot``       7      in   the slot
``lk_hit``        1      out  the buffer held it, the cycle after the lookup
``lk_word``       64     out  the word
``cfg_offset``    6      in   beat offset of lane *i* in ``[3i+2:3i]``
``cfg_phase``     1      in   high in the channel's start cycles (one in four)
``sts_open``      1      out  the channel is open
``sts_drop``      1      out  pulse: a burst found no tag and was dropped
``sts_overflow``  1      out  pulse: a lane buffer overflowed
``scan_clk``      1      in   shift clock
``test_mode``     1      in   selects ``scan_clk``
``scan_en``       1      in   shift
``scan_in``       3      in   chains: 0 core, 1 lane 0, 2 lane 1
``scan_out``      3      out  chain outputs
================  =====  ===  ================================================

All outputs are registered. A tag on ``tag_*`` is always accepted: the top
forwards only tags that it accepted at its own ports, and ``tag_ready`` leaves
room for the three that can be in flight between the ports and the queue
(one in the top's register, two behind the registered readies).

Normal operation
----------------

Lane capture
~~~~~~~~~~~~

Each lane aligns its words by the beat offset in its own ``rclk`` domain,
sorts the groups of interleaved reads back into bursts, and writes each burst
into one of six 4-word entries of its elastic buffer. A burst becomes visible
on the core side once all four of its groups are written. The lane buffer
pointers count bursts in a unit-distance (Johnson) code of 12 states, so every
step changes one bit; they cross through two-flop synchronizers. A pointer can
hold for a cycle and then step twice because ``rclk`` drifts against
``core_clk``; nothing depends on a step being seen.

Line start
~~~~~~~~~~

Channel *c* starts a burst in a cycle *t* with ``t mod 4 = c`` (the top marks
these cycles on ``cfg_phase``, counted from the end of core reset), when the
oldest burst of both lanes is visible. The start
pops the oldest tag. For a data tag, beat *k* (the two lanes' word *k*) leaves
on ``wr_*`` at *t+k+2*, and the check word recomputed over the eight 64-bit
words leaves on ``wr_ecc_*`` at *t+5*, with beat 3. For a check tag, words *2k* and *2k+1*
(lane 0 and lane 1 word *k*) enter the channel's check buffer at the end of
*t+k+1*, each only if its mask bit is set, and their slots are reported on
``chk_valid`` and ``chk_slot`` in *t+k+2*. A burst that finds the tag queue empty is read out, dropped, and
counted (``sts_drop``). A started burst never stalls.

Word *w* of a line is lane ``w mod 2``, word ``w / 2`` of the burst, so data
macro *w* of the half holds it and ``rdata[64w+63:64w]`` returns it.

Write steering and check bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers each channel's ``wr_*`` once and writes beat *k* into data
macros *2k* and *2k+1* at the slot's address, and the recomputed check word
into ``u_rchk``. The phase rule means that no two channels of a half write one
macro in the same cycle. The line's data is present from the cycle after the
check word is written.

Check bits follow a Hsiao (72,64) code. Check bit *j* of a word is the XOR of
the data bits *i* whose column ``H[i]`` has bit *j* set. Columns 0 to 55 are the
56 bytes of weight 3 in increasing order (``0x07``, ``0x0B``, ``0x0D``, ...);
columns 56 to 63 are the eight smallest bytes of weight 5 (``0x1F``, ``0x2F``,
``0x37``, ``0x3B``, ``0x3D``, ``0x3E``, ``0x4F``, ``0x57``). The check bits of
word *w* are byte *w* of the line's check word.

Received check words
~~~~~~~~~~~~~~~~~~~~

Check words stay in their channel's check buffer (``CHK_DEPTH`` words) until
they are drained into ``u_xchk``. The top registers each slot report on
``chk_valid`` and ``chk_slot`` and sets the slot's check present at the end of
the next cycle, so a word whose report is in cycle *r* is present from *r+2*.
A report is dropped, and counted in ``PROTO_CNT``, when its slot is not
allocated, already has its check present, or is named by an earlier report of
the same cycle (lower channel first, then word 0 before word 1).

Each half drains one word a cycle. It grants one of its channels with
``chk_pending`` high, round robin, in cycle *g*; the partition shows its oldest
undrained word on ``chk_d*`` in *g+1*, and the top writes it into ``u_xchk`` at
the end of *g+1*. The partition keeps the word, and finds it on lookups, until
the end of *g+2*. The read stage looks the picked slot up in the half's four
check buffers in the cycle in which it reads ``u_xchk``; a buffer that holds
the word answers on ``lk_hit`` and ``lk_word`` in the next cycle, and its word
is used in place of the SRAM's. Because a word leaves its buffer only after
the edge that writes it into ``u_xchk``, every lookup finds the word in one of
the two.

The top keeps each channel's reservation: a check tag accepted at the port
adds the number of its mask bits, and each word that the channel shows on
``chk_dvalid`` takes one off. A channel may be granted in consecutive cycles;
a grant that finds no undrained word shows ``chk_dvalid`` low. ``sched_tag_cready`` is high while the reservation is at most
``CHK_DEPTH`` - 8, so any check tag fits, and a check word never waits for
room or for a credit. In the cycle after a check tag is accepted, that tag
counts as 8 words whatever its mask, so ``sched_tag_cready`` can be low for
that one cycle although the reservation would allow it.

Pairing, pick and release
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot holds: valid, data present, check present, ID head, released, RID
and a successor link. A slot is allocated valid and not present. It becomes
ID head at allocation when the half has no unreleased slot of its ID, or when
the youngest one is picked in that same cycle; otherwise it is linked behind
the youngest slot of its ID.

Every cycle in which the release pipeline can advance, the pick takes the
eligible slot (valid, both present, ID head, not released) that is oldest from
the head of the queue, marks it released, and makes its successor ID head.
The picked line is read from the SRAMs, checked and corrected, and offered on
the R channel in the fifth cycle after the pick if the channel is not stalled. The half's
queue head then moves past it, one slot a cycle, once the line's SRAM outputs
are registered at the end of stage D and a check word of the slot has been
drained into ``u_xchk``, and the slot is free for allocation again. A slot
with one check word therefore never comes back while that word still waits in
a check buffer, where the lookup of the slot's next line would find it; a slot
with two is covered under the outcomes below.

Correction
~~~~~~~~~~

For each word the syndrome is the recomputed check byte XOR the received one.

===========================  ===================================  ==========
syndrome                     action                               rresp
===========================  ===================================  ==========
zero                         none                                 OKAY
equal to column ``H[i]``     data bit *i* inverted, counted CE    OKAY
one bit set                  a check bit was wrong, counted CE    OKAY
any other value              line poisoned, counted UE            SLVERR
===========================  ===================================  ==========

A line with any uncorrectable word is returned with ``rresp`` SLVERR and its
data as read, with single-bit errors of its other words corrected. The
counters count lines, not words: a line with single-bit errors in several words
counts once in ``CE_CNT``, and a poisoned line counts once in ``UE_CNT`` and
not in ``CE_CNT``. The first erroneous line after the log is cleared is logged
(``ERR_LOG``). For a poisoned line whose corrected word comes before its
uncorrectable one, ``ERR_LOG0`` gives the corrected word.

Outcomes where requests meet
----------------------------

=================================================  ==========================================================
case                                               outcome
=================================================  ==========================================================
allocation and pick of the same ID in one cycle    if the ID's youngest slot is the one picked, the new slot
                                                   is ID head at once; otherwise it is linked behind the
                                                   youngest
two allocations ahead of a release of one ID       each links behind the previous; per-ID order holds
a tag and its burst in the same cycle              a tag accepted at the port in cycle *t* reaches the tag
                                                   queue at *t+2*; the scheduler's command order guarantees
                                                   that a burst needs it much later
a burst with no tag                                read out and dropped if the tag queue is empty,
                                                   ``DROP_CNT`` of the channel counts it; if later tags are
                                                   queued, it takes the oldest of them and every later burst
                                                   is off by one, which the block cannot tell, so the
                                                   scheduler tags every burst it commands
two check words for one slot                       the report of the later word is dropped and counted in
                                                   ``PROTO_CNT``; both words still reach ``u_xchk``, and the
                                                   line is checked against one of them (which one is free);
                                                   the slot is freed once either word has drained, so its
                                                   next line may be checked against the other
a check word for a slot that is not allocated      its report is dropped and counted in ``PROTO_CNT``; the
                                                   word still reaches ``u_xchk``, so the slot's next line may
                                                   be checked against it (which word is free)
a data line for a slot that is not allocated or    written to the SRAMs (it is already under way), present
whose data is present                              is not changed, ``PROTO_CNT`` counts it
a check word for a slot whose line is being        the pick waits for check present, so this cannot be
picked                                             reached by a correct scheduler; the word is dropped as
                                                   above once the slot is released
an APB write to a counter that the core updates    the written value is stored and that cycle's increment is
in that cycle                                      added to it
APB write to ``ERR_LOG`` valid while an error is   the clear wins; the new error is logged in the next cycle
logged in that cycle                               that has an error
an allocation while the queue is full              not accepted (``sched_alloc_ready`` low)
``rready`` low with a full queue                   the pick stalls; no slot is freed until its line is read,
                                                   so the scheduler's allocations wait
=================================================  ==========================================================

The order of releases among different IDs is free within one rule: of the
eligible slots, the oldest goes first.

Registers
---------

Addresses are byte addresses; every register is 32 bits, and an unlisted
address reads 0 and ignores writes. Bits outside the listed fields read 0 and
ignore writes. All registers but ``ID`` live in the core
domain and are reached through the APB mailbox.

========  ==============  ====  ==========================================================
address   name            type  fields
========  ==============  ====  ==========================================================
0x000     ID              RO    ``0x524F4201``
0x004     STATUS          RO    [7:0] bit *c*: channel *c* open, [15:8] bit 8+*c*: a
                                lane buffer of channel *c* overflowed (sticky, cleared
                                by core reset)
0x010+4c  CHAN_CFG[c]     RW    [2:0] beat offset of lane *2c*, [6:4] of lane *2c+1*;
                                reset 0
0x030+4c  DROP_CNT[c]     RW    [15:0] bursts of channel *c* dropped with no tag
0x050+4h  CE_CNT[h]       RW    [31:0] lines of half *h* with corrected errors
0x058+4h  UE_CNT[h]       RW    [31:0] poisoned lines of half *h*
0x060+4h  PROTO_CNT[h]    RW    [15:0] dropped check words and unexpected data lines
0x070+8h  ERR_LOG0[h]     RW1C  [31] valid (write 1 clears), [30] uncorrectable,
                                [29:24] RID, [22:16] slot, [14:12] lowest word with a
                                nonzero syndrome, [7:0] its syndrome
0x074+8h  ERR_LOG1[h]     RO    [31:0] line address of the logged line
========  ==============  ====  ==========================================================

Counters saturate at their all-ones value. A write sets the counter; see the
table of outcomes for a write in the cycle of an event. ``CHAN_CFG`` may be
changed only while the channel carries no burst; a change takes effect in the
lane after at most 4 ``rclk`` cycles.

The APB mailbox
~~~~~~~~~~~~~~~

A core-domain access holds its address, data and direction in the APB domain
and raises a request level; the core side synchronizes it, performs the
access once, holds read data, and raises an acknowledge level; the APB side
synchronizes that, completes the transfer (``apb_pready`` high for one cycle)
and lowers the request; the core side then lowers the acknowledge. A new
request starts only after the acknowledge is low. ``ID`` and unlisted
addresses complete without the mailbox and with no wait state.

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` is synchronized into ``core_clk`` in the top and reaches every
core register of the top and the partitions, which reset synchronously. While
it is asserted:

* ``sched_alloc_ready``, ``sched_tag_dready``, ``sched_tag_cready`` and
  ``axiH_rvalid`` are low; no allocation, tag or line is accepted or offered.
* Every slot becomes free, both queues empty (the next allocation takes slot
  0), the tag queues and check
  buffers empty, and every count and log in the core domain clears
  except ``CHAN_CFG``, which also resets to 0.
* Each lane's reset synchronizer is asserted at once, whether or not its
  ``rclk`` runs; the lane's registers reset on its next ``rclk`` edges.
* An APB access to a core register completes with ``apb_pslverr`` high and
  no effect.

After the reset ends, each channel stays closed (tag readies low, lane words
ignored) until both of its lanes report reset done and have each seen
``lane_rvalid`` low for ``QUIET_CYCLES`` consecutive ``rclk`` cycles, a time
longer than any read in flight. The core side requires each lane's done flag
to be seen low and then high after the reset, so a flag left high by a lane
whose ``rclk`` was stopped cannot open the channel. On opening, the core read
pointer of each lane is loaded from its synchronized write pointer, and the
next marked word of the lane starts a burst. ``sched_alloc_ready`` rises at the fifth
rising edge of ``core_clk`` after ``core_rst_n`` rises.

An access to a core register whose setup phase comes within 3 ``apb_clk``
cycles after ``core_rst_n`` rises can also end with ``apb_pslverr`` high and
no effect.

Minimum length: 48 ``core_clk`` cycles and 4 ``apb_clk`` cycles. The 4
``apb_clk`` cycles let the APB side see the reset through its synchronizer
and abort an access in flight; the 48 core cycles cover the reset
synchronizer (2), its distribution to the partitions (2), and clearing the
release pipeline, the skid buffer and the tag pipelines (under 10), with
margin.

APB reset
~~~~~~~~~

``apb_rst_n`` is synchronized into ``apb_clk`` and resets only the APB slave.
An access in flight is abandoned. After the reset the APB side waits until
the core side's acknowledge is low before it starts the next access, so a
request that the core side already performed is not performed twice, and an
access that was abandoned before the core side saw it is not performed at
all. ``apb_pready`` is low while the APB reset is asserted. An access whose
setup phase falls while the reset is still being released is served once the
slave leaves reset (``apb_pready`` stays low until then). Core operation
and core registers are unaffected. Minimum length: 4 ``apb_clk`` cycles.

A lane
~~~~~~

A lane has no reset of its own. A lane whose ``rclk`` is stopped keeps its
registers until the clock runs again; a core reset in that time is applied by
the lane's synchronizer on the first ``rclk`` edges, and the channel opens
only after that (see above).

Latency
-------

Latency is counted from the cycle in which the last beat of a line's later
half (its data burst or its check word) is read out of its elastic buffer to
the cycle in which the line's beat is valid on the R channel, for a line that
is the oldest unreleased line of its ID, with ``rready`` high. The limit is 13
cycles. The pipeline gives 9 for a line that finds the port free: data 2
(encode, partition register) + 1 (row-to-macro register) + 1 (SRAM write,
present) + 1 (pick) + 1 (SRAM read) + 2 (syndrome, correction) + 1 (output
register); check words take the same.

The port releases one line a cycle. When a check burst completes eight lines
at once, or several channels complete lines in the same cycles, the *n*-th
line of such a group to be released leaves up to *n-1* cycles after the first,
whatever the pipeline. The limit is therefore stated as 13 cycles plus the
number of eligible lines released ahead of the line since its later half left
its elastic buffer. The testbench reports each line's latency with that
number.
