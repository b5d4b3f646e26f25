The register file's typical view, the rate under reordered returns, and runs T33 and T34
========================================================================================

The register file at SS and FF
------------------------------

``fakeregfile_128x64`` has only the kit's typical view (0.70 V, 25 C, a flat
218 ps from clock to output). Both top SDCs had derated its delays by 10%,
and its setup and hold times not at all. The kit's own flops are 1.40 to
1.51 times slower at SS than at TT and 0.71 to 0.76 times as fast at FF
(``DFFHQNx1_ASAP7_75t_L``, clock to QN, across its table), so a read at SS
could take 305 to 330 ps where the view gave 240. The specification's limits
now require a derate of 40% on a cell or macro with only a typical view, and
the lock was copied (commit 589ca84).

Both modes now derate the register file's delays to 1.40 late and 0.60
early, and its setup and hold times to 1.40 (commit c9e6531). In OpenSTA an
early check derate above 1 lengthens a hold time; a small case of one flop
into ``wen_in`` read a hold time of 50 ps before and 70 ps after, and a
setup time of 50 and 70 ps. The placement script's own 10% derate over the
SDC's is gone. The flat timing check now reports the worst path launched
and captured by a register file in each mode and corner, with the full path
in its report, and its new bad case (one register file read at four times
its delay) must fail the launched-setup item.

Before the change the sign-off's constraint check fails on the new limit.
The early run on the synthesized top with the SDCs of commit 589ca84 (10%,
delays only)::

    FAIL  sdc          22 of 24 items passed, 222 s
            fail derate/func: u_half_0.u_data_0.u_mem, u_half_0.u_data_1.u_mem, u_half_0.u_data_2.u_mem and 19 more: derated 10%, with a typical view only (at least 40% each way)
            fail derate/shift: (the same)

Timing closed with the new derates without any change to the layout
scripts. In the flat report the read of ``u_half_0.u_xchk.u_mem`` takes
305.2 ps at SS, 218 ps times 1.40. Worst paths through a register file on
T34 (``make check-flat``, both levels flat, extracted; TT from
``FLAT_SESSIONS="func_typical shift_typical"``)::

    mode   corner  launched setup  captured setup  launched hold  captured hold
    func   SS      +116.6 ps       +37.3 ps        +104.3 ps      +113.6 ps
    func   TT      +259.1 ps       +269.9 ps       +99.0 ps       +65.3 ps
    func   FF      +329.7 ps       +393.0 ps       +96.2 ps       +35.1 ps
    shift  SS      +9179.6 ps      +9054.4 ps      +104.3 ps      +113.6 ps
    shift  TT      +9322.1 ps      +9328.8 ps      +99.0 ps       +65.3 ps
    shift  FF      +9392.7 ps      +9451.5 ps      +96.2 ps       +29.2 ps

The launched setup path at SS runs from ``u_half_0.u_xchk.u_mem`` into the
syndrome register ``u_release.c_syn[39]``; the captured setup path from a
partition's check buffer into ``u_xchk``'s write data; the captured hold
paths into read addresses and write data. Each of these figures rests on the
derated typical view and is an estimate.

A slew miss that the flow did not see
-------------------------------------

T33 is the top built with the new derates and with each partition's power in
the finish stage's drop analysis taken from the sign-off record (13.84 mW on
C6, in place of C4's 14.19 mW, commit 810d948). The sign-off's timing group
on T33 (``--only slack,electrical,corners,sdc``) passed slack (48 of 48) and
corners, and failed electrical::

    fail slew/func/SS: 4 pins over; worst u_chan_7/test_mode 0.3524 ns (at most 0.3034),
         g_phase[0].offset[4]$_DFF_P_/SE 0.3297 ns (at most 0.32)

The flow's ECO works to 270 ps on every pin. Its repair on the routed
layout's extraction left no net over that by its own figures, and after its
reroute its estimate put ``u_chan_7/test_mode`` at 302 ps and none of the
scan enable pins over 270 ps. OpenSTA on the finished top's SPEF read
360.4 ps at ``u_chan_7/test_mode``, 294.2 ps at the output of the ``BUFx2``
that drives it, and 348.7 ps at a scan enable pin behind a ``BUFx3`` whose
output was at 297.6 ps. Along these long wires OpenSTA, which the sign-off
uses, reads the slew well above the layout tool's own checks, and the
flow's 10% margin does not cover it.

