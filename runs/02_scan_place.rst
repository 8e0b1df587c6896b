Run 02: scan flops in the flow
==============================

The scan hooks ran outside the flow, and the outline was sized from the
synthesized flops (DFFHQN). The swap to SDFH after the floorplan then widened
each of the 10,107 flops by a quarter, so the floorplan stood at 46% only
before the swap.

The flow now runs the swap after the floorplan and the stitch after the first
global placement, and the outline counts each DFFHQN at the area of its SDFH
twin:

.. code-block:: text

    outline: cells 8969.5 um2 with 10107 flops at scan size, register files 3949.6 um2, about 5401 taps
    outline: core 213.138 x 133.380 um (494 rows), die 216.594 x 135.540 um, utilization 46.0%
    scan_stitch: chain 0 clk_core  1437 flops, ...
    scan_stitch: chain 7 hclk        54 flops, ...
    scan_stitch: scan_en tree of 5 trunk, 43 branch, 467 leaf buffers drives 10356 pins, ...

The floorplan check failed its keep-out test at first: taps.tcl cut the rows
1.5 um from the register files while the flow's MACRO_ROWS_HALO_X and _Y kept
the platform's 2 um. The halos are now set to 1.5 um in the flow's settings,
and taps.tcl takes them from there.

======================== =============== ===============
Figure                   Without scan    With scan
======================== =============== ===============
Core, um                 206.9 x 129.6   213.1 x 133.4
Instances after GP       67,037          67,867
Utilization after GP     47.0%           47.1%
Setup WNS after GP, ns   +0.026          +0.011
======================== =============== ===============

``check_floorplan.py --stage global`` passed every check but the feed points,
which had no source file yet.
