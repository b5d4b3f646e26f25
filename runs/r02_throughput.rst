Sustained workload below 888
============================

The first runs of the top-level bench on the whole RTL (commit 56336b3)
gave::

    FIGURE axi0_lines_per_kcycle 888
    FIGURE axi1_lines_per_kcycle 820
    TAGREADY cycles with a tag waiting and its ready low, channels 0 to 7: 0 0 0 0 484 7 760 231

The channels of half 1 had round trips of 40 to 42 cycles. Their check
reservation turned over in 59 to 80 cycles on average and 92 at worst,
against one check burst per 36 cycles, so two reserved bursts (16 words)
held check tags back, and the usable tag queue (13 of 16 entries) was short
at that round trip. The bench passed at 888 with round trips up to 38.

A second cause came with the check buffer move: the drain never granted a
channel in two consecutive cycles, because its pending flag could not yet
show the grant in flight, so a lone channel drained every other cycle
(794 and 805 lines per 1000 cycles).

Fix (commit a9d0523): the tag queue has 20 entries, the check buffer 32
words and the reservation allows 32; a channel may be granted in
consecutive cycles, and the reservation is released on each drained word
rather than on each grant.

The workload run then gave, over a window of 10,800 cycles::

    WINDOW axi0 9600 lines in 10800 cycles
    WINDOW axi1 9599 lines in 10800 cycles
    TAGREADY cycles with a tag waiting and its ready low, channels 0 to 7: 0 0 0 0 0 0 0 0

and signoff's bench check reads ``bench_axi0_lines_per_kcycle=888`` and
``bench_axi1_lines_per_kcycle=888`` (commit ba2a8a2).
