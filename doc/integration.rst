tlp_order Integration Notes
===========================

Each of the ten ports of the switch has one copy of tlp_order, abutted to its link layer on the west and
facing the central switch core on the east. These notes give what you need to place and connect it. The
ports, their handshakes and the register map are in tlp_order Interface. The block's outline and figures are in tlp_order
Specification, section Floorplan.

Release 2.0 is the 900 MHz grade of release 1.1 and takes its place at the chip top. clk_core runs at 1.111 ns
at SS, 0.63 V and 100 C, and hclk and the shift mode keep their periods. The ports, pin places, pin order,
outline and M7 reservation are those of release 1.1, and sign-off's frozen check found no change in any of
them (Run 32). The views keep their names, and the pins of the LEF abstract are equal to release 1.1's. What
you renew is the content of the models and constraints, the clock arrival that you balance to, and the
supply figures. The timing, clock and supply figures below come from the routed layout of Run 32 unless
they name another run.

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
the north budget is that of the hclk period. They are release 1.1's budgets in ns, now against a clk_core
period of 1.111 ns. They count from the mean clock arrival at the block's registers, so your clock to a
neighbour must arrive at the same mean time as inside the block, and any skew between the two is yours to
budget. The block assumes that a BUFx4_ASAP7_75t_L drives each input and that each output drives 5 fF. If
your neighbour is farther away or drives more weakly, you must buffer at the chip level. ``rst_core_n`` is
asynchronous and bounded by one clk_core period.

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
also meets releases 1.1 and 2.0. In scan shift, hold both resets high.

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

Each read and write port of the register files is clocked only in a cycle in which it reads or writes
(see Register file clocks below), so the block's power follows the traffic. Sign-off takes its power in the
steady full-rate phase of the testbench's workload run (3,384.9 to 6,720.9 ns), in which the queues keep their
entries in flops and no register file port is clocked (Run 27). There the block draws 53.9 mW at TT, which is
about 77 mA per rail at 0.7 V. The register files take 36.7 mW of it, since sign-off adds their specified
power (2.0 mW for each 64x64 and 1.2 mW for each 32x46) to their models' own. From ideal feed points the
block's own static drop in that window is 9.69 mV (1.38%) on VDD and 9.58 mV (1.37%) on VSS.

In the posted-drain window of the same run (7,001.7 to 7,056.2 ns) queue 0 reads both its banks in 92% of
the cycles (Run 27), so those banks draw more there than in the steady window. The drop in that window is
produced by ``make ir-drain``, which the clean checkout's ``make signoff`` runs after the whole sign-off
run. See the README for its figure.

The drops of the levels add. With a chip budget of 3% per rail, as the block's own limit, the steady window
leaves your grid from the bumps to the feed points 1.62% (11.3 mV). Take the larger of the block's two
drops, the posted-drain one from the README, and give your grid what remains of your budget. These power
and drop figures rest on the register files' typical-only models and are estimates.

Clocks and hold at the boundary
-------------------------------

The port budgets count from the mean clock arrival at the block's flops, and the hand-off constraints
below give, for each corner, the arrival at the reference register that sign-off takes for it. Balance
your clock to each neighbour so that it arrives at that mean time. Sign-off measured the block's tree as
follows, counting the BUFx4_ASAP7_75t_L that drives each clock port:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core, mean arrival at the flops
     - 234.1
     - 173.3
     - 139.4
   * - hclk, mean arrival at the flops
     - 57.7
     - 43.5
     - 35.5
   * - clk_core, farthest port register from the mean
     - 23.0
     - 17.2
     - 14.3

The clk_core arrival at SS is 9.0 ps later than release 1.1's 225.1 ps (Run 25), so a chip clock balanced
for release 1.1 must be balanced again. The port registers of hclk lie within 1.1 ps of their mean at
every corner. Over all of the block's registers sign-off reports a clk_core skew of 53.9 ps, and the
largest clock slew at TT is 30.5 ps against the limit of 60 ps.

Inside the block, the hold slack left at the boundary at FF in the functional mode, after 8 ps of hold
uncertainty and 5% early derate, with a minimum input and output delay of 0 ps from the mean arrival, is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Edge
     - From the inputs
     - To the outputs
   * - west, link layer
     - +16.2 ps
     - +43.9 ps
   * - east, switch core
     - +17.1 ps
     - +62.1 ps
   * - north, AHB-Lite
     - +20.2 ps
     - +49.2 ps
   * - north, scan (``scan_out``)
     -
     - +50.9 ps

