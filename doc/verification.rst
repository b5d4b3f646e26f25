Verification
============

Wynyard-ROB is verified at its ports. The top's testbench drives all sixteen
lanes, both scheduler ports, the R channels and the APB, and checks every
released line against a reference model of each half: data after
correction, ``rresp``, per-ID order, the counters and the error log. The
channel partition is tested where it stands in the top, and its own bench
checks the partition's ports, which the top registers and partly hides. The
sign-off's mutation check draws mutants from both levels and runs every bench
on each of them.

Benches
-------

The top's bench runs twelve times from the design's run list, which holds
twelve at most. ``test=rate_reorder`` with a window of 32 is among them,
because the sign-off reads figures only from that list, and its goals hold
both rate figures to 888. Three reset runs more (four with ``+both``) and
``test=backpressure +seed=2`` stand in the top's sign-off configuration as an
extra bench. The sign-off's bench check runs only the twelve. Its coverage
check runs all of them, and its mutation check counts the extra bench too,
except at a release. The timing and
register rules the bench checks are those of the interface specification.

=====================================  ======================================================
run                                    what it exercises
=====================================  ======================================================
``test=workload``                      steady traffic on all channels at random beat offsets;
                                       gives the throughput figure and the latency histogram
``test=rate_reorder +window=32``       every lane busy, each data read drawn from the oldest
                                       *N* pending reads of its channel (``+window``); gives
                                       the reordered-return rate figures
``test=directed``                      interleaved bank-group bursts at offsets 2, 3 and 7,
                                       trailing check bursts, a check flood, allocation in
                                       the retire cycle, drain sharing, a word at its slot's
                                       free, and two check words for an odd slot above a
                                       freed even slot in every buffer entry
``test=random +seed=1``                random group sizes, check bursts before, after and on
                                       other channels, drifting lane clocks, errors
``test=random +seed=2 +ids=4``         as above with four IDs, so that ID chains grow long
``test=backpressure`` (seeds 0, 2)     ``rready`` low for long spans, then random, until the
                                       queues fill
``test=phase``                         lane clocks swept through a whole core period
``test=errors`` (seeds 0, 3)           single and double errors, log clear and capture,
                                       counters written in traffic and saturated, drops,
                                       duplicate and stray check words, two check words for
                                       a slot in every buffer position
``test=reset_core``                    core resets with a stopped lane clock, in traffic,
                                       with APB accesses, with an overflow; order after reset
``test=reset_beat``                    core reset released in each beat of a burst
``test=reset_apb``                     APB reset in each cycle of a mailbox access, core reset
                                       in each part of a mailbox transfer
``test=reset_first``                   APB resets in traffic with the first access in each of
                                       the first four cycles after them, a core reset with an
                                       allocation waiting through its end, both resets
                                       together, all at exactly their minimum lengths
``test=reset_mailbox``                 core reset, alone and with the APB reset, asserted in
                                       each core cycle of a mailbox write
``test=reset_start`` (and ``+both``)   from the start state, the core reset alone with the
                                       APB side left unreset and then the APB reset alone, or
                                       both together, at exactly their minimum lengths
=====================================  ======================================================

The partition's bench instantiates ``rob_chan`` alone and counts for the
coverage and mutation checks of the partition. It models the lanes, the tag
port, the drain grants and the lookups, and checks each output against the
expected lines.

=====================================  ======================================================
run                                    what it exercises
=====================================  ======================================================
``test=lines`` (seeds 0, 2)            160 data and check lines with random masks, paired and
                                       single bursts, random offsets, drains and lookups at
                                       random times, then a burst with no tag
``test=restart``                       lane 0 and then lane 1 stopped over a core reset and
                                       restarted; the channel must open the same number of
                                       cycles after either restart
``test=scan_reset``                    a reset pulse on ``core_rst_n`` in test mode, with
                                       ``scan_clk`` as every clock; the channel must reopen
