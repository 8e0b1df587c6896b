Run 35: spare cells laid into release 2.0's layout
=================================================

Release 2.1 adds spare clusters to release 2.0 (tlp_order Specification, section Spare cells). The RTL,
constraints and every other flow setting are release 2.0's. The clusters go in after global placement
(``flow/spare_cells.tcl``, run before the chains are stitched), so that the detailed placer legalizes them with
the design, the spare flops join the chains and the scan enable tree, and the clock tree takes them as sinks.
The layout was built by ``make final`` on 8 threads from commit 4721254 (3 min 58 s), and judged by sign-off's
placement, structure, slack, clocks and electrical checks, by the own layout checks and by the placed
netlist's proof against the RTL.

The clusters
------------

``scripts/spare_cells.py`` on the final DEF:

.. code-block:: text

    spare_cells: clusters 115, spare cells 1840
    spare_cells: clusters west 35, east 80
    spare_cells: spare flops on clk_core: 218
    spare_cells: spare flops on hclk: 12
    spare_cells: largest distance in x 11.406 um at (67.728, 30.915) um, limit 15.000 um
    spare_cells: largest distance in y 11.205 um at (67.728, 36.315) um, limit 15.000 um
    spare_cells: PASS

The grid has 5 by 7 points in the west half and 8 by 10 in the east half. 30 points fell in a register file,
its halo or an ID table fence and moved to the nearest free rows. The six clusters whose centre lies within
the AHB slave's hclk flops, grown by half the east pitch, have hclk spare flops; every other cluster has
clk_core flops. The spare cells take 238.1 um2.

Three faults came up on the way and are fixed at their cause:

- The spare script's variables and the chain stitching shared one frame of the flow's hook, and the
  stitching stopped on a name that the spare script had set. Each script of the hook now runs in a frame of
  its own.
- The placed netlist's proof against the RTL stopped with ``unmatched-registers``, since the RTL has no spare
  flops. Its copy of the netlist now puts a constant in place of each spare flop, whose output reaches only
  its chain neighbour's scan input, which scan_en low deselects. The proof then passes.
- The floorplan and scan settings check stopped chain 1 after ``u_ingress.entry[101]``, where timing repair
  had put a CKINVDCx20 clock inverter on the flop's output, which drives its logic and its scan successor.
  The check's trace now passes the kit's clock inverters, and every chain traces to its scan output. The
  scan shift simulation had passed on the same netlist.

Release 2.0 against this layout
-------------------------------

Flow figures are the router's own timing, at SS for setup and FF for hold. Sign-off's figures come from its
slack check on the final DEF (``build/signoff_spares1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (Run 34's rebuild)
     - This run
   * - setup, placement after the threshold step (ideal clocks)
     - +55.4 ps
     - +55.2 ps
   * - setup and hold after the tree and its repair
     - +28.2 ps, +14.9 ps
     - +34.5 ps, +15.0 ps
   * - setup and hold after routing, before the margin ECO
     - +24.5 ps, +10.5 ps
     - +20.9 ps, +11.8 ps
   * - setup and hold after the margin ECO
     - +24.8 ps, +16.0 ps
     - +21.0 ps, +16.0 ps
   * - sign-off setup at func SS, hold at FF
     - +34.2 ps, +15.1 ps
     - +31.8 ps, +15.1 ps
   * - clock sinks (scan flops)
     - 10,114
     - 10,344
   * - clock tree buffers
     - 877
     - 924
   * - hold buffers
     - 4,430
     - 4,141
   * - chains
     - 7 of 1,436 to 1,437, and 62
     - 7 of 1,467 to 1,468, and 74
   * - instances without fill and taps
     - 71,317
     - 72,688
   * - cell area (sign-off)
     - 10,205 um2
     - 10,381 um2
   * - utilization, cells and register files over the core
     - 49.8%
     - 50.4%
   * - SLVT share
     - 3.7%
     - 7.9%

Setup at sign-off is 2.4 ps below release 2.0's, within the spread that the flow gives from one placement to
the next. The SLVT share rose by more than the 960 SLVT spares (1.3 points): the threshold step swapped 535
cells against release 2.0's 477, and the repairs after the tree and at global route, which in release 2.0
resized 27,220 and 13,236 instances and took about 1,600 SLVT cells back to LVT or RVT, met their targets here
after resizing two. The share stays far under the cap of 32%. Fill next to SLVT spares is SLVT too, which the
share leaves out with all fill.

Sign-off on the final DEF
-------------------------

.. code-block:: text

    PASS  placement    4 of 4 items passed, 20 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 894 s
    figures: cell_area_um2=10381 setup_slack_ns=0.031804 hold_slack_ns=0.015084

The structure check needed no entry for the spares: their outputs have no net, and their inputs sit on tie
nets. The own checks on the routed layout passed (``make check-layout``): the floorplan and scan settings
(10,344 scan flops in 8 chains, every SE pin on scan_en), the M7 strap share (19.6%), the SLVT share, no shape
above M7, the spare report, the scan shift through every chain and the four-state reset simulation.

Not run in this round: power, drop, DRC and LVS, which the whole sign-off of release 2.1 runs.
