Wynyard-ROB design plan
=======================

Wynyard-ROB is the read-return reorder buffer of one LPDDR5X interface: eight
x16 channels at 8533 MT/s, sixteen byte lanes each on its own strobe-derived
read clock, closed into one core clock of 1.067 GHz (937 ps) in ASAP7. It
pairs every 64-byte line with the check word that the scheduler reads for it,
corrects single-bit errors, poisons the rest, and returns the lines in per-ID
order on two 512-bit AXI4 R channels. The ports and the behaviour are in the
interface specification (doc/interface.rst). This note gives the structure,
the sizes and margins, the clocking and the floorplan.

Levels
------

=============  ==========  ==============================  ======================
level          module      instances                       own size (estimate)
=============  ==========  ==============================  ======================
partition      rob_chan    ``u_chan_0`` to ``u_chan_7``    23,000 cells
top            rob_top                                     67,500 cells, 22 SRAMs
=============  ==========  ==============================  ======================

``rob_chan`` is hardened once and placed eight times. The top holds two
halves (``u_half_0``, ``u_half_1``, module ``rob_half``), the APB slave and
the register file.

RTL units
---------

One module a file, in ``rtl/``.

===================  ==========  =============================================
module               clock       contents
===================  ==========  =============================================
rob_chan             all         partition: clock muxes, two lanes, core side
rob_lane_rx          rclk        input register, beat alignment, burst sorting,
                                 buffer writes, write pointer, reset done
rob_lane_buf         rclk/core   24 x 64 buffer, written on rclk, read on core
rob_lane_rd          core_clk    pointer and done synchronizers, read pointer,
                                 overflow check
rob_chan_ctrl        core_clk    open sequence, phase, line start, tag pop
rob_tag_queue        core_clk    20-entry tag queue
rob_chan_out         core_clk    beat register, encoders, ``wr_`` outputs
rob_chk_buf          core_clk    check buffer: 32 words, slot reports, lookup,
                                 drain
rob_secded_enc       none        Hsiao (72,64) encoder
rob_top              all         clock muxes, reset synchronizers, partitions,
                                 halves, APB
rob_half             core_clk    one half: tag and write band, check drain,
                                 queue, release, 11 SRAMs
rob_tag_pipe         core_clk    tag register, tag readies and check
                                 reservations of a half's four channels
rob_wr_band          core_clk    row-to-macro registers and write steering
rob_stage            core_clk    check reports, drain arbiter, lookup select
rob_slot_queue       core_clk    slot flops, youngest table, allocation, pick,
                                 head
rob_release          core_clk    SRAM reads, syndrome, correction, R channel
rob_secded_dec       none        syndrome decode of one word
rob_apb              apb_clk     APB slave and the APB side of the mailbox
rob_regs             core_clk    core side of the mailbox and the registers
rob_sram_128x64      core_clk    wrapper of ``fakeregfile_128x64``
rob_sync             any         two-flop synchronizer
rob_rst_sync         any         reset synchronizer, asynchronous assertion
rob_icg              any         clock gate (ICGx1)
rob_clk_mux          any         clock multiplexer for scan
===================  ==========  =============================================

Only ``rob_rst_sync`` has an asynchronous reset, because no ASAP7 scan flop
has one. Every other register resets synchronously or holds data that a valid
bit qualifies.

Data flow
---------

A line is one BL32 burst: 32 beats on each of a channel's two lanes, four
lane words a lane, and 128 bits a core cycle once both lanes are read
together. Each group of eight lines shares one check burst of eight 64-bit
check words. A fully loaded channel therefore delivers 8 lines in 36 cycles,
and each half 8 lines in 9 cycles, which each R channel must sustain.

#. The scheduler allocates a slot per line at the tail of the half's queue.
#. For every burst it commands it sends a tag on the channel's own tag lane.
#. The lane aligns its words by the beat offset, sorts interleaved
   bank-group halves into bursts, and writes each burst into the elastic
   buffer; the burst is visible to the core side once complete.
#. The channel starts the oldest burst of both lanes in its phase slot
   (``t mod 4 = c``) and pops a tag. Data beats go to the data macros, the
   recomputed check word to ``u_rchk``; check words wait in the channel's
   check buffer until the half drains them into ``u_xchk``.
#. A slot with data and check present and ID head is picked, oldest first,
   one a cycle. Its line is read, checked, corrected and released.

Sizes and margins
-----------------

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

A burst slot of the buffer is taken when the first group of the burst is
written, and the lane writes it again when its write pointer comes round to
it. No read pointer crosses back to ``rclk``, so nothing holds the lane back:
the core side must have read the slot's fourth beat by then, and it flags an
overflow when the occupancy it sees exceeds the buffer. At full rate and
with the slowest synchronizer phase, a slot is in use for:

