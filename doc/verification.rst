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

The top's bench runs twelve times. The timing and register rules it checks
are those of the interface specification.

=====================================  ======================================================
run                                    what it exercises
=====================================  ======================================================
``test=workload``                      steady traffic on all channels at random beat offsets;
                                       gives the throughput figure and the latency histogram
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
=====================================  ======================================================

Beyond the interface specification, the partition's bench holds ``wr_slot``
and ``wr_ecc_slot`` to their value except in cycles with ``wr_valid`` high,
and ``wr_ecc`` except in cycles with ``wr_ecc_valid`` high. These registers
load only with their line, and a consumer may sample them in any cycle.

Two further runs of the top's bench stay outside the sign-off, which takes
twelve runs at most. ``make check-slot-reuse`` runs the case of a slot given
out again while its old check word waits in a partition, and
``make check-latency`` runs every sign-off run with the latency monitor.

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