A slew ECO stage now follows the ECO (commits 68f2336, 2e94d3a). The ECO's
database is extracted and written as a netlist, OpenSTA lists the nets over
270 ps or a load limit in each mode at SS, and the layout tool repairs only
those nets to 180 ps by its own figures, legalizes the new cells and routes
the changed nets again. T34 is T33 with that stage: five nets, 22 buffers
and one resize, routed with no violation. The sign-off's timing group on
T34 (``--only slack,electrical,corners,parasitics``)::

    PASS  electrical   13 of 13 items passed, 3460 s
    PASS  parasitics   3 of 3 items passed, 3466 s
    PASS  slack        48 of 48 items passed, 3467 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 3467 s
    figures: period_ns=0.937 setup_slack_ns=0.02649 hold_slack_ns=0.010499

===============================  ===========  ===========  ===========
figure                           T32          T33          T34
===============================  ===========  ===========  ===========
register file derate             10%, delay   40%, delay   40%, delay
                                 only         and checks   and checks
flow setup, SS (extracted)       +23.4 ps     +27.3 ps     +27.3 ps
flow hold, FF (extracted)        +34.3 ps     +30.6 ps     +30.6 ps
sign-off setup, SS               +41.1 ps     +26.5 ps     +26.5 ps
sign-off hold, FF                +9.2 ps      +10.5 ps     +10.5 ps
sign-off electrical              13 of 13     11 of 13     13 of 13
flat func setup, SS              +26.5 ps     +27.4 ps     +27.4 ps
flat shift hold, FF              +6.8 ps      +6.8 ps      +6.8 ps
===============================  ===========  ===========  ===========

All sign-off and flat figures of the top at SS and FF are estimates, because
they include the register files' derated typical view.

The sign-off's constraint audit on T33 (``sdc``) gave no verdict: its
functional session was killed by the kernel for memory about an hour after
it started, and its shift session eight minutes later, as they were set to
be first to go while the runs on T34 went on. The early run on T34's
synthesized netlist (``--early build/rob_top/synth.v``, commit 0119a10)
passed the three constraint checks with the new derates in 228 s::

    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 227 s
    PASS  sdc          24 of 24 items passed, 228 s

Rate under reordered returns
----------------------------

The rate target (888 lines per 1000 cycles on each R channel) had been
measured with every channel returning its reads in allocation order. The top
bench's new run ``test=rate_reorder`` keeps every lane busy and draws each
data read at random from the oldest *N* pending data reads of its channel (a
read passed by *N*/2 later reads goes next), with check reads as the
interface specification's rule for check tags allows. It stands in the
design's run list at a window of 32, where the sign-off reads its figures,
and the second backpressure seed moved to the extra bench.

In the simulator, seeds 1 to 6 (commit b4f18cc):

======  ==========  ==========  =================
window  axi0        axi1        refused
======  ==========  ==========  =================
4       888 to 889  888 to 889  none
8       873 to 889  876 to 888  up to 9.5%
16      865 to 873  867 to 875  10.8% to 13.4%
32      830 to 852  825 to 856  14.1% to 17.2%
64      764 to 782  745 to 787  21.4% to 25.1%
======  ==========  ==========  =================

The sign-off's bench check (Verilator, whose random draws differ from the
simulator's for the same seed) read 848 and 848 at a window of 32, seed 1.
Slots are freed in order from the head of the half's queue, so a line whose
read was passed holds every younger slot of its half; the 128 slots fill and
allocations wait. The miss is listed: two goals in the top's sign-off
configuration hold the figures to 888 and stand on the pending list, and
``make check-rate-reorder`` (window 32, seeds 1 to 4, 825 to 856) fails and
is listed too. ``make check-rate-held`` passes at a window of 4 on seeds 1
to 4, the reordering that the interface specification gives for the rate.
A refused allocation also splits the check read of the group being
allocated, which costs its channel a burst; a trial with each check read
held for its whole group gave 888 to 889 at windows of 8 and 16 on six
seeds, but the specification's rule does not allow that hold while
allocations are refused.

Sign-off of both levels
-----------------------

The partition C6 is unchanged. Its whole run with the release bars, started
at commit 810d948 (``-j 4``, 81 minutes), compared its power with the
record written from C6::

    PASS  mutants      2 of 2 items passed, 4862 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rob_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's whole run does not fit in a session here (about seven hours,