======================================================  ======
step                                                    cycles
======================================================  ======
first group written to last group written (bank-group)  5
write pointer register and two-flop synchronizer        3
drift (a synchronized pointer holds for a cycle)        1
lane-to-lane skew (the later lane)                      1
wait for the channel's phase slot                       3
four beats read, read pointer register                  4
total                                                   17
======================================================  ======

Bursts arrive at most one per 4 cycles on average, but two interleaved reads
take their slots 2 cycles apart, so 17 cycles hold ``ceil(17/4) + 1 = 6``
bursts. The floor is therefore 6 bursts, or 24 words, which is the top of the
accepted range of 8 to 24. We set ``EB_DEPTH = 24``. A buffer of 16 words
would lose a burst at full rate in the slowest phase, which the phase sweep
in the testbench shows with the parameter lowered.

Six slots is not a power of two, so the pointers use a 12-state Johnson code
(a unit-distance code, one bit a step) in place of a binary-reflected Gray
code. Each pointer is 6 bits.

Tag queue
~~~~~~~~~

A tag waits from command issue to its burst's start: the DRAM read latency
(up to about 45 cycles at 8533 with the PHY), the lane buffer (up to 20) and
the two-cycle tag pipeline. At one burst per 4 cycles that is 17 tags, and
the readies leave room for the 3 tags that can be in flight between the
top's ports and the queue, so ``TAGQ_DEPTH = 20``. With 16 entries the
workload lost up to 760 cycles of a 10,800-cycle window on a channel with a
42-cycle round trip.

Check buffer and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A check word is reserved from its tag to its drain into ``u_xchk``: about 45
+ 20 + 4 cycles of travel and up to 16 of drain. The workload measured 59 to
80 cycles on average and 92 at worst, against one check burst per 36 cycles
on a loaded channel, so three bursts (24 words) must be outstanding per
channel, and 16 words lost up to 760 cycles in a 10,800-cycle window. The
buffer's pointers wrap at a power of two, so each partition's check buffer
holds 32 words; ``sched_tag_cready`` allows up to 32 reserved words, so a word
never waits for room. ``u_xchk`` takes one word a cycle while a half's
four channels can deliver eight, so the read stage looks the slot up in the
four buffers while it reads ``u_xchk``. A staging of 32 words in the top with
credits would have let 64 words arriving in 8 cycles wait about 25 cycles in
the partitions while their lines sat eligible but for check present, and a
64-word staging in the top cost about 21,000 cells a half at the first
synthesis (5,300 flops, a 64-way compare and two 64-to-1 word selects). In the
partitions the same words cost about 1,200 flops each, and the requirements
put the buffer of received check bursts there.

Release pipeline
~~~~~~~~~~~~~~~~

=====  ==========================================================
stage  work
=====  ==========================================================
P      pick over 128 slots, slot register
S      SRAM read of 8 data, ``u_rchk``, ``u_xchk``, ``u_queue``;
       lookup of the slot in the half's four check buffers
D      syndrome of the 8 words, decode to flip masks, register
C      correction, poison, error events, register
O      R channel output register and one skid entry
=====  ==========================================================

The R channel's ready arrives 420 ps into the cycle, too late for the pick,
so every stage advances on one registered enable taken from the skid buffer.
During a stall the SRAMs re-read the address of the line in stage D, so their
outputs stay valid. A slot is freed only after its line has left stage D and a
check word of the slot has been drained into ``u_xchk``.

Cell counts
~~~~~~~~~~~

From synthesis at commit bccdb67 (SS corner, registers kept):

==========  =============  ======  ==========  ===============================
level       cells          flops   plan        main parts
==========  =============  ======  ==========  ===============================
rob_chan    24,270         7,777   23,000      lane buffers 3,072 flops, check
                                               buffer 32 x 71, tag queue 20 x 65
rob_top     66,469         14,771  67,500      per half: slot queue 13,200,
                                               release 8,600, write band 2,800
==========  =============  ======  ==========  ===============================

The partition is within 6% of its estimate with the buffer depth at the
floor of 24 words that bank-group interleave sets, so no depth in the
accepted range brings it nearer: the depth is not free to choose.