``test=reset_sweep``                   a 48-cycle reset with its first edge in each of the 40
                                       cycles after the tags of an interleaved check and data
                                       burst, with eight words waiting in the check buffer, a
                                       grant and a lookup of a lost slot in every reset cycle
                                       and the first cycle after it, and an untagged burst
                                       across the lanes' release
=====================================  ======================================================

Beyond the interface specification, the partition's bench holds ``wr_slot``
and ``wr_ecc_slot`` to their value except in cycles with ``wr_valid`` high,
and ``wr_ecc`` except in cycles with ``wr_ecc_valid`` high, in reset cycles
too. These registers load only with their line, and a consumer may sample
them in any cycle.

The project's own checks run the benches further, outside the sign-off.
``make check-slot-reuse`` runs the case of a slot given out again while its
old check word waits in a partition, and ``make check-latency`` runs every
run of the design's list with the latency monitor. ``make check-reset-start``
runs the start-state runs with every register of ``rob_top`` drawn at random
by the simulator's two-state start, three draws, and ``test=restart`` and
``test=lines`` of the partition's bench with ``rob_chan`` drawn the same way.
``make check-reset-faults`` runs each new reset run with one expectation made
wrong through ``+fault`` (cases in ``tests/cases/reset_faults``) and passes
only when each run fails with its case's error. ``make check-rate-reorder``
runs ``test=rate_reorder`` with a window of 32 on seeds 1 to 4, and
``make check-rate-held`` with a window of 4, each with ``+min_rate=888``.
``make check-rate-ahead`` runs the window of 4 with ``+ahead=16`` in the same
way, and must fail with ``RATE_AHEAD_WAIT=0``.

Rate with reordered returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``test=rate_reorder`` lines come in groups of eight consecutive addresses
with random IDs, and each group has one check burst on the channel of its
data. Every channel has a burst slot in every lane cycle, and each tag is
offered one read latency (30 to 45 cycles, drawn for the run) before its slot.
Each data read is drawn at random from the oldest *N* pending data reads of its
channel (``+window``), and one that *N*/2 later reads have passed goes next.
The rate is counted over 8000 cycles after 1200 cycles of warm-up, with
``rready`` high.

The run plans its groups in one of two ways:

* By default a group is planned only after the previous one is allocated, on
  the channel of its half with the fewest lines not yet commanded, and only
  while that channel has 8 or fewer.
* With ``+ahead=16`` each half plans groups for its four channels in turn and
  keeps at least two waiting on each. In each cycle the scheduler offers the
  oldest waiting line whose channel holds fewer than 16 allocated lines without
  a data read, as one with a 16-entry read queue on each channel would. The run
  fails if a channel with room in its queue had no line waiting, or if neither
  a read queue nor a slot queue filled.

A check read goes as soon as every line of its group is allocated. While the
half's allocations are refused, its tag may wait for the rest of the group
until 50 cycles after the first allocation of its lines (``+check_wait``), and
is then sent for the lines allocated so far. The rest get a check read of
their own. ``+check_wait=0`` sends the tag at the first refusal. The workload's
own scheduler always waits for the whole group, so every run except
``test=backpressure`` fails when a group's allocations span more than the
check wait. That span is 7 cycles in ``test=workload`` and 249 under
backpressure. The backpressure run therefore holds check tags longer than the
interface's rule allows and never sends a partial one, which is a known
weakness of that run.

We ran it in the simulator on seeds 1 to 8 with ``+ahead=16`` and on seeds 1
to 4 without (lines per 1000 cycles, both ports):

==========  ======  ==============  ===============
planner     window  check wait 0    check wait 50
==========  ======  ==============  ===============
ahead 16    1       888 to 889      888 to 889
ahead 16    4       793 to 889      888 to 889
ahead 16    8       765 to 807      888 to 889
default     4       888 to 889      888 to 889
default     8       873 to 880      888 to 889
default     16      865 to 870      888
default     32      825 to 847      835 to 852
==========  ======  ==============  ===============

