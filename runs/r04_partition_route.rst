Partition clock trees and first routing
=======================================

The clock tree, routing and finish stages of ``rob_chan`` were run on the
placement of commit 2fab6fb (8 threads). Skew and insertion are our own
measurement at SS, the mean of early and late arrival at every register's
clock pin, counted from the partition's clock ports.

==========================  ================  ==============  ===============
figure                      after clock tree  global route    extracted
==========================  ================  ==============  ===============
SS setup / hold (ps)        +7.4 / +32.5      +1.6 / +46.7    +17.0 / +45.7
FF setup / hold (ps)        +98.2 / +6.2      +94.7 / +17.1   +104.2 / +14.7
core_clk skew / insertion   10.4 / 210.3      19.4 / 221.6    16.6 / 204.8
rclk_0 skew / insertion     15.0 / 205.3      16.2 / 207.3    16.6 / 199.2
rclk_1 skew / insertion     15.3 / 204.7      18.3 / 209.4    21.6 / 199.7
worst clock-tree slew, SS   75.0 ps           82.6 ps         63.5 ps
==========================  ================  ==============  ===============

The three scan clock multiplexers had been pulled together 56 um from the
``core_clk`` port; each is now moved to its own port before the tree, which
took about 30 ps off ``core_clk``. An LVT tree left the 700 ps bounds of
``cfg_offset`` and ``core_rst_n`` into the lane synchronizers at -66 ps,
because their input delay counts from the ``core_clk`` reference pin; SLVT
tree buffers give +7.4 ps. Hold repair added about 1,150 buffers, most on
the lane inputs (-170.6 ps at SS before repair).

Global routing ended over the adjusted capacity (a quarter of each layer
kept back) in one column of gcells beside the M5 supply pair at
x = 58.08 um::

    [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (55.9, 47.9) (58.1, 50.2) um: 111% ...

The first overflow check relied on the router failing, which it does not
while raw tracks are free, so one run went on: detailed routing took 6 s
with 0 violations, 193,630 um of wire and nothing above M6, and the GDS
merge put 208 cell layouts into the partition's GDS. That run's partial
sign-off (``--only slack,clocks,electrical,routing``) passed routing (6 of
6) and clocks (16 of 16) and failed::

    fail slew/func/SS         6 pins over, worst 0.333 ns against 0.32 (the scan_clk net to the moved muxes)
    fail hold/shift/SS        -0.0886 ns (repairs used the functional constraints only)
    fail removal/shift/SS     -0.0824 ns
    fail port_buffers         22 ports meet logic with no buffer

The check now counts the edges in the congestion report and stops the flow
there; the next step is to clear the column in placement, buffer
``scan_clk`` to the three multiplexers and repair with the shift mode's
constraints loaded too.
