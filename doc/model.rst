Models of per-ID ordering
=========================

Per-ID ordering is checked on two Murphi models of one half, run with rumur.
``model/rob_messages.m`` follows the messages between the scheduler, the
channels and the queue, in any order that the ports allow.
``model/rob_pick.m`` follows the slot queue, the pick and the release pipeline
cycle by cycle. Each model has a constant ``FAULT``. At 0 it describes the
design and must pass, and every other value plants one known fault that the
checker must find.

``make -C model model`` builds and runs both models at ``FAULT`` 0 and fails
if either finds an error. ``make -C model model-faults`` runs every fault
setting and fails unless each one ends in a counterexample. Output goes to
``build/model`` (``BUILD=`` moves it), and ``THREADS`` sets the verifier
threads (4 by default). Neither target is run in CI.

Message model
-------------

The model holds 4 slots, 2 IDs (a scalarset), 2 channels (a scalarset) with
2 tag queue entries each, and check bursts of 2 words. The scheduler
allocates at the tail with an ID, sends one data tag and one check word for
every line on any channel with room, and may put two lines in one check tag
when their word positions differ. Each channel returns its bursts in tag
order, in any order against the other channel. A burst with no tag may
arrive on a channel whose tag queue is empty and is dropped. The release
takes the oldest eligible slot from the head. Its line is then read, and the
head frees released slots whose reads are done.

The checks are:

* a data return or check word for a slot that is not waiting for it is an
  error,
* a line is read only from the slot that still holds it (ownership),
* a read line carries its own data and check word,
* a line is never released ahead of an older line of its ID,
* every ID with unreleased slots has exactly one ID head,
* from every state the half can drain to empty (``liveness``), and no state
  is stuck (deadlock detection).

To keep the run under five minutes we made two cuts:

* Only one released line is read at a time. Overlapping reads are covered by
  the pick model.
* The check word position of a line follows the parity of its slot. With a
  free position for every allocation the 4-slot model grows past 27 million
  states without finishing. We ran the free-position model at 3 slots
  instead (358,047 states, 17 s, no error).

The model leaves out the check reservation and staging, tag queue
back-pressure beyond the 2 entries, the lane buffers, timing, and the
protocol counters.

Pick model
----------

The model holds 4 slots and 2 IDs. Each slot has valid, data present, check
present, ID head, released, done, RID and a successor link with its own
valid bit. The half keeps the youngest slot of each ID, the head and tail
pointers, the release registers and one skid entry. One rule is one
``core_clk`` cycle, with these inputs:

* an allocation request with its ID, or none,
* one line of an allocated slot becoming present, or none,
* ``rready``.

The release registers are named after the stage that works on the line.

========  =============================  ==================================
register  holds the line of              notes
========  =============================  ==================================
in_s      stage S (the P register)       SRAM address
in_d      stage D (the SRAM outputs)     re-read while ``adv`` is low
in_c      stage C (the D register)       slot ``done`` set on entry
in_o      stage O (the C register)
out       the R channel register         ``rvalid``
skid      the skid entry                 ``adv`` is its registered empty flag
========  =============================  ==================================

The pick runs only while ``adv`` is high. It takes the oldest eligible slot
from the head, marks it released, hands ID head to its successor and clears
the ID's youngest entry if the picked slot is that entry. An allocation
reads the youngest table as it stood before the cycle. The new slot is ID
head when the entry is empty or names the slot that is picked in this cycle,
and is linked behind that slot otherwise. The queue head frees one released
and done slot a cycle. The line is offered on ``out`` five cycles after its
pick when nothing stalls.

Data and check word arrive together in this model, because their order
against each other is already covered by the message model. A line whose
slot is written while the line is in S or D is marked corrupt.

The checks are:

* every ID with unreleased slots has exactly one ID head,
* a picked line has no older unreleased line of its ID,
* the slot of the line in S is still allocated and released (no slot freed
  before its read),
* a line accepted on the R channel was not overwritten in the SRAMs,
* from every state the half can drain to empty once lines are present and
  ``rready`` is high (``liveness``), and no state is stuck.

The model leaves out the SRAM contents, correction and ``rresp``, the
staging lookup, the protocol counters, reset, and latency.

Results
-------

The shipped settings pass. The times are for the whole run, and the liveness
proof takes most of them.

============  ===========  ===========  ==========  ==========
model         states       rules fired  4 threads   1 thread
============  ===========  ===========  ==========  ==========
rob_messages  1,904,204    7,901,888    123 s       202 s
rob_pick      1,047,808    13,868,448   59 s        116 s
============  ===========  ===========  ==========  ==========

Every fault setting ends in a counterexample. The states column counts the
states explored before the error, which depends on the thread count.

=================  ===================================  ============  ========
setting            fault                                found by      states
=================  ===================================  ============  ========
rob_messages 1     a burst with no tag takes a          own data      15,260
                   pending tag                          check