With the tag sent at the first refusal, a refused allocation splits the check
read of every group being allocated (up to 1,102 of 2,747 check reads with
``+ahead=16``). Each split costs its channel a burst, and its lines wait longer
for their check words and hold their slots longer, so more allocations are
refused. With ``+ahead=16`` and a window of 4 a wait of 25 cycles gave 887 on
seed 5, and every wait from 30 to 300 cycles gave the same figures with no
split check read. With 50 cycles or more no check tag waited longer than 31
cycles, so we chose 50, the smallest multiple of 25 that holds. The default
planner with a window of 4 had no refused allocation on seeds 1 to 40, whose
read latencies span 31 to 45 cycles, so its rate of 888 to 889 does not depend
on the check wait.

The rate with a window of 32 is a listed miss, so ``make check-rate-reorder``
fails until the slot release is changed. Slots are freed in order from the head
of the queue, so a line whose read was passed holds every younger slot of its
half, the 128 slots fill and allocations wait. Check tags there waited up to 56
cycles, and the 50-cycle bound still split up to 3 check reads a run.

Reset test map
--------------

The design has two reset pins. ``core_rst_n`` reaches every core register of
the top through its synchronizer and two stages, each partition through its
own ``core_rst_n`` pin, and each lane through the partition's reset
synchronizer on the lane's ``rclk``. ``apb_rst_n`` reaches only the APB
slave. A lane has no reset of its own (interface specification, Resets), so
it is tested through the partition's reset. "Together" means both pins
asserted at once. The minimum lengths are 48 ``core_clk`` cycles of 937 ps
and 4 ``apb_clk`` cycles of 10 ns.

Every run below has seed 0, and runs marked "partition" are those of the
partition's bench. The last column gives what fails when the design gets the
case wrong, by the bench's task or the start of its message.

========================  ==============================  ======================================================
case                      run                             fails on
========================  ==============================  ======================================================
alone: core               ``test=reset_core``             ``reset_step``: a scheduler ready or ``rvalid`` high
                                                          from the fourth cycle of the reset; ``expect_cleared``
                                                          after it; "APB write of CHAN_CFG[3] during core reset
                                                          did not end with pslverr", the same for a read of
                                                          ``CE_CNT[0]``; "ID during core reset reads"
alone: APB                ``test=reset_apb``              "apb_pready not low during APB reset" from its third
                                                          cycle; "APB reset in cycle k of a write left
                                                          DROP_CNT[7] at" neither the old nor the new value;
                                                          "CHAN_CFG[2] after APB reset"; the core traffic around
                                                          it, each line compared with the model
alone: partition          ``test=restart``,               "tag_ready 1 while the channel is closed"; "channel
                          ``test=reset_sweep``            open N cycles after its lanes went quiet" under 64, or
                          (partition)                     still closed after 200; "in reset:" for any control
                                                          output high from the first edge that samples the reset
alone: lane               none: a lane has no reset of    tested through the partition's reset; ``test=restart``
                          its own                         (partition) stops each lane's ``rclk`` over it:
                                                          "channel opens N cycles after lane 0 restarts but M
                                                          after lane 1"
mid-traffic: core         ``test=reset_core``,            as alone; each line released after the reset compared
                          ``test=reset_beat`` (32         with the model, which drops the lines in flight;
                          resets)                         "axiH_rvalid high during core reset" after its third
                                                          cycle
mid-traffic: APB          ``test=reset_apb``,             as alone, with a mailbox access in flight and the core
                          ``test=reset_first``            traffic running
mid-traffic: partition    ``test=reset_sweep``            "in reset:"; a ``wr_valid``, ``wr_ecc_valid`` or
                          (partition)                     ``chk_valid`` of a lost line after the reset
                                                          ("wr_valid with no data line expected" and the like);
                                                          the lines after the reopening compared. Fails on the
                                                          design, see below
mid-traffic: lane         ``test=reset_beat``,            untagged bursts on every lane through the reset:
                          ``test=reset_sweep``            "channel N opened M cycles after core reset, before
                          (partition)                     its quiet time" (under 62 cycles after the last mark);
                                                          ``DROP_CNT`` not 0 after the sweep