runs/r16), so its checks were run in groups on T34. The timing group is
given above. The main group (``-j 6``, commit 0119a10, every check but the
timing group, routing, the constraint audits, rebuilt and faults) was
stopped after 2 h 27 min, with 16 checks passed and none failed. The
sign-off had then started a constraint audit of the functional mode for the
clocks check, the only timing check in the group; such an audit took about
two hours a mode on T24, so it could not have ended in the session::

    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 1584 s
    PASS  bench        17 of 17 items passed, 2481 s
    PASS  coverage     3 of 3 items passed, 2510 s
    PASS  placement    4 of 4 items passed, 2531 s
    PASS  gatesim      24 of 24 items passed, 3358 s
    PASS  mutants      2 of 2 items passed, 3986 s
    PASS  crossings    9 of 9 items passed, 4633 s
    PASS  lvs          7 of 7 items passed, 6297 s
    PASS  drc          3 of 3 items passed, 6568 s
    PASS  grid         7 of 7 items passed, 7153 s
    PASS  power        4 of 4 items passed, 8324 s

with lock passed and frozen and antenna not applicable. The mutants were 27
of 30 over all modules and 20 of 20 in control logic. Its own process held
up to 33.9 GB during the DRC windows; a CI run from a fresh clone started
beside it was killed by the kernel for memory and was stopped.

A last group (``-j 8``, commit 8b5ccd2: lock, design, bench, placement,
power, ir, macros, antenna, levels, goals and record) ran in 64 minutes::

    PASS  power        4 of 4 items passed, 2234 s
    PASS  macros       11 of 11 items passed, 2239 s
    PASS  ir           2 of 2 items passed, 3604 s
            drop/VDD: 1.4556 % (at most 2.5), 10.2 mV at sram_clk_buf_0 (32.724, 164.97)
            drop/VSS: 1.8794 % (at most 2.5), 13.2 mV at sram_clk_buf_14 (751.572, 165.24)
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 5 items passed, 0 s
            fail bench_axi0_reorder_lines_per_kcycle: 848 (at least 888) [open: ...]
            fail bench_axi1_reorder_lines_per_kcycle: 848 (at least 888) [open: ...]
    FAIL  record       6 of 7 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_axi0_reorder_lines_per_kcycle, bench_axi1_reorder_lines_per_kcycle

The top draws 380.7 mW on the workload, 306.4 mW of it in the register
files as the configuration states them. The record's two new figures were
then written by ``signoff run signoff/rob_top.toml --only lock,design,bench
--record``. Both levels' drops take each partition's 13.84 mW, in the flow
and in the sign-off.

Own checks on T34
-----------------

Every own check passes on T34 with its bad case failing as it must:
latency, slot reuse, the rate at a window of 4, flat timing in both modes at
SS and FF, clocks (``core_clk`` over both levels: skew 69.5 ps and insertion
538.4 ps at SS; each lane at most 15.1 ps and 210.0 ps), the Gray pointer
bits (158.0 to 179.4 ps at SS, spread 18.8 ps at most), scan shift through
all 26 chains, reset from X and from a random start, SLVT share (8.7% of the
design's cells), feed points and the two proofs. ``make check-rate-reorder``
fails, as listed. Each case of ``make check-flat-cases`` failed its check
as it must; the new case ``slow_sram`` was stopped twice by memory in the
case list (its session was set to go first) and was then run alone with the
list's own command::

    FAIL flat/func_slow/sram_launched_setup worst -64.1 ps from u_half_1.u_data_5.u_mem/rdata_out[2] to u_half_1.u_release.c_data[322]$_DFFE_PP_/D

Not run
-------

* No whole run of the top on one layout, so ``rob_top`` has no verdict.
  Its checks on T34 were run in the three groups above, at three commits
  whose changes after T34's flow (commit 2e94d3a) touch only notes, CI,
  the list of own checks and the pending list.
* On T34: the sign-off's routing check (last passed on T27), clocks (its
  audit was stopped with the main group), rebuilt and faults, and the
  constraint audits on the final layout (sdc, constrained and exceptions
  passed in the early run on the synthesized netlist).
* The top's release bars: a release run cannot pass while the rate miss is
  on the pending list.
* The rate with the slot release changed: the design is unchanged.
