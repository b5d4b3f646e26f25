Integration notes
=================

Wynyard-ROB is handed over as the top ``rob_top``, a block of 1,152.0 x
211.41 um that holds the eight channel partitions ``rob_chan`` in one row
along its south edge and 22 SRAMs above them. The PHY's sixteen byte lanes
enter on the south edge, right below the partition that takes them. The
scheduler and the two AXI4 R channels are on the north edge, and APB, the
resets and scan on the west. These notes give what the SoC provides to the
block and what it must keep. The behaviour at the ports is in the interface
specification, the structure and its margins in the design plan, and every
crossing between clocks in the note on clock-domain crossings.

The figures below were read from the logs and reports of run T30, which
built both levels with the flow of commit 6429cdc. Each names the file of
that run, relative to its build folder, that it comes from.

Clocks
------

=============  ======================  ==========  =====  ============================
clock          source                  period      mode   pin
=============  ======================  ==========  =====  ============================
``core_clk``   SoC PLL (the DRAM CK)   937 ps      func   north edge, x = 576.012 um
``rclk[L]``    PHY, strobe of lane L   937 ps      func   south edge, in lane L's group
``apb_clk``    SoC                     10 ns       func   west edge
``scan_clk``   tester                  10 ns       shift  west edge
=============  ======================  ==========  =====  ============================

Each ``rclk`` has the frequency of ``core_clk`` but an unknown phase that
drifts, so it is asynchronous to ``core_clk`` and to the other lanes.
``apb_clk`` is asynchronous to all of them. A lane clock may stop. The lane
then keeps its registers until the clock runs again, and a core reset in
that time is applied on the clock's first edges.

Each level selects ``scan_clk`` for all of its clocks while ``test_mode`` is
high. The muxes are plain combinational muxes, mapped to a cover with a term
of both clocks, and the constraints hold the unselected clock at 0. The SoC
must therefore keep ``scan_clk`` low in functional operation and keep
``core_clk``, every ``rclk`` and ``apb_clk`` low while scan shifts. It
should change ``test_mode`` only while both clocks of the muxes are low.

Insertion delay
~~~~~~~~~~~~~~~

The PHY's DFI clock tree is balanced against the arrival of ``core_clk`` at
the registers. A register's arrival below is the mean of its early and late
arrival with extracted parasitics, counted from the ``core_clk`` pin of the
level named. Insertion is the latest late arrival at any register or SRAM
clock pin.

.. list-table:: ``core_clk`` at the registers, run T30 (flow of commit 6429cdc)
   :header-rows: 1

   * - from
     - registers
     - corner
     - first
     - last
     - skew
     - insertion
     - source
   * - ``rob_chan``'s pin
     - one partition, 4,343
     - SS
     - 172.7 ps
     - 189.1 ps
     - 16.3 ps
     -
     - ``rob_chan/finish.log``
   * - ``rob_top``'s pin
     - both levels, 49,797
     - SS
     - 401.8 ps
     - 472.9 ps
     - 71.1 ps
     - 507.2 ps
     - ``checks/clocks_slow.rpt``
   * - ``rob_top``'s pin
     - both levels, 49,797
     - FF
     - 255.1 ps
     - 331.4 ps
     - 76.3 ps
     - 353.9 ps
     - ``checks/clocks_fast.rpt``

The partition's own mean arrival over its registers is 179.2 ps at SS. In
the top, the partitions' ``core_clk`` pins are reached at 240.8 to 243.1 ps
at SS (``rob_top/finish.log``), and the clocks check places each
partition's registers between 410.4 and 430.2 ps and the top's registers and
SRAMs between
401.8 and 472.9 ps. The specification's limits over both levels are 600 ps
of insertion and 100 ps of skew.

Each lane clock reaches only its own lane's registers, 1,717 of them. At SS
every lane reads at most 18.0 ps of skew and 217.1 ps of insertion, and at
FF at most 13.4 ps and 136.6 ps (``checks/clocks_slow.rpt`` and
``checks/clocks_fast.rpt``), against 80 ps and 350 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - asserted
     - released
     - minimum length
   * - ``core_rst_n``
     - low, at once (asynchronous)
     - on ``core_clk`` in the top, and on each ``rclk`` in the lanes
     - 48 ``core_clk`` cycles and 4 ``apb_clk`` cycles
   * - ``apb_rst_n``
     - low, at once (asynchronous)
     - on ``apb_clk``
     - 4 ``apb_clk`` cycles

At power-up both resets are asserted together and each is held for its
minimum length with ``core_clk`` and ``apb_clk`` running. At the nominal
clocks the 48 core cycles (45.0 ns) outlast the 4 APB cycles (40 ns). The
lane clocks need not run, since each lane resets on the first edges of its
own clock. The interface specification (Resets) defines what each reset
does alone, so after power-up either may be asserted at any time, and the
two may be released in either order.