mid-traffic: together     ``test=reset_core`` (core       as for each alone; "DROP_CNT[7] reads ... after a core
                          traffic),                       reset ... with the APB reset"
                          ``test=reset_mailbox`` (a
                          write in flight)
first cycle: core         ``test=reset_first``,           an allocation offered on each half through the
                          ``test=reset_core`` (three      release: "sched_alloc_ready ... before its fifth edge"
                          resets)                         (high up to three cycles after the release, in every
                                                          run) and "five cycles after core reset"; tags offered
                                                          in the first four cycles: "channel N tag ready high in
                                                          cycle M after core reset"; the allocated lines
                                                          released with their data. The APB write and read
                                                          started at the release fail only on a wrong value
                                                          without ``pslverr``
first cycle: APB          ``test=reset_first``            setup phase at rising edge 1, 2, 3 or 4 after the
                                                          release, for a write of ``DROP_CNT[7]`` and reads of
                                                          ``CHAN_CFG[5]`` and ``ID``: "apb_pready high at edge N
                                                          after the APB reset ended" for edge 1 or 2;
                                                          ``pslverr``; a wrong read or read-back; "not served 30
                                                          cycles after its setup phase"
first cycle: partition    ``test=reset_sweep``            a grant and a lookup of a lost slot in every reset
                          (partition)                     cycle and the first after it: "grant with no undrained
                                                          word showed chk_dvalid", "lookup of slot N: lk_hit 1,
                                                          expected 0"; ``tag_ready`` high before the channel
                                                          opens
first cycle: lane         ``test=reset_beat``,            marks in the lanes' first cycles after their
                          ``test=reset_sweep``            synchronizers release (in the partition's run an
                          (partition)                     untagged burst starting 2 to 7 cycles after the reset
                                                          ends): the quiet-time checks above; "N drops seen, M
                                                          expected"
first cycle: together     ``test=reset_first``,           an ``ID`` read with its setup phase at the end of the
                          ``test=reset_start +both``      APB reset, while the core is in reset: ``apb_pready``
                                                          at edge 1 or 2, ``pslverr`` or a wrong value; then the
                                                          core's first-cycle checks
minimum: core alone       ``test=reset_first``,           as alone and first cycle
                          ``test=reset_mailbox`` (48.0
                          periods); ``test=reset_core``
                          (48 rising edges in 47.1 to
                          48.9 periods)
minimum: APB alone        ``test=reset_apb``,             as alone and first cycle
                          ``test=reset_first`` (4.0
                          periods, falling edge to
                          falling edge)
minimum: together         ``test=reset_first``,           as above; for ``check-reset-x``, "FAIL <output>: X or
                          ``test=reset_mailbox``,         Z" on a control output in the 300 ``core_clk`` and 30
                          ``test=reset_start +both``      ``apb_clk`` cycles after the release
                          (48.0 periods and 40 ns from
                          one instant); ``make
                          check-reset-x`` (48.1 periods
                          and 45.1 ns)
minimum: partition        ``test=restart``,               as alone; the lanes' synchronizers see the reset at
                          ``test=reset_sweep`` (48.0      that length
                          periods), ``test=lines``
                          (48.5), all partition
random start: core        ``test=reset_start``, ``make    the core's first-cycle checks with the APB side still
                          check-reset-start``             unreset; then ``expect_cleared``, ``STATUS`` and the
                                                          traffic compared
random start: APB         ``test=reset_start``, ``make    an ``ID`` read and a ``DROP_CNT[7]`` write with their
                          check-reset-start``             setup phases at the end of the APB reset, as in the
                                                          first-cycle row
random start: together    ``test=reset_start +both``,     as above
                          ``make check-reset-start``,
                          ``make check-reset-x`` (from
                          X)
random start: partition   ``make check-reset-start``:     their checks, after a first reset of 48.5 periods from
and lanes                 ``test=restart`` and            the random start
                          ``test=lines`` (partition)