The top's first estimate, 17,000 cells, came before its structure was
drawn and is about a quarter of what the structure needs. Its slot flops
(128 x 19 a half), the youngest table and a 512-bit read pipeline of four
registered stages a half come to about 24,000 cells by themselves, and the
first synthesis of the full structure gave 66,469 cells with 14,771 flops
(table above). The corrected planned size of the top is 67,500 cells: that
result with room for the later growth of the RTL, whose synthesis at commit
ecbc7fb gave 67,471 cells; the sign-off's count on the layout of run T24 is
67,298 logic cells, buffers and ties aside (runs, record r15). The cell ceiling in
its limits is twice that, 135,000. Nothing was cut or added for the
correction. The whole design is 8 x 24,270 + 66,469 = 260,629 cells after
synthesis, against about 201,000 in the requirements, whose figure rests on
the first estimate.

Clocks
------

=============  ==========  ==========  ========================================
clock          source      period      modes
=============  ==========  ==========  ========================================
``core_clk``   SoC PLL     937 ps      func
``rclk_0`` ..  PHY lanes   937 ps      func
``rclk_15``
``apb_clk``    top only    10 ns       func
``scan_clk``   port        10 ns       shift
=============  ==========  ==========  ========================================

Each level muxes its own clocks to ``scan_clk`` under ``test_mode``
(``rob_chan``: ``core_clk`` and both ``rclk``; ``rob_top``: ``core_clk`` and
``apb_clk``). In the shift mode ``test_mode`` and ``scan_en`` are 1 by case
analysis; in func both are 0.

The crossings are the lane buffers (the write pointer and the open flag
into ``core_clk``, the buffer words, the offset setting and the done flags), the lane reset synchronizers, the core reset into the
APB domain and the APB mailbox. Each pointer bit is bounded by
``set_max_delay`` 700 ps with the hold check cut.

Port budgets of the partition
-----------------------------

The top's own port budgets are the specification's: lane inputs 60 to
360 ps against their own ``rclk`` at the pin, scheduler inputs 420 ps,
outputs 470 ps, ``rready`` 420 ps, APB 5 ns. The partition's lane ports face
the top's lane ports straight across the south edge with no logic between, so
they take the same 60 to 360 ps against their own ``rclk``.

Every core-side port of the partition (``tag_``, ``wr_``, ``chk_``, ``lk_``,
``cfg_``, ``sts_``, ``core_rst_n``) is registered on the partition's side and
meets a register of the top on the other. A path between them runs from one
clock-to-output (about 50 ps) over at most half the row (about 500 um of
buffered M5 to M7, some 300 ps at SS) into the other side's logic. We split
the 907 ps that remain after 30 ps of uncertainty so that each side keeps
about half: the partition is constrained with 450 ps of input and output
delay on these ports, which leaves it 457 ps, and the top times its side
with the partition's views. ``cfg_offset`` and ``core_rst_n`` also reach the
lanes' synchronizers under the 700 ps crossing bound, which counts from the
reference pin about 210 ps down the partition's tree, and the shift mode
needs hold padding on the same paths, so these two take 250 ps: their
drivers in the top are the reset stage beside each partition and a static
setting. Flat timing across both levels checks the
split.

In the shift mode every port of both levels is budgeted at half the scan
period (5 ns). The top's scan ports have no functional budget, because they
carry nothing in the functional mode: with ``scan_en`` at 0 no scan flop
selects SI, and nothing samples a scan output. The functional SDC gives each
scan output a zero output delay only because every output needs one, and
takes the scan outputs out of the timing.

Floorplan
---------

``rob_chan`` is a 2:1 rectangle at 56% utilization. The floorplan sizes it
from the synthesized cell area (4,066 um2) and the growth of the scan swap
(565 um2, 13.9%), which gives 131.76 x 65.88 um at commit bccdb67, against
about 105 x 53 um planned from 4,100 flops before the check buffer moved into
the partition. It has
lane 0's pins on the west half of the south edge and lane 1's on the east
half, each group in the PHY's byte-lane order with its ``rclk`` pin in the
middle. The north edge carries ``tag_``, ``wr_``, ``chk_``, ``cfg_``,
``sts_`` and ``core_clk``; scan and reset pins are on the west edge. Routing
is M1 to M6, and every third M6 track is blocked for the top's DFI buses.
The pins are 0.5 um long, and along the north edge the partition's router
keeps a 0.3 um band clear on M4 to M6 but for the pins and 100 nm beside
them, so that the top's router meets each pin from above with no jog or
pad of the partition's beside it (runs/r14).

