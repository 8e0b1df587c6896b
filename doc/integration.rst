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
follows your AHB system and is independent of ``rst_core_n``. It must stay low for 2 hclk cycles, at any
hclk period from 2.1 to 16 clk_core periods, and your reset controller needs to know nothing of
clk_core. Release 1.0 asked for the longer of 2 hclk and 12 clk_core cycles, and a system built for it
also meets release 1.1. In scan shift, hold both resets high.

Routing over the block
----------------------

The block leaves one third of the M7 tracks to you, as routing blockages of 28 tracks in every 84 across
its whole width and height, and its LEF abstract shows them free. M7 tracks run vertically at x = 0.016 +
0.064 n um from the block's origin. Stripe k, for k = 0 to 40, covers x from 5.376 k - 0.016 to 5.376 k +
1.776 um, clipped to the die, which gives 41 stripes at a pitch of 5.376 um. Route your M7 there only.
The block uses no layer above M7.

Supply
------

The block's supply enters at feed points on its M7 straps. Each rail has 20 points in 5 columns and 4
rows. The rows lie at y = 7.760 + 40 j um for j = 0 to 3, two of them inside the macro rows. The VDD
columns lie at x = 19.600 + 43.008 i um and the VSS columns at x = 24.976 + 43.008 i um, for i = 0 to 4,
so a column sits every eight stripe periods, on the strap beside a stripe. ``signoff/tlp_order.sources.toml``
lists them. Connect your supply to every feed point.

