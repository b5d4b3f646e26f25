Design review
=============

The plan was reviewed before any design work by reading alone, by reviewers
who were given only the requirements and the plan. Each finding below is a
concrete case that broke the plan, with the change we made and the test or
run that covers it. A second reading of the plan and the requirements added
cases S1 to S3. No requirement was eased.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A check burst that trails its eight lines delivers two words a cycle
       into a received-check SRAM that takes one; the last word was present
       4 cycles late, and with a second channel's burst in the same cycles
       round robin pushed it to 21 cycles.
     - serious
     - Check present is set from the partition's report as soon as a word
       enters its check buffer; the read stage takes the word from the
       buffer until ``u_xchk`` holds it, and each half drains one word a
       cycle.
     - bench ``test=directed`` (trailing check bursts on two channels);
       latency report of ``test=workload``
   * - R2
     - An allocation for an ID in the cycle its only line was picked was
       linked behind a slot already passing ID head, so it never became ID
       head and the half deadlocked when full. A stale youngest-slot entry
       after slot reuse linked an ID behind another ID's line.
     - serious
     - RID per slot in flops. The youngest-slot entry is cleared when its
       slot is picked. An allocation with no valid entry, or whose entry is
       picked in that cycle, becomes ID head at once.
     - Murphi model of the pick pipeline (doc/model.rst); bench
       ``test=directed`` (allocation in the retire cycle) and ``test=random``
       (64 IDs over slot wraps); assertion of one ID head per ID in
       ``rob_slot_queue``
   * - R3
     - With ``rclk`` drifting across the ``core_clk`` edge a synchronized
       pointer can hold for a cycle and step by two. A line started on beat
       0 alone found beat 1 missing.
     - serious
     - A line starts only when all four beats of both lanes are visible, and
       never stalls once started.
     - bench ``test=phase`` (rclk phase swept across the core_clk edge);
       assertions of one writer per macro a cycle and four consecutive
       beats a line
   * - R4
     - A core reset while a strobe clock was stopped left that lane's write
       pointer stale, and when the clock started the core side saw words
       that no tag expected.
     - serious
     - Each lane returns a synchronized reset-done flag, which the core side
       must see low and then high. The channel stays closed until both lanes
       are done, and the read pointer is then loaded from the synchronized
       write pointer.
     - bench ``test=reset_core``
   * - R5
     - A core reset in mid-traffic let each lane leave reset at a different
       beat of a gapless burst stream. Framing stayed off and the half
       deadlocked.
     - serious
     - A lane opens only after ``lane_rvalid`` has been low for 64 cycles,
       longer than any read in flight; framing starts at the next marked
       word. A burst that finds no tag is dropped and counted.
     - bench ``test=reset_beat`` (reset released over the beats of a
       burst, lanes at independent phases)
   * - R6
     - A half needs 36 tags in 36 cycles at full load and the plan had one tag
       lane a half; a full check buffer also held up data tags.
     - serious
     - One tag lane for each channel, with separate data and check readies.
       The check reservation is kept in the top and sized for the round trip
       and the drain.
     - bench ``test=workload`` (ready-low cycles counted, lines per 9 cycles
       on each port)
   * - R7
     - ``rready`` arrives 420 ps into the cycle. The slot was freed at the
       pick, before its SRAMs were read, so under a long stall with a full
       queue the slot was reallocated and the held read returned another
       line.
     - serious
     - The pick and every later stage stall together on a registered
       enable. A slot is freed only after its line has left the stage that
       registers the SRAM outputs.
     - bench ``test=backpressure``; Murphi model of the pick pipeline
   * - R8
     - 4,100 scan flops take 1,500 of the 2,800 um2 that a 100 x 50 um
       outline holds at 56%.
     - serious
     - Partition outline from the flop count and the first synthesis.
     - first synthesis area; CI floorplan check
   * - R9
     - Eleven macros packed in 130 um draw 4.8 W/mm2 under one 50 um bump
       cell, too much for the top's 2% IR share.
     - serious
     - SRAMs spread along each half about one every 40 um; straps fed under
       every bump.
     - static IR of the placed top: 1.0% and 1.1% without the SRAMs' and
       partitions' power (an estimate); sign-off IR not run yet
   * - R10
     - In a 125 um top the band between partitions and SRAMs held about 570
       east-west wires against about 1,000 needed.
     - serious
     - Band sized from the wire count (about 40 um), M6 used over the SRAMs,
       top about 150 um tall.
     - global route of the placed top ran; its overflow is not read yet
   * - R11
     - Reserved DFI tracks are 192 nm apart, so a stock 0.288 um M6 strap
       covers a reserved track.
     - minor
     - Partition M6 supply lines are minimum-width wires on free tracks.
     - CI floorplan check
   * - R12
     - When a check burst completes eight lines at once, the port releases
       one a cycle, so the later lines of the group cannot meet 13 cycles.
     - conflict in the requirements, recorded
     - The specification states the bound with the number of lines ahead.
     - latency report of ``test=workload`` and ``test=directed``
   * - S1
     - At 8533 a BL32 read returns in bank-group mode as two 16-beat halves 4
       cycles apart, interleaved with another read (A0 A1 B0 B1 A2 A3 B2
       B3). Counting four words a burst gave both lines mixed data.
     - serious
     - Each lane sorts its groups into bursts by the 4-cycle rule in the
       ``rclk`` domain before the buffer. The buffer depth rose to 24 words,
       the top of the accepted range, and its pointers use a 12-state
       Johnson code.
     - bench ``test=directed`` and ``test=workload`` (interleaved bursts)
   * - S2
     - With a non-zero beat offset, marking every word that holds data made
       back-to-back bursts look like one, and marking four words a burst
       lost the word that the offset reaches into.
     - serious
     - ``lane_rvalid`` marks exactly the word that holds the first beat of
       each 8-beat group, and the block always samples the next word for the
       group's remaining beats.
     - bench ``test=directed`` (offsets 2, 3 and 7)
   * - S3
     - 64 check words arriving in 8 cycles on one half against a staging of
       32 entries left the oldest line's word 25 cycles in its partition
       while the port was idle.
     - serious
     - Each channel's check buffer holds its 16 reserved words, every word
       it can have outstanding, so no word waits for room; the read stage
       looks the slot up in the half's four check buffers while it reads
       ``u_xchk``.
     - bench ``test=directed`` (64 words in 8 cycles, one ID)

Later changes
-------------

The partition's ``cfg_phase`` input replaces a phase counter inside the
partition, since the partition is one hardened block placed eight times and
cannot know its channel number.

The first synthesis put a 64-word staging buffer in each half at about
21,000 cells. The received check words now stay in the partitions' check
buffers, where the requirements place them, and the top's read stage looks
them up there (interface specification, Received check words). The
lookup answers in the same cycle as ``u_xchk``, so the latency is unchanged.

The sustained workload at a 40 to 42-cycle round trip showed that two
reserved check bursts and a 16-entry tag queue held tags back; the tag queue
now has 20 entries and each check buffer 32 words (runs, record r02).

The core reset reaches the partitions, the halves and the register file
through two stages that assert with the synchronizer and release one edge
each, so that no hop spans the die and no core register runs from its
start value while the reset is asserted (runs, records r03 and r07).
