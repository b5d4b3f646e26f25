The partition routed to GDS
===========================

Run C3 (commit 637ee82) took ``rob_chan`` from synthesis to GDS on 8
threads. Three causes from run C2 were fixed first.

* The overflow column beside the M5 supply pair at x = 58 um came from
  timing-driven placement packing the check buffer's lookup select under the
  ``lk_slot`` pins to 80 to 89% local density, so the east-west traffic
  between the slot registers and the lookup registers crossed there on M4.
  A placement blockage at 50% only moved the knot to x = 62 um;
  routability-driven placement at a target of 0.85 brought the tightest
  area to 91%.
* ``scan_clk`` now has its own small tree to the three clock multiplexers,
  and every port that meets logic has a buffer.
* Repairs load the shift mode as well. ``cfg_offset`` and ``core_rst_n``
  could not meet both the functional 700 ps crossing bound (which counts
  from the reference pin, some 210 ps down the tree) and the shift mode's
  hold at 0 ps with a 450 ps input budget; their budget is now 250 ps, since
  their drivers in the top sit beside the partition or are static.

Figures, worst of each check (ps), extracted at the finish stage::

    slow  setup worst     20.4 ps  total        0.0 ps
    slow  hold  worst     45.2 ps  total        0.0 ps
    fast  setup worst    207.5 ps  total        0.0 ps
    fast  hold  worst     15.6 ps  total        0.0 ps
    global route overflow: 0 gcell edges
    [INFO DRT-9903] check_drc: 0 violations.
    antenna violations: 0

Clock trees, from the partition's ports at SS (our own measurement)::

    clock       sinks    min ps   mean ps    max ps  skew ps   slew ps
    core_clk     4343     194.2     202.8     208.4     14.2      64.9
    rclk_0       1717     183.6     192.0     197.4     13.8      38.0
    rclk_1       1717     183.5     187.6     195.6     12.1      37.6

Placed cells take 5,304 um2, 64% of the core after the clock tree and the
hold and port buffers; the floorplan's 56% counts the synthesized cells
and the scan swap. The GDS merge wrote ``final.gds``, and the views were
written from the routed design, one corner a session. The sign-off run on
this layout is in the next record when it has finished.