At the workload the block draws 94.5 mW at TT, 79.8 mW of it in the register files' placeholder models,
which is about 135 mA per rail at 0.7 V. From ideal feed points its own static drop is 18.3 mV (2.61%)
on VDD and 17.9 mV (2.56%) on VSS (Run 15: static drop at the register files' Liberty power). These
figures rest on the register files' typical-only models and are estimates. The drops of the levels add.
With a chip budget of 3% per rail, as the block's own limit, the block takes 2.61% of it and your grid
from the bumps to the feed points must stay within the remaining 0.39% (2.7 mV). A larger chip budget
leaves your grid its difference to 2.61%.

Clocks and hold at the boundary
-------------------------------

The port budgets count from the mean clock arrival at the block's flops, and the hand-off constraints
below give, for each corner, the arrival at the reference register that sign-off takes for it. Balance
your clock to each neighbour so that it arrives at that mean time.
Inside the block, the hold slack left at the boundary at FF in the functional mode, after 8 ps of hold
uncertainty and 5% early derate, with a minimum input and output delay of 0 ps from the mean arrival, is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Edge
     - From the inputs
     - To the outputs
   * - west, link layer
     - +31.1 ps
     - +57.7 ps
   * - east, switch core
     - +27.2 ps
     - +70.5 ps
   * - north, AHB-Lite
     - +16.4 ps
     - +48.0 ps
   * - north, scan (``scan_out``)
     -
     - +42.9 ps

The figures come from the routed layout of the release with sign-off's parasitics at FF. Flat timing at the chip top reads
hold inside a block a few picoseconds worse than the block alone, which these margins cover. Any skew
between your clock at a neighbour and the block's mean arrival comes off them.

Hand-off views
--------------

``make views`` writes the views below into ``build/handoff`` from the routed database that sign-off
judges and from its GDS. ``FLOW_RESULTS`` on make's command line names another database, and ``HANDOFF``
and ``VIEWS_WORK`` other folders. Each corner's views come from a session that holds that corner's
libraries alone, so that no other corner's delays enter them. The parasitics are extracted as sign-off
extracts them, from the layout's DEF with the kit's rules and via resistances, so the SPEF equals the one
that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tlp_order.gds``
     - routed layout, checked to hold no shape above M7, with its time stamps set to zero
   * - ``tlp_order.lef``
     - outline, pins, obstructions on M1 to M7 only, the reserved M7 stripes left free
   * - ``tlp_order_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode, with clk_core and hclk as clocks
   * - ``tlp_order.v``
     - routed netlist with the scan chains stitched, without fill, decap and tap cells
   * - ``tlp_order.spef``
     - extracted parasitics of the routed block, for every corner, since the kit has one set of rules
   * - ``tlp_order_func_SS.sdc`` and the other five
     - stand-alone constraints of the functional and shift modes at SS, TT and FF
   * - ``make_stack.py``
     - the script that derives the seven-layer set-up from the installed ASAP7 kit
   * - ``tlp_order_pins.tsv``
     - the pins of each edge in order, with their layer and place
   * - ``tlp_order.sha256``
     - the database that the views come from, and the SHA-256 checksums of the GDS, SPEF and netlist

The step fails when the GDS holds a shape above M7, when an M7 shape of the abstract lies on a reserved
stripe, when a pin of the abstract lies on another edge or layer than the pin order gives, or when an
obstruction of the abstract lies outside M1 to M7.

``make views-commit`` copies the text views (LEF, Liberty, SDC, pin order and checksums) into
``handoff/`` at the project's root, where the release keeps them. Sign-off rebuilds the views and compares
them with the committed ones: text must be equal, and Liberty figures may differ by 1% or 0.5 ps. The
GDS, the SPEF and the netlist stay build products, and their checksums in ``tlp_order.sha256`` show that
a rebuild gave the same files. Two builds of the views from one database gave identical files, GDS and
SPEF included, and two builds of release 1.0's database from the same sources gave identical databases.

Timing models
~~~~~~~~~~~~~

The models describe the functional mode, with ``scan_en`` held low. Each input has setup and hold arcs
against its clock and each output has clock-to-output arcs, early and late. The models are written with
sign-off's derates in force: 5% early and late on the cells and wires of the block, and 10% on the
register files' own delays. The timer puts those derates into the setup and hold arcs, which therefore
hold the block's own variation, late data against an early clock for setup and the reverse for hold. It
leaves the clock-to-output arcs and the clock tree arcs at their nominal delays. No cell drives the inputs
while the models are written, so the arcs take the slew that your nets bring.

Apply these derates to the model's instances at your chip top:

.. code-block:: tcl

    set_timing_derate -cell_delay -early 0.95 [get_cells $blocks]
    set_timing_derate -cell_delay -late 1.05 [get_cells $blocks]
    set_timing_derate -cell_check -early 1.0 [get_cells $blocks]
    set_timing_derate -cell_check -late 1.0 [get_cells $blocks]

A chip-wide ``set_timing_derate -early 0.95`` and ``-late 1.05`` already does the first two, since it
scales cell and wire delays but not timing checks. The first two scale each clock-to-output arc as
sign-off scales every cell and wire between the clock pin and the output. Never derate the setup and
hold arcs (``-cell_check``), since they already hold the block's variation and would count it twice.
Your own tree and wires up to the block's pins take your derates as usual.

The capacitance of each output pin in the models is the block's own wire from its output buffer to the
pin, up to 28 fF on the long east lanes. Your timer adds it to the load of your net, and the delay tables
count it, so an output's delay holds the whole wire inside the block.

The clock tree arcs give the nominal earliest and latest insertion delay from the clock pin to the
clock pins of the flops and register files, at a clock slew of 0 ps. Balance your clock tree to them,
with your own derates on them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - clk_core insertion (ps)
     - hclk insertion (ps)
   * - SS
     - 165.5 to 230.6
     - 46.0 to 50.3
   * - TT
     - 127.1 to 178.1
     - 35.2 to 39.0
   * - FF
     - 106.0 to 150.1
     - 29.3 to 32.8

Constraints
~~~~~~~~~~~

``scripts/write_handoff_sdc.py`` writes one SDC for each mode and corner from ``flow/constraints``, and
each file says so in its first lines. The files read nothing from outside the hand-off. Sign-off counts
each port budget from the clock arrival at one reference register, the flop whose arrival lies nearest
the mean of all flops, and takes that register's late arrival for a ``-max`` delay and its early arrival
for a ``-min`` delay, on inputs and outputs alike. The files give the result as numbers: an input delay is
the budget plus the arrival, and an output delay is the budget less it. For example, a west input at SS
has a maximum input delay of 500 + 242.297 = 742.297 ps and a minimum input delay of 207.895 ps. The
arrivals include the BUFx4_ASAP7_75t_L that drives the clock port. Read with the hand-off netlist and SPEF,
the files give every port sign-off's slack, and ``make check-views`` holds them to it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk_core, functional (ps)
     - clk_core, shift (ps)
     - hclk, both modes (ps)
   * - SS
     - 242.297 late, 207.895 early
     - 249.513 late, 213.052 early
     - 64.918 late, 55.091 early
   * - TT
     - 180.220 late, 155.780 early
     - 186.359 late, 159.593 early
     - 48.720 late, 41.596 early
   * - FF
     - 146.054 late, 126.179 early
     - 151.509 late, 130.208 early
     - 39.508 late, 33.914 early

The shift mode counts clk_core from another register, since the case analysis on ``scan_en`` changes
which registers the timer sees behind the clock gates, and with them the mean. Each file names its
reference registers.

Timing models against sign-off
------------------------------

``make check-views`` times every input and output that has clock arcs in the models twice at SS and FF,
the clocks, resets and scan ports aside. The first session times the routed block as sign-off does,
with the functional mode's own constraints, their drivers, loads, derates and reference registers, and
the SPEF above. The second times the model alone in a top level that holds one instance of it, with the
hand-off functional constraints, whose drivers, loads and 5% derates stand for your chip top as the
derates above describe. The check fails when a port's setup or hold slack in the model differs from
sign-off's by more than 2 ps or 1%, whichever is larger, except by the known differences below, or when
a slack is missing on either side. It then times the hand-off netlist, SPEF and constraints of each mode
alone, and fails when any port's slack or the worst slack differs from sign-off's by more than 0.5 ps.

The table below comes from ``make check-views`` on the routed layout of release 1.1, and shows the first,
middle and last ports of each edge. A negative difference means that the model is the more pessimistic.

======  =====  ====================  =====  =============  ==========  ===============
Corner  Edge   Port                  Check  Sign-off (ps)  Model (ps)  Difference (ps)
======  =====  ====================  =====  =============  ==========  ===============
SS      east   ``egr_cu_data[4]``    setup  366.2          367.6       1.42
SS      east   ``egr_cu_data[4]``    hold   92.9           90.9        -2.00
SS      east   ``egr_cu_data[5]``    setup  358.3          359.6       1.33
SS      east   ``egr_cu_data[5]``    hold   98.3           96.3        -1.97
SS      east   ``egr_cu_hdr[3]``     setup  357.7          359.2       1.51
SS      east   ``egr_cu_hdr[3]``     hold   94.0           91.9        -2.04
SS      east   ``egr_lane0[0]``      setup  371.2          369.0       -2.24
SS      east   ``egr_lane0[0]``      hold   179.5          181.4       1.85
SS      east   ``egr_lane0[19]``     setup  294.3          292.4       -1.92
SS      east   ``egr_lane0[19]``     hold   238.5          239.6       1.16
SS      east   ``egr_valid[1]``      setup  385.8          383.2       -2.54
SS      east   ``egr_valid[1]``      hold   161.1          162.8       1.71
SS      north  ``haddr[6]``          setup  1341.9         1335.7      -6.24
SS      north  ``haddr[6]``          hold   71.6           56.4        -15.17
SS      north  ``hrdata[15]``        setup  1925.6         1924.9      -0.71
SS      north  ``hrdata[15]``        hold   118.4          118.8       0.34
SS      north  ``hrdata[2]``         setup  1927.5         1926.8      -0.67
SS      north  ``hrdata[2]``         hold   115.9          116.2       0.33
SS      north  ``hrdata[30]``        setup  1900.4         1899.7      -0.77
SS      north  ``hrdata[30]``        hold   137.9          138.2       0.31
SS      north  ``hsel``              setup  1538.9         1539.2      0.32
SS      north  ``hsel``              hold   93.2           92.7        -0.48
SS      north  ``hwdata[0]``         setup  1862.8         1862.8      0.02
SS      north  ``hwdata[0]``         hold   74.3           73.5        -0.83
SS      west   ``ing_cr_count[0]``   setup  498.3          495.9       -2.49
SS      west   ``ing_cr_count[0]``   hold   177.0          179.0       1.96
SS      west   ``ing_cr_count[11]``  setup  547.9          545.3       -2.66
SS      west   ``ing_cr_count[11]``  hold   135.7          137.7       1.93
SS      west   ``ing_desc0[32]``     setup  434.5          435.9       1.43
SS      west   ``ing_desc0[32]``     hold   121.9          119.9       -2.03
SS      west   ``ing_desc0[4]``      setup  408.2          410.1       1.94
SS      west   ``ing_desc0[4]``      hold   135.2          132.8       -2.40
SS      west   ``ing_desc1[45]``     setup  479.2          473.6       -5.57
SS      west   ``ing_desc1[45]``     hold   91.6           95.0        3.42
SS      west   ``ing_ready``         setup  516.4          513.9       -2.56
SS      west   ``ing_ready``         hold   152.5          154.3       1.87
FF      east   ``egr_cu_data[4]``    setup  475.7          477.2       1.56
FF      east   ``egr_cu_data[4]``    hold   35.0           33.1        -1.91
FF      east   ``egr_cu_data[5]``    setup  473.2          474.6       1.45
FF      east   ``egr_cu_data[5]``    hold   36.7           34.9        -1.84
FF      east   ``egr_cu_hdr[3]``     setup  477.5          479.1       1.56
FF      east   ``egr_cu_hdr[3]``     hold   32.9           30.9        -2.00
FF      east   ``egr_lane0[0]``      setup  477.8          475.4       -2.36
FF      east   ``egr_lane0[0]``      hold   86.3           88.1        1.80
FF      east   ``egr_lane0[19]``     setup  448.3          446.1       -2.19
FF      east   ``egr_lane0[19]``     hold   113.3          114.9       1.63
FF      east   ``egr_valid[1]``      setup  490.2          487.8       -2.40
FF      east   ``egr_valid[1]``      hold   74.9           76.6        1.70
FF      north  ``haddr[6]``          setup  1730.3         1727.6      -2.75
FF      north  ``haddr[6]``          hold   25.5           17.8        -7.74
FF      north  ``hrdata[15]``        setup  2006.8         2006.4      -0.43
FF      north  ``hrdata[15]``        hold   55.1           55.3        0.19
FF      north  ``hrdata[2]``         setup  2006.4         2006.0      -0.43
FF      north  ``hrdata[2]``         hold   55.1           55.3        0.18
FF      north  ``hrdata[30]``        setup  1997.2         1996.8      -0.42
FF      north  ``hrdata[30]``        hold   64.4           64.5        0.19
FF      north  ``hsel``              setup  1821.9         1822.0      0.16
FF      north  ``hsel``              hold   38.3           38.0        -0.34
FF      north  ``hwdata[0]``         setup  1974.7         1974.7      0.09
FF      north  ``hwdata[0]``         hold   26.2           25.7        -0.47
FF      west   ``ing_cr_count[0]``   setup  607.9          605.5       -2.45
FF      west   ``ing_cr_count[0]``   hold   82.0           83.8        1.74
FF      west   ``ing_cr_count[11]``  setup  630.5          628.0       -2.52
FF      west   ``ing_cr_count[11]``  hold   62.1           63.9        1.78
FF      west   ``ing_desc0[32]``     setup  577.9          579.3       1.41
FF      west   ``ing_desc0[32]``     hold   47.2           45.0        -2.15
FF      west   ``ing_desc0[4]``      setup  569.6          571.3       1.76
FF      west   ``ing_desc0[4]``      hold   53.1           50.6        -2.44
FF      west   ``ing_desc1[45]``     setup  586.7          583.5       -3.23
FF      west   ``ing_desc1[45]``     hold   41.9           43.8        1.92
FF      west   ``ing_ready``         setup  617.5          615.0       -2.48
FF      west   ``ing_ready``         hold   72.6           74.4        1.76
======  =====  ====================  =====  =============  ==========  ===============

Over all 328 compared ports, the differences lie in these ranges. Release 1.1's ECO gave the address
inputs ``haddr`` new loads in the held address register, far from their old ones on the same nets, and the
model reads their hold up to 15.7 ps tighter than sign-off does. That side is safe, and the comparison
accepts it on ``haddr`` hold only; keep no extra margin for it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Ports
     - Check
     - SS (ps)
     - FF (ps)
   * - east, clk_core
     - setup
     - -3.27 to +1.56
     - -2.58 to +1.57
   * - east, clk_core
     - hold
     - -2.18 to +2.01
     - -2.00 to +1.86
   * - west, clk_core
     - setup
     - -6.43 to +1.96
     - -3.84 to +1.76
   * - west, clk_core
     - hold
     - -7.63 to +4.85
     - -4.45 to +2.83
   * - north, hclk
     - setup
     - -6.25 to +0.32
     - -2.77 to +0.16
   * - north, hclk
     - hold
     - -15.73 to +0.34
     - -8.05 to +0.20

Two differences come from the Liberty format and no derate removes them, because they are offsets, not
shares of a delay. The check allows each a bound of its own.

- Liberty gives a pin one capacitance, so your timer drives the clk_core pin as a lumped load of 11.3 fF,
  where sign-off drives the wire behind the pin through its resistance. In the model every clk_core arc
  starts 2 to 2.5 ps late. Clock-to-output arcs and hold arcs of the inputs come out pessimistic by up
  to 3.3 ps, and setup arcs of the inputs and early clock-to-output arcs optimistic by up to 2.0 ps. The
  check allows 3.5 ps on every clk_core port. hclk's wire is short, and its ports stay within 1.1 ps.
- A few west inputs reach their registers over long wires, which the model also lumps into the pin's
  capacitance. ``ing_valid[1]`` hold (-7.6 ps at SS, -4.4 ps at FF) and ``ing_desc1[31]`` setup (-6.4 ps
  at SS) are pessimistic. ``ing_desc1[43]`` hold (+4.8 ps at SS, +2.8 ps at FF) and ``ing_desc1[45]``
  hold (+3.4 ps at SS) are optimistic. The check allows 10 ps on ``ing_valid`` and ``ing_desc1``.

The reset and scan ports are left out of the comparison. The model's hold arc of ``hresetn`` is 8.6 ps
pessimistic at SS and 4.5 ps at FF, for the same reason as the west inputs.

Time the boundary with the models and the derates above for setup, where the model is at most 2 ps
optimistic. For hold into the block, keep 5 ps of margin on ``ing_desc1`` and ``ing_valid``, and 2 ps on
every other clk_core port, or time those paths flat: the hand-off netlist, SPEF and constraints give
sign-off's slack at every port within 0.5 ps, and a flat run with the block's netlist and SPEF under your
top needs no margin.
