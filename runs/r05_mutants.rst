Mutants of the top-level bench
==============================

The first draw (commit ba2a8a2, with ``rob_release`` edited while it ran)
caught 23 of 30 mutants over all modules, below the bar of 26. The bench
then gained four cases written from the specification (commit ae78239): two
different check words for one slot in one partition, with the pick swept
around their drains; a lane buffer overflowing into STATUS; three channels'
check reservations coming back together, which shows an unfair drain; and a
core reset swept over the cycles of a mailbox read. On scratch copies of
the RTL each of the four caught its mutant.

The draw at commit 0e557db::

    all      26 of 30 caught (86.7%)
    control  20 of 20 caught

The four survivors, and why no test at the ports reaches them:

* ``rob_chk_buf.v:88``, ``:89``, ``:90``: the flag that marks the oldest
  entry of a slot in a check buffer. A lost or misplaced flag only changes
  which of a slot's own words a lookup returns once the older word is
  already in ``u_xchk``, and the specification leaves that choice free.
  The case with two different words, which runs on channel 1, caught
  ``:88`` on a scratch copy with the mutant in every partition, yet the
  draw's copy in ``u_chan_1`` survived; the cause has not been found and is
  listed as a weakness of the bench.
* ``rob_apb.v:36`` (``apb_penable`` stuck at 1 in the start condition):
  under legal APB3 timing ``apb_pready`` is never high in a setup phase, so
  the start condition does not change.

Adding the reset stages (commit 25a64c5) changed the draw: at commit
0333fca the top's bench caught 25 of 30, and the miss is listed as pending.