The core reset is released inside the block in this order:

#. Two flops on ``core_clk`` in the top.
#. One stage for each half, and one more for each partition, each half and
   the register file, so that every consumer leaves reset on the same edge.
#. In each partition, two flops on each lane's ``rclk``. The lane then
   counts 64 quiet cycles of ``lane_rvalid`` before it reports done.

``sched_alloc_ready`` rises at the fifth ``core_clk`` edge after
``core_rst_n`` rises, and each channel's tag readies rise once both of its
lanes are done. The core reset also reaches the APB side through its own two flops
on ``apb_clk``, which end an access in flight with ``apb_pslverr``.

In test mode every reset synchronizer and stage is bypassed, so both reset
pins reach the registers directly.

Port budgets
------------

Every budget is the specification's. A budget on a ``core_clk`` or
``apb_clk`` port counts from that clock's mean arrival at the level's
registers, to which the SDC refers it through the register nearest the
mean, and not from the clock pin. The SoC's register on the other side of
the port must therefore be clocked at that arrival. A lane input counts from its own ``rclk`` at the
pin. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads
5 fF. Clock uncertainty is 30 ps for setup and 10 ps for hold, with 5%
derates.

The register file ``fakeregfile_128x64`` has only a typical timing view
(0.70 V, 25 C). Both modes derate its delays by 40% (1.40 late, 0.60 early)
and its setup and hold times by 40%, since the kit's own flops are 1.40 to
1.51 times slower at SS and 0.71 to 0.76 times as fast at FF. Every slack of
the top at SS or FF on a path that starts or ends at a register file is
therefore an estimate, and so is the top's worst slack wherever it is given.

.. list-table:: ``rob_top`` in the functional mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - PHY lanes
     - ``lane_rdata``, ``lane_rvalid``
     - own ``rclk`` at the pin
     - 60 to 360 ps
     -
   * - scheduler
     - ``sched_alloc_*``, ``sched_tag_*``
     - ``core_clk``
     - 0 to 420 ps
     - 0 to 470 ps
   * - read data
     - ``axiH_rready``
     - ``core_clk``
     - 0 to 420 ps
     -
   * - read data
     - ``axiH_rvalid``, ``_rdata``, ``_rid``, ``_rresp``, ``_rlast``
     - ``core_clk``
     -
     - 0 to 470 ps
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 0 to 5 ns
     - 0 to 5 ns
   * - scan
     - ``scan_in[n]``
     - none
     - held at 0, not timed
     -
   * - scan
     - ``scan_out[n]``
     - chain *n*'s clock
     -
     - 0, not timed
   * - resets
     - ``core_rst_n``, ``apb_rst_n``
     - none
     - 700 ps from the pin to the synchronizers
     -
   * - test
     - ``test_mode``, ``scan_en``
     - none
     - held at 0
     -

In the shift mode every port of both levels has 0 to 5 ns against
``scan_clk``, and ``test_mode`` and ``scan_en`` are held at 1. The scan
ports of the top carry nothing in the functional mode and are not timed
there: with ``scan_en`` at 0 no scan flop selects its scan input, and
nothing samples a scan output. The scan inputs are held at 0 by case
analysis in that mode, which changes no timed path since any value serves,
and so they need no input delay; each scan output has an output delay of 0
against its chain's clock and a false path.

The partition's budgets are derived from the top's in the design plan (Port
budgets of the partition). They are listed here because the top's
integration of the partitions depends on them.

.. list-table:: ``rob_chan`` in the functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``lane_rdata``, ``lane_rvalid``
     - own ``rclk`` at the pin
     - 60 to 360 ps
     -
   * - ``tag_*``, ``chk_grant``, ``lk_*``, ``cfg_phase``
     - ``core_clk``
     - 0 to 450 ps
     -
   * - ``wr_*``, ``chk_*``, ``lk_*``, ``sts_*``, ``tag_ready``
     - ``core_clk``
     -
     - 0 to 450 ps
   * - ``cfg_offset``, ``core_rst_n``
     - ``core_clk``
     - 0 to 250 ps
     -
   * - ``scan_in[i]``, ``scan_out[i]``
     - chain *i*'s clock
     - 0 to 450 ps
     - not timed

Pin sides
---------

The top's pins are 84 nm long, on M5 along the north and south edges and on
M4 along the west edge. Positions are those of ``rob_top/final.def``.

==========  ===============================================  ==================================
edge        ports                                            where
==========  ===============================================  ==================================
south       ``lane_rdata``, ``lane_rvalid``, ``rclk``        each right below the partition pin
                                                             it feeds, x = 17.3 to 1134.7 um