each cycle: APB           ``test=reset_apb``              the APB reset in each ``apb_clk`` cycle of a mailbox
                                                          write and of a read: as alone
each cycle: core          ``test=reset_mailbox``;         the core reset in each of 75 ``core_clk`` cycles of a
                          ``test=reset_apb``              write: "never completed", "completed without pslverr"
                                                          more than an ``apb_clk`` cycle after the reset fell,
                                                          "DROP_CNT[7] reads ... after a core reset" (a write
                                                          done after the reset); in a read, each of the 21
                                                          cycles before its last 7 and every fifth cycle before
                                                          them: a wrong value without ``pslverr``
each cycle: partition     ``test=reset_sweep``            the partition's reset with its first edge in each of
and lanes                 (partition),                    the 40 cycles after a data tag, through the lanes'
                          ``test=reset_beat``             writes, the pointer crossing and the outputs; the
                                                          top's release at 32 points a quarter period apart
                                                          across a burst: as mid-traffic
each cycle: together      ``test=reset_mailbox``          both resets in each ``core_clk`` cycle of a write:
                                                          "DROP_CNT[7] reads ...", "first access after an APB
                                                          reset ... ended with pslverr"
========================  ==============================  ======================================================

Each case of ``make check-reset-faults`` ended in BENCH FAIL with the error
it names; the first error of each was::

    ERROR cycle 1072: read of CHAN_CFG[5] with its setup phase 0 cycles after the APB reset: read 00000001, expected 00000000
    ERROR cycle 65: sched_alloc_ready 11 5 cycles after core reset, before its fifth edge
    ERROR cycle 373: DROP_CNT[7] reads 00000000 after a core reset 0 cycles into a write, expected the write kept
    ERROR cycle 207: read of ID after the APB reset alone from the start state: read 524f4201, expected 524f4200
    ERROR cycle 79: read of ID as both resets end from the start state: read 524f4201 with pslverr 0, expected 524f4200
    ERROR cycle 211: lookup of slot 6: lk_hit 0, expected 1

Output registers in reset
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``test=reset_sweep`` the reset whose first edge comes 28 cycles after the
data tag meets beat 0 of the line, and the one 31 cycles after it meets
beat 3. In ``rob_chan_out`` the loads of ``line_slot_q`` and ``ecc_q`` on
``data_beat`` are gated by the reset, as ``wr_valid`` is, so a beat that
meets the reset edge leaves the slot and the check word as they were.
Without that gate the run fails on the bench's rule for ``wr_slot`` and
``wr_ecc``::

    ERROR cycle 6137: wr_slot moved from 16 to 50 with no data beat in reset
    ERROR cycle 6856: wr_ecc moved from 526d4f9affb24091 to fbdcb4964460fb71 with wr_ecc_valid low in reset

The run passes in the simulator, with the partition's other four runs and
the top's twelve, and in the partition's whole sign-off run with the
release bars on C6 (bench, coverage, mutants and gate-level simulation).

Weaknesses
~~~~~~~~~~

These were found in the runs that existed before the map and are left as
they are:

* ``test=reset_core`` releases ``apb_rst_n`` in its minimum APB reset and in
  "both resets together" at the fourth rising edge of ``apb_clk``, in the
  same time step, so the reset lasts 3 to 4 periods and its release races
  that edge. ``sweep_read_reset`` and the APB accesses inside a core reset
  release ``core_rst_n`` at a ``core_clk`` edge in the same way, and the
  first two steps of ``test=reset_beat`` last 47.7 and 47.95 periods, the
  first released at an edge. The new runs keep exact lengths and release
  between edges.
* ``reset_step`` holds the scheduler readies and ``rvalid`` low only from the
  fourth cycle of a core reset, and ``port_step`` takes a beat up to three
  cycles in, although the stages assert at once and the output registers
  reset at the first ``core_clk`` edge of the reset (a probe found them all
  low after that edge in the 43 core resets of ``test=reset_core``,
  ``test=reset_beat`` and ``test=reset_first``).