The figures come from the routed layout of Run 32 with sign-off's parasitics at FF. Flat timing at the chip
top reads hold inside a block a few picoseconds worse than the block alone, which these margins cover. Any
skew between your clock at a neighbour and the block's mean arrival comes off them.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

In release 2.0 the rclk and wclk pins of the 18 register files are no longer clocked in every cycle. Each
port has a clock gate of its own (ICGx5_ASAP7_75t_L) inside the block, enabled by the registered ``ren`` or
``wen`` that also drives the macro, with SE on ``scan_en``, so in shift mode every port is clocked. The
gates hang on the block's own clk_core tree behind one buffer per pin channel, and nothing changes at the
clock port. They clock each register file 14 to 30 ps ahead of the flops that drive its inputs at FF (Run
27, from the router's extraction), which keeps the register files' hold cheap. The register files' timing
rests on their typical-only models and is an estimate.

Spare cells
-----------

Release 2.1 holds 115 clusters of spare cells, so that a fix found after tape-out can be made on the masks V1
to M4 with every cell in place (tlp_order Specification, section Spare cells). Each cluster holds two NAND2,
two NOR2, one AOI21, OAI21, AOI22 and XOR2, two INVx2 and two BUFx4f, a TIELO and a TIEHI, and two scan flops.
The map below shows them on Run 35's layout: SLVT logic spares in the east half, LVT in the west, clk_core
spare flops everywhere but over the AHB slave, where six clusters have hclk flops.

.. image:: ../runs/spare_map.png
   :width: 720
   :alt: Spare cells of the routed block: 80 clusters with SLVT logic spares east of the centre line, 35 with
         LVT logic spares west of it, hclk spare flops in the north-east corner

``handoff/tlp_order_spares.tsv`` lists every spare (instance, cell, clock of a spare flop, cluster, lower-left
corner in um). It is written from the final DEF and compared by sign-off with the one that a rebuild writes.
The spares change nothing at the ports, and the spare flops are ordinary sinks of the clock trees and members
of the scan chains: chains 0 to 6 hold 1,467 or 1,468 flops, chain 7 holds 74. A spare flop's D is tied low,
so in functional mode it holds 0, and in shift mode it shifts like every other flop.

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
     - the pins of each edge in order, with their layer and place, unchanged from release 1.1
   * - ``tlp_order_spares.tsv``
     - the spare cells, with their cluster, place and the clock of each spare flop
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
Your own tree and wires up to the block's pins take your derates as usual. These derates are release 1.1's,
and ``make check-views`` holds the models under them to sign-off on the layout of Run 32 (see Timing
models against sign-off).

The capacitance of each output pin in the models is the block's own wire from its output buffer to the
pin, up to 20 fF on the long east lanes. Your timer adds it to the load of your net, and the delay tables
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
     - 159.0 to 246.8
     - 45.8 to 49.9
   * - TT
     - 118.2 to 186.3
     - 35.0 to 38.4
   * - FF
     - 95.4 to 153.7
     - 29.1 to 32.1

Constraints
~~~~~~~~~~~

``scripts/write_handoff_sdc.py`` writes one SDC for each mode and corner from ``flow/constraints``, and
each file says so in its first lines. The files read nothing from outside the hand-off. Sign-off counts
each port budget from the clock arrival at one reference register, the flop whose arrival lies nearest
the mean of all flops, and takes that register's late arrival for a ``-max`` delay and its early arrival
for a ``-min`` delay, on inputs and outputs alike. The files give the result as numbers: an input delay is
the budget plus the arrival, and an output delay is the budget less it. For example, a west input at SS
has a maximum input delay of 500 + 252.069 = 752.069 ps and a minimum input delay of 216.207 ps. The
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
     - 252.069 late, 216.207 early
     - 254.069 late, 217.547 early
     - 62.548 late, 52.919 early
   * - TT
     - 187.173 late, 159.380 early
     - 188.642 late, 160.977 early
     - 47.008 late, 40.014 early
   * - FF
     - 150.120 late, 128.701 early
     - 151.554 late, 130.544 early
     - 38.192 late, 32.779 early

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

The table below comes from ``make check-views`` on the routed layout of Run 32, and shows the first,
middle and last ports of each edge. A negative difference means that the model is the more pessimistic.

======  =====  ====================  =====  =============  ==========  ===============
Corner  Edge   Port                  Check  Sign-off (ps)  Model (ps)  Difference (ps)
======  =====  ====================  =====  =============  ==========  ===============
SS      east   ``egr_cu_data[4]``    setup  267.8          268.6       0.81
SS      east   ``egr_cu_data[4]``    hold   60.3           59.1        -1.16
SS      east   ``egr_cu_data[5]``    setup  266.8          267.3       0.49
SS      east   ``egr_cu_data[5]``    hold   59.3           58.4        -0.84
SS      east   ``egr_cu_hdr[3]``     setup  266.5          267.3       0.80
SS      east   ``egr_cu_hdr[3]``     hold   58.8           57.6        -1.17
SS      east   ``egr_lane0[0]``      setup  184.2          182.3       -1.88
SS      east   ``egr_lane0[0]``      hold   217.5          218.5       1.03
SS      east   ``egr_lane0[19]``     setup  181.3          179.5       -1.81
SS      east   ``egr_lane0[19]``     hold   221.3          222.3       1.02
SS      east   ``egr_valid[1]``      setup  272.7          271.3       -1.49
SS      east   ``egr_valid[1]``      hold   140.6          141.4       0.88
SS      north  ``haddr[6]``          setup  1369.7         1353.3      -16.35
SS      north  ``haddr[6]``          hold   76.0           61.0        -15.02
SS      north  ``hrdata[15]``        setup  1917.4         1916.8      -0.58
SS      north  ``hrdata[15]``        hold   126.6          126.9       0.26
SS      north  ``hrdata[2]``         setup  1922.7         1922.3      -0.44
SS      north  ``hrdata[2]``         hold   119.8          120.0       0.20
SS      north  ``hrdata[30]``        setup  1942.0         1941.5      -0.56
SS      north  ``hrdata[30]``        hold   106.4          106.6       0.26
SS      north  ``hsel``              setup  1563.8         1553.3      -10.45
SS      north  ``hsel``              hold   103.7          103.3       -0.36
SS      north  ``hwdata[0]``         setup  1872.4         1872.1      -0.23
SS      north  ``hwdata[0]``         hold   79.5           79.0        -0.46
SS      west   ``ing_cr_count[0]``   setup  427.7          426.2       -1.52
SS      west   ``ing_cr_count[0]``   hold   115.3          116.4       1.07
SS      west   ``ing_cr_count[11]``  setup  410.2          408.5       -1.68
SS      west   ``ing_cr_count[11]``  hold   127.0          128.0       0.97
SS      west   ``ing_desc0[32]``     setup  367.0          367.5       0.53
SS      west   ``ing_desc0[32]``     hold   74.3           72.9        -1.46
SS      west   ``ing_desc0[4]``      setup  375.3          376.3       0.97
SS      west   ``ing_desc0[4]``      hold   65.3           63.5        -1.84
SS      west   ``ing_desc1[45]``     setup  286.9          288.0       1.08
SS      west   ``ing_desc1[45]``     hold   122.4          121.2       -1.22
SS      west   ``ing_ready``         setup  408.7          407.1       -1.56
SS      west   ``ing_ready``         hold   119.8          120.9       1.07
FF      east   ``egr_cu_data[4]``    setup  353.8          354.9       1.08
FF      east   ``egr_cu_data[4]``    hold   19.3           17.8        -1.43
FF      east   ``egr_cu_data[5]``    setup  355.6          356.4       0.83
FF      east   ``egr_cu_data[5]``    hold   17.7           16.6        -1.13
FF      east   ``egr_cu_hdr[3]``     setup  353.7          354.8       1.04
FF      east   ``egr_cu_hdr[3]``     hold   18.0           16.6        -1.33
FF      east   ``egr_lane0[0]``      setup  323.3          321.4       -1.86
FF      east   ``egr_lane0[0]``      hold   101.4          102.4       1.01
FF      east   ``egr_lane0[19]``     setup  321.7          319.9       -1.87
FF      east   ``egr_lane0[19]``     hold   102.7          103.7       1.02
FF      east   ``egr_valid[1]``      setup  363.0          361.3       -1.66
FF      east   ``egr_valid[1]``      hold   65.2           66.4        1.18
FF      north  ``haddr[6]``          setup  1740.5         1732.8      -7.72
FF      north  ``haddr[6]``          hold   28.9           21.3        -7.61
FF      north  ``hrdata[15]``        setup  2002.2         2001.8      -0.32
FF      north  ``hrdata[15]``        hold   59.6           59.7        0.11
FF      north  ``hrdata[2]``         setup  2004.2         2004.0      -0.26
FF      north  ``hrdata[2]``         hold   57.0           57.0        0.07
FF      north  ``hrdata[30]``        setup  2012.1         2011.8      -0.32
FF      north  ``hrdata[30]``        hold   49.7           49.9        0.12
FF      north  ``hsel``              setup  1829.6         1824.6      -4.97
FF      north  ``hsel``              hold   42.8           42.5        -0.23
FF      north  ``hwdata[0]``         setup  1978.5         1978.4      -0.11
FF      north  ``hwdata[0]``         hold   29.1           28.9        -0.20
FF      west   ``ing_cr_count[0]``   setup  503.3          501.7       -1.66
FF      west   ``ing_cr_count[0]``   hold   51.9           53.1        1.17
FF      west   ``ing_cr_count[11]``  setup  494.8          493.0       -1.75
FF      west   ``ing_cr_count[11]``  hold   58.6           59.7        1.12
FF      west   ``ing_desc0[32]``     setup  466.8          467.6       0.78
FF      west   ``ing_desc0[32]``     hold   26.5           25.1        -1.42
FF      west   ``ing_desc0[4]``      setup  473.3          474.4       1.12
FF      west   ``ing_desc0[4]``      hold   20.0           18.3        -1.70
FF      west   ``ing_desc1[45]``     setup  441.1          442.1       1.02
FF      west   ``ing_desc1[45]``     hold   42.1           40.5        -1.62
FF      west   ``ing_ready``         setup  498.8          497.0       -1.70
FF      west   ``ing_ready``         hold   55.4           56.6        1.16
======  =====  ====================  =====  =============  ==========  ===============

Over all 328 compared ports, the differences lie in these ranges.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Ports
     - Check
     - SS (ps)
     - FF (ps)
   * - east, clk_core
     - setup
     - -2.32 to +0.99
     - -2.05 to +1.13
   * - east, clk_core
     - hold
     - -1.31 to +1.11
     - -1.49 to +1.25
   * - west, clk_core
     - setup
     - -1.70 to +1.11
     - -1.76 to +1.17
   * - west, clk_core
     - hold
     - -7.11 to +1.07
     - -3.90 to +1.21
   * - north, hclk
     - setup
     - -16.44 to -0.18
     - -7.81 to -0.09
   * - north, hclk
     - hold
     - -15.66 to +0.28
     - -8.03 to +0.14

The models differ from sign-off by more than 2 ps or 1% in three places. Each comes from the Liberty format,
which gives a pin one capacitance, so your timer drives the pin as a lumped load where sign-off drives the
wire behind it through its resistance. No derate removes them, because they are offsets, not shares of a
delay, and the check allows each a bound of its own.

- The clk_core pin loads 9.8 fF, and in the model every clk_core arc starts about 1 to 2 ps late.
  Clock-to-output arcs and hold arcs of the inputs come out pessimistic by up to 2.3 ps, and setup arcs of
  the inputs and early clock-to-output arcs optimistic by up to 1.3 ps. The check allows 3.5 ps on every
  clk_core port.
- The AHB address inputs ``haddr`` reach their registers over long nets. The model reads their setup up to
  16.4 ps and their hold up to 15.7 ps tighter than sign-off at SS, and 7.8 and 8.0 ps at FF. That side is
  safe, and the check accepts it on ``haddr`` alone, up to 17 ps for setup and 16 ps for hold. Keep no
  extra margin for it. ``hsel`` and ``hwrite`` read setup up to 10.5 ps tighter at SS, within 1% of their
  slack of over 1.5 ns, and the other AHB ports stay within 0.7 ps.
- The two ``ing_valid`` inputs also reach their registers over long wires. The model reads their hold up to
  7.1 ps tighter at SS and 3.9 ps at FF, on the safe side. The check allows 10 ps on ``ing_valid`` and
  ``ing_desc1``, and ``ing_desc1`` stays within 1.9 ps on this layout.

The reset and scan ports are left out of the comparison. The model's hold arc of ``hresetn`` lies within
0.4 ps of sign-off at both corners.

Time the boundary with the models and the derates above. The model is at most 1.2 ps optimistic for setup
into the block and 1.3 ps for hold at your registers behind the outputs. Keep 1.5 ps of margin on the hold
of every clk_core port, or time those paths flat: the hand-off netlist, SPEF and constraints give
sign-off's slack at every port within 0.5 ps, and a flat run with the block's netlist and SPEF under your
top needs no margin.