rob_messages 2     slot freed at release                ownership     12,325
rob_messages 3     release ignores ID head              ID order      7,709
rob_messages 4     check tags wait for a full group     deadlock      15,831
rob_pick 1         R2: allocation linked behind a       one ID head   26
                   slot picked in the same cycle
rob_pick 2         R7: slot freed at the pick           freed before  21,257
                                                        read
rob_pick 3         slot freed when its line leaves S    own data      380,841
                                                        check
rob_pick 4         pick not held by ``adv``             deadlock      297,715
rob_pick 5         pick ignores ID head                 ID order      110
=================  ===================================  ============  ========

The make target runs with deadlock detection on, which finds the two
deadlocks in a few seconds each. We also ran both fourth settings once with
deadlock detection off, to see the liveness property fail on its own.
``everything can drain`` failed for rob_messages 4 after 2,008,518 states
(209 s), and ``every allocated line can be released`` failed for rob_pick 4
after 3,918,840 states (912 s).

Counterexamples
---------------

Each trace below is the shortest that the checker found. Every one becomes a
testbench case.

#. rob_pick 1 (R2). Cycle 1 allocates ID 0 into slot 0. Cycle 2 allocates
   ID 1 into slot 1 while slot 0 becomes present. Cycle 3 picks slot 0 and
   allocates ID 0 into slot 2. The faulty allocation links slot 2 behind
   slot 0, which is released in the same edge, so ID 0 is left with no ID
   head and slot 2 is never picked. The bench case allocates an ID in the
   exact cycle in which its only unreleased line is picked, and checks that
   the new line is released.
#. rob_pick 2 (R7). ID 0 is allocated every cycle with ``rready`` low, and
   each line becomes present one cycle after its allocation. Slots 0 to 3
   are picked back to back, the skid fills and ``adv`` drops, and the head
   frees slot 1 while its line still sits in S. The bench case holds
   ``rready`` low over a burst of back-to-back picks with a full queue and
   checks that ``sched_alloc_ready`` stays low until the stalled lines have
   left stage D.
#. rob_pick 3. The same pattern with ``rready`` toggling frees slot 0 while
   its line is held in D, reallocates slot 0 and writes the new line, and the
   SRAM re-read hands the new data to the old line. The bench case stalls a
   line in D, completes a new line in its slot behind it, and checks the data
   of both.
#. rob_pick 4. A pick during a stall overwrites the line in S, so that slot
   is released but never done and the head stops. The bench case toggles
   ``rready`` every cycle with eligible lines waiting and checks that every
   allocated line returns.
#. rob_pick 5 and rob_messages 3. Two lines of one ID, where the younger
   becomes present first. The bench case checks that the younger line waits.
#. rob_messages 1. A check tag waits on a channel when a burst with no tag
   arrives. The burst takes the tag and the line is released with a foreign
   check word. The bench case sends an untagged burst on an idle channel and
   checks ``DROP_CNT`` and that the next burst takes the next tag.
#. rob_messages 2. A single line is released and its slot is freed before
   its read. The bench case fills all 128 slots and checks that the slot of
   the released line is not given out before its line is returned.
#. rob_messages 4. All 4 slots are allocated with check words in word
   position 0, so no full check group can be formed and nothing drains. The bench's scheduler must send partial check tags, and one case
   fills the queue this way.

Decisions and open points in the specification
-----------------------------------------------

* A slot is freed once the line's SRAM outputs are registered at the end of
  stage D. Freeing it when they are registered at the end of S corrupts a
  line held in D during a stall, because the SRAMs re-read the address of
  the line in D (rob_pick 3). We set ``done`` when the line enters the D
  register.
* A burst with no tag is safe only when its channel has no tag waiting. With
  a tag waiting it takes that tag, and the lines after it are shifted by
  one, which the block cannot detect (rob_messages 1). We allowed untagged
  bursts on an empty tag queue only.
* A scheduler that waits for every line of a check group can deadlock a
  full queue (rob_messages 4), which the interface's rule for check tags
  (Scheduler) prevents.
* Two outstanding reads of one line need two check tags, because each
  word position of a check tag names one slot.
* "When the half has no unreleased slot of its ID" needs a table of the
  youngest unreleased slot, cleared when that slot is picked. We decided
  that an allocation in the same cycle as that pick writes the entry and
  wins over the clear, and that the allocation compares against the table
  as it stood before the cycle.
* The slot fields in the interface list a successor link but no valid bit
  for it. The pick must know whether a successor exists, so the model keeps
  one (``has_next``). Comparing the picked slot against the youngest entry
  would serve as well.
* "One registered enable taken from the skid buffer" is read as ``adv`` being
  the registered empty flag of the single skid entry. The pick is held
  while ``adv`` is low, or the line in S is overwritten (rob_pick 4).
* ``sched_alloc_ready`` is registered. The model grants an allocation on the
  tail slot's state at the start of the cycle, so a slot freed by the head
  can be given out in the next cycle.
* Data present and check present each become visible in the cycle after
  their event. The pick model merges the two events into one.