* The APB access that ``after_core_reset`` starts at the end of a core reset
  passes with ``pslverr``, or with a read of 0 or of the written value, so it
  shows little beyond completion. The APB side sees the release two
  ``apb_clk`` cycles late, and the interface specification does not say what
  such an access returns.
* The first access after an APB reset had its setup phase at the second
  rising edge after the release, the core reset stepped through a mailbox
  write every 8 core cycles, and nothing held ``sched_alloc_ready`` low before
  the fifth edge. ``test=reset_first``, ``test=reset_mailbox`` and
  ``reset_step`` cover these now.
* In a trial of ``test=reset_start`` without the power-up pulse on
  ``test_mode``, from a two-state random start, the RTL's assertions failed
  at the first ``core_clk`` edge (218 failures in four draws of both
  variants, all at 937 ps). A reset stage whose input starts low keeps a
  random 1 until that edge, because the RTL models its clear on the falling
  edge only, and the partitions and halves behind it see no reset there. A
  flop's clear acts on the level, so this is an effect of the model, and the
  start-state runs keep the pulse, as every run does.

The sign-off's bench check passed on both levels with the stricter
``reset_step`` (the twelve runs took 36.4 s of simulation at the top, on a
loaded machine). We ran its coverage check on both levels with the new runs.
At the top the four new runs passed in its Verilator build (1.9 s for
``test=reset_first``, 5.1 s for ``test=reset_mailbox`` and 1.2 s for each
start-state run), and coverage stays at 99.8% of lines and 98.9% of
branches. The partition's coverage check passes with ``test=reset_sweep``
(whole run on C6).

Not run: the top's whole sign-off run with these runs, so its mutation and
gate-level checks have not seen them. The random start was run only under the simulator's two-state
start; the sign-off's own runs start the RTL from the initial values of its
Verilator build.

Proofs
------

Two survivors of the mutation check change no output as long as the ports
keep to the interface. Each proof compares the RTL with a mutated copy that
the script makes from it, under the rule that the argument rests on, by
k-induction. Each must also fail once that rule is dropped, in a bounded run
long enough to open a lane.

=================  ==========================================  ==============  ============
proof              rule                                        with the rule   without it
=================  ==========================================  ==============  ============
``apb_setup``      APB3 master: a setup phase lasts one        PASS            FAIL
                   cycle, an access phase holds until
                   ``apb_pready``
``lane_pair``      a marked run on ``lane_rvalid`` has an      PASS            FAIL
                   even length
=================  ==========================================  ==============  ============

The proofs are rerun with ``tests/formal/run.sh build/formal``, and the
cases without the rule with ``tests/formal/run.sh build/formal_bad bad``.

Mutation results
----------------

We ran the sign-off's coverage and mutation checks on both levels with the
benches above (draw "all" and the control draw, default seed). The draw is
the same as before the new tests, since the RTL is unchanged.

========  ===================  ===============  ===============  =======================
level     draw                 before           now              bar
========  ===================  ===============  ===============  =======================
rob_top   all                  26 of 30         27 of 30         26 of 30 (85%)
rob_top   control              20 of 20         20 of 20         14 of 20 (70%)
rob_chan  all                  26 of 30         28 of 30         26 of 30 (85%)
rob_chan  control              18 of 20         19 of 20         14 of 20 (70%)
========  ===================  ===============  ===============  =======================

One more mutant of the partition's draw is proved equivalent by the
sign-off. The partition's bench counts only outside a release. By the top's
bench alone the partition stays at 26 of 30 and 18 of 20, which still meets
both bars. Coverage stays at 99.8% of lines and 98.9% of branches for the
top, and at 100% and 99.2% for the partition.

The new tests caught these mutants:

========  ======  ====================================================  ==========================
level     number  change                                                caught by
========  ======  ====================================================  ==========================
rob_top   0       bit 0 of ``slot_q[3]`` stuck at 0 in ``same_free``    ``test=directed``
                  of ``u_chan_6.u_chk_buf``