``rob_top`` is 1,152.0 x 211.4 um (243,544 um2): eight partitions of
131.76 um in one row along the south edge, channel 0 at the west, about
10 um apart (9.936 um, and 10.128 um at two gaps where a position snaps to
the next site; at most 12 um), and above them the band, the SRAM row and the
correction logic. The band is 68 um tall. It carries the pins of four
partitions and eleven SRAMs for each half and the half's logic between them,
and its horizontal layers overflowed at 40 and 56 um (runs/r08). Placement
holds it to half its area. Above it each half's 11 SRAMs are spread along the
half about one every 50 um, ``u_rchk``, ``u_xchk`` and ``u_queue`` in the
middle, unturned, with their pins on M4 tracks along the west edge (turned
to face the band, their pins' via enclosures broke spacing with each other).
``sched_`` and ``core_clk`` are in the middle of the north edge, the R
channels above their halves, APB, resets and scan on the west.

The registers that drive the partitions' ``cfg_offset``, ``cfg_phase`` and
``core_rst_n`` pins stand beside those pins, one copy for each partition.

The top is laid out with two abstracts of its own making. The partition's is
its exact shapes along a 1 um rim, with its interior blocked on M1 to M5 and
all of M6. Each of its M6 supply straps is given whole and again as abutting
pieces of 1.08 um, because the static drop analysis joins a block's current
to the centre of each supply pin shape: whole straps alone put each strap's
current in at its middle, up to 6 um from the top's M7 straps (runs/r16). The SRAM's is the kit's with its M4 supply stripes starting where the
macro's M4 obstruction starts, 76 nm from the signal pins. In the kit's
abstract the stripes start 24 nm from the pins, under the 72 nm that the
technology asks beside a wide wire, and the router left a marker at 130 of
each macro's 210 pins (runs/r12). Both abstracts are written by scripts from
the partition's routed database and the kit's file at build time.

The top's grid runs M1 to M9 and is fed at a 50 um bump grid: VDD bumps at
multiples of 50 um, VSS bumps half a pitch off in both directions, each a
16 um pad, on all four bump rows of each rail that the 211 um die holds.
M8, which no signal uses, has a pair of 2 um straps every 10 um, and two
M9 straps of 2 um stand under each pad, 4 um either side of its centre; the
partitions are reached on their M6 pins from the M7 straps. The sign-off
configuration's feed points, three along each M9 strap under each pad, are
written by ``scripts/bump_sources.py`` from the floorplan, and ``make
check-feed-points`` compares them with it; up to commit 9ede25e they still
stopped at the rows of a die below 160 um, which left the rows at y =
175 um (VSS) and 200 um (VDD) unfed (runs/r14).

After the route stage's timing repair only the nets over a slew or load
limit are buffered, with every other net held (``flow/common/limits.tcl``),
and the ECO on the extracted layout does the same; both work to 270 ps on
every pin, 10% under the partition's tightest limit, since the sign-off
command's extraction read one pin above the flow's. A repair of every net
buffered the long wires and the nets over the partitions as well, 27,772
buffers on the global routes of run T19, and cost 694 ps of setup. The ECO's
setup repair takes the scheduler and ``rready`` inputs as arriving 15 ps
after their 420 ps budget, because the flow and the sign-off each refer an
input's delay to their own register nearest the mean clock arrival, and the
two read these paths up to 9.3 ps apart (runs/r15). Hold is repaired to
8 ps beyond zero, and the hold of the scheduler and ``rready`` inputs in the
shift mode to 20 ps beyond it, where flat timing read them up to 12 ps worse
than the sign-off. After the hold repair, cells on paths within 30 ps of the
setup target are resized or moved to a faster threshold, and only the ends
that then miss hold are repaired again, because the sign-off's extraction
read a path through the hold buffers at a partition's output 26 ps worse
than the ECO did (runs/r16). The
ECO times the shift mode against partition views that carry ``scan_clk``
arcs on every output, so that it sees the paths from the partitions'
registers into the top's at ``scan_clk`` (runs/r16).

Clock trees
-----------

``core_clk`` enters at the middle of the north edge, where both clock muxes
stand. The partitions' ``core_clk`` pins hang on the port's tree with the
latency of their own trees, which their views give as clock tree paths, and
the top's registers on the tree behind the mux, which is delayed until the
centres of both levels' spans agree. The SRAMs have a buffer each, fed one
level above the nearest register leaf. Each ``rclk`` port meets its
partition's pin directly. ``scan_clk`` runs from the west port on a trunk
of buffers above the partitions, with a buffer beside each partition's pin
and a riser to the two muxes; in the shift mode the APB tree is delayed to
the core tree's depth, and each partition's drop by a chain of SLVT
buffers of its own, until that partition's registers are clocked with the
top's. Without the chains the partitions were about 250 ps early, and the
trunk reaches them one after another from the west (runs/r12, r13). In the
functional mode, where the top's registers centre later than a partition's
with no delay behind the mux, that partition's ``core_clk`` pin is fed
through a chain of BUFx2 buffers until it centres within 10 ps (runs/r14). Clock wires run on M4 to M7 and the buffers are SLVT
(runs/r08).