north       ``sched_*``                                      x = 516.0 to 635.9 um
north       ``axi0_*``                                       x = 35.6 to 549.4 um
north       ``axi1_*``                                       x = 602.6 to 1116.3 um
north       ``core_clk``                                     x = 576.012 um
west        ``apb_*``, ``core_rst_n``, ``apb_rst_n``,        y = 2.0 to 206.4 um
            ``scan_*``, ``test_mode``
==========  ===============================================  ==================================

Read-data word *w* of each half leaves above data macro *w* of that half.
Within a lane group the partition's pins, and so the top's, follow the PHY's
byte-lane order: DQ 0 to 3 with their eight beats each, then
``lane_rvalid`` and ``rclk``, then DQ 4 to 7.

The partition's pins are 0.5 um long, on M5 along the north and south
edges and on M4 along the west edge. Lane 0 takes the west half of the south
edge and lane 1 the east half. The north edge carries ``tag_``, ``wr_``,
``chk_``, ``lk_``, ``cfg_``, ``sts_`` and ``core_clk``, and the west edge
``core_rst_n``, ``scan_*`` and ``test_mode``. In run T30 the ``lk_`` ports
were not yet held to an edge, and 12 of the 64 ``lk_word`` pins lay on the
south edge and 9 on the west edge (``rob_chan/final.def``); from run C6 on
every ``lk_`` pin is on the north edge.

Partition outline and layers
----------------------------

``rob_chan`` is 131.76 x 65.88 um, a 2:1 rectangle with 236 rows of 2,400
sites inside a 1.08 um margin. Its floorplan holds the synthesized cells and
the scan swap at 56.1% of the core (``rob_chan/floorplan.log`` of run T30,
commit 6429cdc). The top places the eight copies unturned at y = 1.92 um,
channel 0 at the west:

=========  ============  =========  ============
instance   x (um)        instance   x (um)
=========  ============  =========  ============
u_chan_0   14.016        u_chan_4   580.992
u_chan_1   155.712       u_chan_5   722.688
u_chan_2   297.600       u_chan_6   864.384
u_chan_3   439.296       u_chan_7   1006.272
=========  ============  =========  ============

The partition routes signals on M1 to M6 and its clock trees on M2 to M6.
Its abstract in the top is the exact shapes along a 1 um rim, with the
interior blocked on M1 to M5 and all of M6, so the top crosses the
partitions on M7 only. The top routes signals on M1 to M7, and M8 and M9
carry supply only.

DFI tracks
~~~~~~~~~~

M6 runs east to west at a 64 nm pitch, its tracks 16 nm + *k* x 64 nm
above the partition's south edge. Every third track from the first is left
free for the SoC's DFI buses, so the free tracks lie at 0.016 um + *j* x
0.192 um for *j* = 0 to 343, each a 32 nm wide blockage over the full width
of the partition. In the top's coordinates they lie at y = 1.936 um + *j*
x 0.192 um, on the top's own M6 track grid, and the top keeps the same
tracks free over each partition's outline: 2,752 tracks in all
(``rob_top/floorplan.log``). The partition's M6 supply straps and signals
use only the other two tracks of each group.

The reservation covers the partitions' outlines only. In the channels
between them and in the side margins, the top's own M6 supply straps
(0.288 um wide) run at the same heights, so a bus along the whole row has
to change layer there.

Power
-----

Both levels have one supply, VDD and VSS. The static drop is at most 3% per
rail, shared out as 0.5% in the partition and 2.5% in the top.

The partition's grid is its M1 and M2 rails, M5 straps of 0.12 um every
2.7 um, and a VDD and a VSS strap on M6 every 2.304 um, each one 32 nm
track wide. The M6 straps run across the partition's full width and are its
supply pins, 27 on VDD and 28 on VSS in run T30 (``rob_chan/final.def``).
The top joins each of them from its M7 straps.

Beside its M1 and M2 rails, the top's grid has these straps:

=====  ==========================  ==========================
layer  straps                      pitch
=====  ==========================  ==========================
M5     0.12 um                     5.4 um
M6     0.288 um                    5.4 um
M7     0.544 um                    10.8 um
M8     a pair of 2 um              10 um
M9     two of 2 um under each      50 um, 4 um either side of
       bump column                 the bump's centre
=====  ==========================  ==========================

The SRAMs have a grid of their own on M5 to M7 that reaches the M8 straps.

The block is fed from a 50 um bump grid of 16 um pads on each rail. VDD
bumps stand at multiples of 50 um in both directions and VSS bumps 25 um
off in both, on the four rows of each rail that the die holds:

====  =======================  ===============================  =====
rail  x (um)                   y (um)                           bumps
====  =======================  ===============================  =====
VDD   50, 100, ... 1100        50, 100, 150, 200                88
VSS   25, 75, ... 1125         25, 75, 125, 175                 92
====  =======================  ===============================  =====

The sign-off feeds each rail at three points along each M9 strap under each
pad, 528 points on VDD and 552 on VSS.

Rail currents follow from the power on the workload of the top's bench at
the typical corner, whose supply is 0.70 V. The same current flows in VDD
and in VSS.

.. list-table:: Power and rail current, run T30 (flow of commit 6429cdc)
   :header-rows: 1

   * - level
     - power
     - current on each rail
     - static drop, VDD and VSS
     - source
   * - one ``rob_chan``
     - 14.19 mW
     - 20.3 mA
     - 0.246% (1.72 mV) and 0.220% (1.54 mV), against 0.5%
     - ``signoff/rob_chan/report.json``, ``signoff/rob_chan/ir/VDD.log``

The sign-off's power and drop analysis of the top adds the specification's
3 mW for each SRAM, 66 mW for the 22 macros, and counts each partition at
the power of the partition's own sign-off run.

The flow's own drop analysis of the top, in its finish stage, counts
283 mW at SS and 0.63 V, or 449 mA on each rail, and reads 1.48% on both
rails (9.35 mV on VDD, 9.30 mV on VSS) in ``rob_top/finish.log``. It gives
each partition a fixed 14.19 mW and the inputs an activity of 0.2, so it is
an estimate beside the sign-off's figure.

Scan
----

=========================  ===================  ==============  ==========
chain                      ``scan_in`` index    clock           flops
=========================  ===================  ==============  ==========
top, core                  0                    ``core_clk``    14,993
top, APB                   1                    ``apb_clk``     76
``u_chan_c`` chain 0       2 + 3c               ``core_clk``    4,329
``u_chan_c`` chain 1       3 + 3c               ``rclk[2c]``    1,712
``u_chan_c`` chain 2       4 + 3c               ``rclk[2c+1]``  1,712
=========================  ===================  ==============  ==========

The flop counts are those of ``rob_top/chains.txt`` and
``rob_chan/chains.txt`` of run T30 (flow of commit 6429cdc). A chain holds the
registers of one functional clock, so that no chain crosses between clock
trees. The first flops of the synchronizers stay plain flops and are in no
chain.

All 26 chains shift together on ``scan_clk``. The longest, the top's core
chain, sets the shift time of a pattern: 14,993 cycles, or 149.93 us at
100 MHz.

=============  ===============  ============  =================================
mode           ``test_mode``    ``scan_en``   clocks
=============  ===============  ============  =================================
functional     0                0             ``core_clk``, ``rclk``, ``apb_clk``;
                                              ``scan_clk`` low
shift          1                1             ``scan_clk``; the others low
=============  ===============  ============  =================================

In the shift mode the lane buffers' row clock gates are held open by
``scan_en``. The capture cycle, with ``test_mode`` high and ``scan_en``
low, is not a mode of the constraints and is not timed.

Views
-----

The hand-off views are rebuilt from the sources with::

    make views

The target builds both levels as far as needed, writes the views into
``build/views/``, and lists them there with each file's level, corner and
mode in ``build/views/views.rst``. It then reads every view back once and
fails on any that is not read cleanly.

==========  ===================================================================
level       views in ``build/views/``
==========  ===================================================================
rob_chan    ``rob_chan.gds``, the abstract ``rob_chan.lef``, Liberty at SS, TT
            and FF (``rob_chan_slow.lib``, ``_typical.lib``, ``_fast.lib``),
            the routed netlist ``rob_chan.v``, a SPEF for each extraction
            corner, and the SDC of each mode (``rob_chan_func.sdc``,
            ``rob_chan_shift.sdc``)
rob_top     ``rob_top.gds`` with the partitions merged, the netlist
            ``rob_top.v`` with ``rob_chan.v`` beside it, a SPEF for each
            corner, and the SDC of each mode (``rob_top_func.sdc``,
            ``rob_top_shift.sdc``)
==========  ===================================================================

The partition's Liberty is its functional view with the shift view's
``scan_clk`` arcs of the scan ports added, so one view serves both modes.
The SRAM model has no layout and stays an empty cell in the top's GDS, to
be replaced by the SRAM's own layout. The top is laid out with the kit's
SRAM abstract, its M4 supply stripes held 76 nm from the signal pins, which
the flow writes to ``build/sram/fakeregfile_128x64.lef``. Which tool runs each step, and its
version, is listed under ``tools/``.
