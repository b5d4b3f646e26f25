The top routed with its own abstracts
=====================================

Run T13 (runs/r10) stopped its detailed route at 19,771 markers, about
11,000 where the top's wires reach the partitions' pins and about 8,000 at
the SRAMs' west edges. These runs found the two causes, and three more
things that cost the top its setup on global routes. They were made on the
RTL of commit ecbc7fb (the slot held until its check word drains) and ended
in the layout of commit 3689441 (run T18), which the top's second sign-off
run reads (runs/r13).

SRAM pins
---------

In the kit's ``fakeregfile_128x64`` abstract each signal pin is a 24 x 24 nm
M4 square at x = 0 to 0.024 um, and the 96 nm M4 supply stripes start at
x = 0.048 um. The technology LEF asks 72 nm between a metal over 25 nm wide
and any other, so 130 of the 210 signal pins lie within reach of a stripe's
end, however a wire lands on them. On T13's layout every one of those 130
pins had a marker and none of the other 80 did::

    gap to a stripe   access   pins   with markers
    -48 to +48 nm     via      130    130
    72 to 120 nm      planar    80      1

The router reached those pins by a via from M5 with a patch for the minimum
area, which ran east over the stripe (shorts with VDD and VSS) and towards
the M4 obstruction. ``flow/common/sram_lef.py`` now writes the abstract the
top is laid out with: the kit's, with each supply stripe starting at the
macro's own M4 obstruction (x = 0.1 um), 76 nm from the pins. The macro has
no layout of its own, so nothing in the GDS changes; the sign-off
configuration names this file as the macro's LEF. With it the SRAMs have no
marker left.

Partition pins
--------------

A trial on T13's database with the partition's exact abstract
(``write_abstract_lef`` without ``-bloat_occupied_layers``) had left 7,307
markers, nearly all at the SRAMs. ``flow/common/partition_lef.py`` keeps
those exact shapes along a 1 um rim and blocks the interior on M1 to M5
(M6 is one shape already), so the top's router cannot thread wires through
gaps deep in the partition where the abstract shows no cuts.

Six pins of each partition still have markers, the same six in all eight:
``chk_dword[8]``, ``wr_data[9]``, ``wr_ecc[5]``, ``wr_data[43]``,
``chk_dword[43]`` and ``tag_valid`` on the north edge. The abstract merges
the partition's pin escapes there (M4 pads and M6 jogs within 100 nm of the
edge) into shapes that reach within 12 to 48 nm of these pins. Routing those
nets again, with or without vias kept inside the pins, left 67; the router
reports that the markers sit at obstructions and pins that it cannot move
(DRT-9984). Notches one spacing wider than every edge pin, cut into the edge
shapes, made it worse (7,194, mostly M5 spacing along both long edges), and
were taken out. The 48 markers, with 12 shorts and spacing markers at the
same pins, are left for the partition's own routing to clear (room in front
of these pins), which needs the partition routed again.

Setup on global routes
----------------------

======  ==========================================  ==========  =========
run     change                                      WNS (ps)    markers
======  ==========================================  ==========  =========
T14     new abstracts                               -136.8      not routed
T15     no repair_design on global routes           -6.0        69
T16     notches at every partition pin              -10.0       7,194
T17     notches out, M7 and M8 straps mended, ECO   +1.9        60
T18     M7 straps in the SRAMs' grid                +5.1        53
======  ==========================================  ==========  =========

WNS is at SS after the route stage's repairs, on global routes, except T17
and T18, whose figures are from the extraction at the end of the finish
stage.

* T14 missed the route stage's gate of -90 ps by 47 ps on the partitions'
  ``cfg_offset`` pins: ``g_phase[7].offset[5]`` sat 300 um from its
  partition, 385 ps of buffers against the 250 ps bound. The placement step
  that moves each register driving those pins to the pin walked three gates
  back from the pin, and timing-driven placement had put buffers there, so
  none of the 48 offset registers was moved. The walk now passes buffers
  and inverters at no cost, and moves 64 registers.
* T14's hold repair on global routes ran on 1,043 endpoints, most of them
  in the shift mode, where the partitions' registers were clocked about
  250 ps before the top's (489 against 739 ps at SS). Each partition's
  ``scan_clk`` drop now runs through a chain of BUFx2 cells, one more on
  each drop a round, until both centres agree (11 rounds, 744 against
  751 ps). After the tree, the shift mode's hold misses fell from -391 to
  -168 ps before repair, and the ``rready`` paths carry no hold chains.
* With those two mended, the route stage still ended at -216.0 ps:
  ``repair_design`` on global routes counted 5,839 long wires and strung
  30,159 small buffers along them; the lookup slot's broadcast to a
  partition took about 40 of them in a row, setup fell from -37.6 to
  -216.0 ps, and the hold repair after it added 7,538 buffers on 301
  endpoints. A trial with ``-max_wire_length 150`` inserted 31,365 and
  reached -251.1 ps. T15 leaves it out (the tree stage repairs slew and load
  on placement estimates): -6.0 ps and 4,732 hold buffers.
* T17's detailed route left 63 markers: the 48 at the partitions' pins and
  12 at the same places, 11 where the 1.6 um M8 straps stood 0.4 um apart
  (the rule asks 1 um beside a long wide strap), and one M7 L where a
  stripe ended on a partition's via. The straps are now 1 um apart and M7
  runs to the die's edges.

ECO
---

The new ECO stage extracts the routed top and repairs what misses. On T17
it found -26.3 ps of setup at SS (TNS -1,979 ps) and hold met in both
modes, changed 1,415 cells, and routed their nets again (60 markers, all at
the partitions' pins). The finish stage's extraction then gave::

    slow  setup worst      1.9 ps  total        0.0 ps
    slow  hold  worst     60.4 ps  total        0.0 ps
    fast  setup worst    197.2 ps  total        0.0 ps
    fast  hold  worst     27.5 ps  total        0.0 ps
    core_clk at slow: first register 433.2 ps, last 506.0 ps, skew 72.8 ps across levels
    rclk_0 at slow: first register 176.8 ps, last 205.3 ps, skew 28.6 ps across levels

These are the flow's figures with both corners in one session; the sign-off
run's are in runs/r13.

SRAM supply
-----------

The flow's static analysis on T17 read 16.1% of drop on VDD, as on T13: four
of the 22 SRAMs (``u_half_1.u_data_1``, ``u_half_0.u_queue``,
``u_half_0.u_data_6``, ``u_half_1.u_rchk``) stood at 0.529 to 0.534 V, the
others at 0.618 V or more. Their grids had 308 M4-M5 and 128 M5-M6 vias each
but no M6-M7 via, against 16 on the others: the core's M7 pairs stand
10.8 um apart, wider than the 8.36 um macro, and no VDD strap crossed these
four. Each SRAM's grid now has two pairs of M7 straps of its own, joined to
the M8 straps (T18). The flow's drop fell to 2.3% (VDD) and 2.4% (VSS),
with an activity of 0.2 at the inputs and the macros' Liberty power; the
sign-off command's ir check, on the workload and 3 mW a macro, is the one
that counts.

T18 after its ECO (3,713 cells changed, 53 markers left, all at the
partitions' pins)::

    slow  setup worst      5.1 ps  total        0.0 ps
    slow  hold  worst     65.8 ps  total        0.0 ps
    fast  setup worst    189.2 ps  total        0.0 ps
    fast  hold  worst     25.7 ps  total        0.0 ps
    core_clk at slow: first register 422.0 ps, last 474.8 ps, skew 52.8 ps across levels
