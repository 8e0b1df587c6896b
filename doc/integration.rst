tlp_order Integration Notes
===========================

Each of the ten ports of the switch has one copy of tlp_order, abutted to its link layer on the west and
facing the central switch core on the east. These notes give what you need to place and connect it. The
ports, their handshakes and the register map are in tlp_order Interface. The block's outline and figures are in tlp_order
Specification, section Floorplan.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Signals
     - Layer and place
   * - west
     - ingress headers and header credit return, to the link layer
     - M4, over the height of the central channel
   * - east
     - grants and credit updates, to the switch core
     - M4, over the height of the central channel
   * - north
     - AHB-Lite, over the north-east corner, then clk_core and rst_core_n over the middle, and scan
       west of them
     - M5

No pin lies on M7. The pin order is handed over with the views below.

Timing budgets
--------------

The west and east budgets are the share of the clk_core period that you may spend outside the block, and
the north budget is that of the hclk period. They count from the mean clock arrival at the block's
registers, so your clock to a neighbour must arrive at the same mean time as inside the block, and any
skew between the two is yours to budget. The block assumes that a BUFx4_ASAP7_75t_L drives each input
and that each output drives 5 fF. If your neighbour is farther away or drives more weakly, you must
buffer at the chip level. ``rst_core_n`` is asynchronous and bounded by one clk_core period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Outside the block
     - Clock
   * - ingress and credit return (west)
     - 0.5 ns in and out
     - clk_core
   * - grants and credit updates (east)
     - 0.625 ns in and out
     - clk_core
   * - AHB-Lite (north)
     - 1.8 ns in and out
     - hclk
   * - scan (north)
     - 1.8 ns in and out
     - both, in shift

Resets
------

Assert ``rst_core_n`` together with the resets of the link layer and the switch core, or while both are
held in reset, and keep it low for the minimum that tlp_order Specification, section Resets, gives.
Entries inside the block are discarded without credit, so a link layer that kept its credits across a
block reset would overrun the queues, and a switch core that kept its own state would never see the
discarded grants. You may release the three in any order. The block holds ``ing_ready`` and
``egr_cu_ready`` low until it is out of reset, so the link layer sends nothing and the switch core's
credit advertisement waits. Reads of the core's registers answer ERROR until the AHB slave sees the core
out of reset, so your software polls STATUS after each core reset until a read answers OKAY. ``hresetn``
follows your AHB system and is independent of ``rst_core_n``, and needs no wait after it while four
clk_core periods stay shorter than two hclk periods. In scan shift, hold both resets high.

Routing over the block
----------------------

The block leaves one third of the M7 tracks to you, as routing blockages of 28 tracks in every 84 across
its whole width, and its LEF abstract shows them free. Route your M7 there only. The block uses no layer
above M7.

Supply
------

The block's supply enters at feed points on its M7 straps, at a 40 um pitch, with rows of them through
both macro rows. Connect your supply to every feed point. The block holds its static drop within 3% per
rail from ideal feed points, so the drop of your grid up to the feed points comes on top of it and must
be budgeted at the chip level. The block draws about 63 mA per rail at the workload's power.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - routed layout, with no shape above M7
   * - LEF abstract
     - outline, pins, M1 to M7 blockages, the reserved M7 stripes left free
   * - Liberty
     - timing models at the slow and fast corners, for clk_core and hclk
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the functional and shift modes
   * - stack script
     - the script that derives the seven-layer set-up from the installed ASAP7 kit
   * - pin order
     - the order of the pins on each edge