rob_chan  10      ``u_lane1_rst_sync.sync_q1`` stuck at 1               ``test=restart``
rob_chan  17      ``ecc_q`` loaded on every data beat                   ``test=restart``,
                                                                        ``test=lines``
rob_chan  109     ``u_lane0_rst_sync`` bypass stuck at 0 in test mode   ``test=scan_reset``
========  ======  ====================================================  ==========================

Survivors
---------

Six mutants survive, three at each level. None of them changes an output as
long as the ports keep to the interface specification, or the specification
leaves the changed choice free.

**rob_top 16**, bit 3 of the reset value of ``g_phase[0].offset``. The copy of
``CHAN_CFG[0]`` beside partition 0 then gives lane 1 a beat offset of 1 while
the partition's reset is asserted and for one core cycle after it, and
``CHAN_CFG`` itself is 0 after every core reset. The lane uses its offset only
when it writes a marked word into its elastic buffer. It takes no marked word
before it has left reset through its own synchronizer (2 lane cycles) and
counted ``QUIET_CYCLES`` (64) quiet cycles, 66 lane cycles in all, while the
offset is back to 0 at the lane one core cycle and two lane cycles after the
reset ends. The lane clock would have to run more than sixty times faster
than ``core_clk`` for the wrong offset to reach a word, far from the 1.067 GHz
of the interface. No proof was run, because it needs a bound on
the ratio of two unrelated clocks.

**rob_top 20**, ``apb_penable`` stuck at 1 in the slave's start condition.
The start then differs only in a cycle with ``apb_psel`` high, ``apb_penable``
low and ``apb_pready`` high. The slave raises ``apb_pready`` for one cycle,
after it has sampled a setup phase or an access phase that still waits, so an
APB3 master is always in an access phase when it sees ``apb_pready``. Proof
``apb_setup`` shows the slave and the mutant equal at every output under that
rule, through APB and core resets. A master that stretches its setup phase
tells them apart, and the proof fails without the rule.

**rob_top 24 and rob_chan 22**, the "after the freed entry" compare of the
check buffer. When a word is freed, the next word of the same slot in age
takes over the lookups. Both mutants drop some entries from the set after
the freed one, which changes the choice only when three or more words of one
slot wait in one buffer as the oldest is freed. The buffer then answers with
the newest of them instead of the middle one, and still with exactly one word
of the slot. A correct scheduler sends one check word for each allocation of a
slot, and a slot is freed only after its word has drained, so a buffer never
holds two words of one slot. For duplicate check words, the interface
specification (Outcomes where requests meet) leaves free which word a line is
checked against. A test that failed on these mutants would also fail a design
that meets the specification. No proof was run.

**rob_chan 28**, the clock of the gate of row 0 of lane 1's elastic buffer
inverted. The row then takes its word at the falling edge of ``rclk``, half a
lane cycle before the rising edge at which the RTL takes the same word,
because the enable and the data come from flops of the rising edge and the
gate's latch now passes the enable during the high phase. The core side reads a row
only while the row's burst is visible and not yet read out. The row is
written again only by the burst six bursts later, which can coincide with a
read of the row only when the lane holds more than ``EB_DEPTH`` (six bursts),
that is, when its buffer overflows. No proof was run, because the argument
spans the lane clock and ``core_clk``.

**rob_chan 104**, ``pair_high_q`` inverted in every cycle without a pair
start. The register is read only in the cycle after a pair start, in which the
second group of the pair is written, so the mutant changes an output only if
a marked cycle follows one that was not a pair start without being its second
group. That needs a marked run of odd length on ``lane_rvalid``, a framing
error that the interface specification (Lane capture) excludes. The mutant
also changes ``buf_wrow`` in cycles without a write, which the elastic buffer
ignores. Proof ``lane_pair`` shows the lane and the mutant equal under the
framing rule, and it fails without the rule.
