tlp_order Integration Notes
===========================

Each of the ten ports of the switch has one copy of tlp_order, abutted to its link layer on the west and
facing the central switch core on the east. These notes give what you need to place and connect it. The
ports, their handshakes and the register map are in tlp_order Interface. The block's outline and figures are in tlp_order
Specification, section Floorplan.

Release 2.1 is release 2.0 with spare cells laid into the block, so that a fix found after tape-out can be
made on metal masks alone. It has release 2.0's function and grade (clk_core at 1.111 ns at SS, 0.63 V and
100 C, hclk and the shift mode at their periods) and takes its place at the chip top. The ports, pin places,
pin order, outline and M7 reservation are those of release 2.0, which kept release 1.1's, and sign-off's
frozen check against release 1.1's layout found no change in any of them (Run 36). The views keep their
names, and the pins of the LEF abstract and the pin order are equal to release 2.0's. A spare-cell list
joins the views. What you renew is the content of the models and constraints, the clock arrival that you
balance to, and the supply figures. The timing, clock and supply figures below come from release 2.1's
routed layout, built in Run 35 and judged by the whole sign-off of Run 36, unless they name another run.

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
also meets releases 1.1, 2.0 and 2.1. In scan shift, hold both resets high.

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
steady full-rate phase of the testbench's workload run (3,384.9 to 6,720.9 ns), in which the queues keep
their entries in flops and no register file port is clocked. In the posted-drain window of the same run
(7,001.7 to 7,056.2 ns) queue 0 reads both its banks in 92% of the cycles, so those banks draw more there.
Both windows' activity follows from the RTL and the testbench, which release 2.1 keeps, and was measured in
Run 27. ``make ir-drain``, which the clean checkout's ``make signoff`` runs after the whole sign-off run,
takes the drop in that window. Sign-off adds the register files' specified power (2.0 mW for each 64x64 and
1.2 mW for each 32x46) to their models' own. The block's power at TT and its own static drop from ideal
feed points are (Run 36):

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Window
     - Power
     - Register files
     - Drop on VDD
     - Drop on VSS
   * - steady full rate (sign-off)
     - 54.5 mW
     - 36.7 mW
     - 9.97 mV (1.42%)
     - 10.2 mV (1.46%)
   * - posted drain
     - 51.3 mW
     - 41.3 mW
     - 13.3 mV (1.91%)
     - 12.1 mV (1.73%)

In the steady window the block draws about 78 mA per rail at 0.7 V. In the posted-drain window the drop
of both rails is worst at queue 0's bank 0.

The drops of the levels add. With a chip budget of 3% per rail, as the block's own limit, the posted-drain
window leaves your grid from the bumps to the feed points 1.09% (7.7 mV) on VDD and 1.27% (8.9 mV) on VSS.
A larger chip budget leaves your grid its difference to these drops. The power and drop figures rest on the
register files' typical-only models and are estimates.

Clocks and hold at the boundary
-------------------------------

The port budgets count from the mean clock arrival at the block's flops, and the hand-off constraints
below give, for each corner, the arrival at the reference register that sign-off takes for it. Balance
your clock to each neighbour so that it arrives at that mean time. Sign-off measured the block's tree in the
functional mode as follows (Run 36), counting the BUFx4_ASAP7_75t_L that drives each clock port:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core, mean arrival at the flops
     - 222.2
     - 166.0
     - 134.7
   * - hclk, mean arrival at the flops
     - 59.9
     - 45.1
     - 36.7
   * - clk_core, farthest port register from the mean
     - 18.5
     - 13.2
     - 10.0

The clk_core arrival at SS is 11.9 ps earlier than release 2.0's 234.1 ps and the hclk arrival 2.2 ps later
than its 57.7 ps (Run 34), so a chip clock balanced for release 2.0 must be balanced again. The port
registers of hclk lie within 0.8 ps of their mean at every corner. Over all of the block's registers
sign-off reports a clk_core skew of 49.7 ps, and the largest clock slew at TT is 27.5 ps against the limit
of 60 ps. In the shift mode the chain ends count as port registers too, and three of them are spare flops
(see Spare cells): ``scan_in[0]`` and ``scan_in[2]`` enter their chains at ``spare_c006_flop_0`` and
``spare_c027_flop_0``, and ``scan_out[2]`` leaves from ``spare_c034_flop_1``. ``spare_c027_flop_0`` is then
the farthest clk_core port register from the mean at TT and FF, 13.3 and 11.7 ps.

Inside the block, the hold slack left at the boundary at FF in the functional mode, after 8 ps of hold
uncertainty and 5% early derate, with a minimum input and output delay of 0 ps from the early arrival at
the reference register (see Constraints below), is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Edge
     - From the inputs
     - To the outputs
   * - west, link layer
     - +20.2 ps
     - +47.8 ps
   * - east, switch core
     - +15.4 ps
     - +55.3 ps
   * - north, AHB-Lite
     - +19.2 ps
     - +50.1 ps
   * - north, scan (``scan_out``)
     -
     - +44.0 ps

Each figure is the worst hold slack over the ports of its edge and direction in sign-off's timing of the
routed layout of Run 36 with its parasitics at FF. The per-port slacks that ``make views`` takes from the
same layout, timed as sign-off times it, give the same figures. The worst ports are ``ing_desc0[7]``,
``ing_cr_count[14]``, ``egr_cu_data[2]``, ``egr_lane0[22]``, ``hwrite``, ``hrdata[29]`` and
``scan_out[1]``. Flat timing at the chip top reads hold inside a block a few picoseconds worse than the
block alone, which these margins cover. Any skew between your clock at a neighbour and the block's mean
arrival comes off them.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

Since release 2.0 the rclk and wclk pins of the 18 register files are no longer clocked in every cycle. Each
port has a clock gate of its own (ICGx5_ASAP7_75t_L) inside the block, enabled by the registered ``ren`` or
``wen`` that also drives the macro, with SE on ``scan_en``, so in shift mode every port is clocked. The
gates hang on the block's own clk_core tree behind one buffer per pin channel, and nothing changes at the
clock port. On release 2.0's layout they clocked each register file 14 to 30 ps ahead of the flops that
drive its inputs at FF (Run 27, from the router's extraction), which keeps the register files' hold cheap.
That lead was not measured again on release 2.1's layout, whose clk_core tree has 47 more buffers. There
sign-off's hold check at FF times 1,344 register file inputs, the worst with +17.0 ps (Run 36). The register
files' timing rests on their typical-only models and is an estimate.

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

Metal-only fixes
----------------

Release 2.1 holds about 115 clusters of spare cells (see the spare-cell list of the hand-off), so a logic fix
found after tape-out can be made on metal alone. Every cell, fill and tap keeps its place, and the fix costs
the masks V1 to M4 at most. V4 to M7, the chip top's M7 stripes and every clock wire stay as they are.

You run the fix with ``make metal-eco ECO_CHANGE=NAME``. It takes three inputs:

- the routed layout of release 2.1 (final DEF, netlist and GDS), copied once to ``build/metal_eco/start``;
- the change as RTL patches ``tests/cases/eco_NAME_*.patch``, applied to a copy of the sources;
- the project's synthesis script, which synthesizes the changed copy with the released settings.

Where the patch adds continuous assignments, the stage keeps the signals that they assign as nets in two
more syntheses, of the RTL before and after the patch, and gives the routed nets of their old functions new
drivers: each a small function of the net's old value and nets of its old cone, or else a copy of the new
cone. Every equality that this rests on is proved by the equivalence checker's solver. Otherwise the stage
compares the new netlist with the routed one register by register on random values, gives the nets whose
function changed a new driver, or moves a register input to new logic. It builds the new logic from the spare
types only (NAND2, NOR2, AOI21, OAI21, AOI22, XOR2, INV, BUF, and the spare flop of the register's clock for a
new register), takes the nearest free spare of each type, and puts a spare buffer ahead of new sink pins more
than 40 um from their net. A replaced gate stays in place with its output cut off on M1 to M4. The patched
netlist is proved equal to the changed RTL before any wiring. The new connections are routed in a session of
their own on M2 to M4, with every other wire held and with the pins' M1 shapes cut back to where a new via's
M1 cover stays on the pin, and spliced into the released DEF.

Before you take the result, the stage checks that:

- every cell, fill and tap is where it was, and no net outside the change differs from the start;
- no shape changed outside V1 to M4, in the DEF and in the GDS (``scripts/gds_layer_diff.py``), so that M1
  and V4 to M7 keep their masks;
- the router left no violation on the new branches (violations of a branch against the session's own blocked
  boxes or its own net's kept wiring alone are set aside: the spliced layout does not have them), the router's
  rule check finds no marker on the changed nets of the spliced layout, no new via's M1 cover leaves its pin,
  and no clock net changed;
- the patched netlist is equal to the changed RTL (the equivalence checker, with scan held off);
- setup and hold slack at SS, TT and FF in the functional and shift modes, before and after, and the pins over
  their slew and capacitance limits.

The qualification of the stage on release 2.1's layout (Runs 37, 39 and 40) showed what it can do and where
it stops. The sticky status bit Q2 took 21 spares, changed 55 nets on V1 to M4 only and kept setup, hold and
slew at every corner, and sign-off passed it on equivalence with the changed RTL, the frozen check (V4 to M7
and every cell unchanged, 55 rerouted nets), routing, DRC, LVS, slack, clocks and electrical limits (Run 40);
its routing was clean in the fifth of its attempts. The loop change Q1 took 16 spares for seven new drivers and
was proved equal to the changed RTL, but it cost about 120 ps at SS on the arbitration loop, 88.3 ps more than
the loop has, and kept two shorts in the arbiter's crowded M2 and M3. Check each fix's report and sign-off
before you take it, and do not plan a change on the arbitration loop as a metal-only fix.

The stage does not repair timing. A fix that misses timing is written all the same, and its report
(``build/metal_eco/NAME/report.rst``) names the miss; a repair could use only free spare buffers and inverters and
rerouting. Each fix has a
sign-off configuration of its own, with ``[frozen]`` holding the base layers, ports, pins, pin order, outline
and the layers V4 to M7 against the released layout.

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

``make views-commit`` copies the text views (LEF, Liberty, SDC, pin order, spare-cell list and
checksums) into ``handoff/`` at the project's root, where the release keeps them. Sign-off rebuilds the
views and compares them with the committed ones: text must be equal, and Liberty figures may differ by 1%
or 0.5 ps. The GDS, the SPEF and the netlist stay build products, and their checksums in
``tlp_order.sha256`` show that a rebuild gave the same files. Two builds of the views from one database
gave identical files, GDS and SPEF included, and two builds of release 1.0's database from the same
sources gave identical databases.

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
and ``make check-views`` holds the models under them to sign-off on the layout of Run 35 (see Timing
models against sign-off).

The capacitance of each output pin in the models is the block's own wire from its output buffer to the
pin, up to 16 fF on the long east lanes. Your timer adds it to the load of your net, and the delay tables
count it, so an output's delay holds the whole wire inside the block.

The clock tree arcs give the nominal earliest and latest insertion delay from the clock pin to the
clock pins of the flops and register files, at a clock slew of 0 ps, for the rising edge. Balance your
clock tree to them, with your own derates on them. The figures are those of Run 35's models.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - clk_core insertion (ps)
     - hclk insertion (ps)
   * - SS
     - 160.8 to 239.7
     - 47.8 to 52.1
   * - TT
     - 121.7 to 179.5
     - 36.5 to 39.9
   * - FF
     - 99.9 to 145.7
     - 30.4 to 33.2

Constraints
~~~~~~~~~~~

``scripts/write_handoff_sdc.py`` writes one SDC for each mode and corner from ``flow/constraints``, and
each file says so in its first lines. The files read nothing from outside the hand-off. Sign-off counts
each port budget from the clock arrival at one reference register, the flop whose arrival lies nearest
the mean of all flops, and takes that register's late arrival for a ``-max`` delay and its early arrival
for a ``-min`` delay, on inputs and outputs alike. The files give the result as numbers: an input delay is
the budget plus the arrival, and an output delay is the budget less it. For example, a west input at SS
has a maximum input delay of 500 + 241.192 = 741.192 ps and a minimum input delay of 203.270 ps. The
arrivals include the BUFx4_ASAP7_75t_L that drives the clock port. Read with the hand-off netlist and SPEF,
the functional files give every port sign-off's slack, and ``make check-views`` holds them to it. The
arrivals below are those of the hand-off files of Run 35's layout:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk_core, functional (ps)
     - clk_core, shift (ps)
     - hclk, both modes (ps)
   * - SS
     - 241.192 late, 203.270 early
     - 236.542 late, 202.238 early
     - 64.931 late, 54.897 early
   * - TT
     - 178.877 late, 153.124 early
     - 176.976 late, 152.064 early
     - 48.641 late, 41.553 early
   * - FF
     - 145.374 late, 123.997 early
     - 144.062 late, 123.993 early
     - 39.552 late, 33.917 early

The shift files count clk_core from another register, since the case analysis on ``scan_en`` changes
which registers the view step's timer sees behind the clock gates, and with them the mean. Each file names
its reference registers. Sign-off's own shift run (Run 36) kept the functional mode's clk_core register, so
the shift files' clk_core port delays lie off sign-off's by up to 4.7 ps on the late side and 1.1 ps on the
early side (at SS and TT). Scan port slacks move by the same amounts, against slacks of over 7.9 ns for
setup and 24 ps for hold in that mode.

Note that the hclk reference register at SS is a spare flop, ``spare_c084_flop_0``, and at TT another,
``spare_c093_flop_1``, in both modes. At FF it is ``u_ahb_slave.read_addr[3]``. The spare flops over the AHB
slave are ordinary sinks of the hclk tree (see Spare cells), so one of them can lie nearest the mean like
any other flop. Only the arrival at its clock pin enters the constraints, and a fix that takes the flop
changes its data connections, not its clock. The clk_core reference registers are flops of the design at
every corner and in both modes.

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

The table below comes from ``make check-views`` on the routed layout of Run 35, and shows the first,
middle and last ports of each edge. A negative difference means that the model is the more pessimistic.

======  =====  ====================  =====  =============  ==========  ===============
Corner  Edge   Port                  Check  Sign-off (ps)  Model (ps)  Difference (ps)
======  =====  ====================  =====  =============  ==========  ===============
SS      east   ``egr_cu_data[4]``    setup  217.1          217.8       0.73
SS      east   ``egr_cu_data[4]``    hold   107.4          106.3       -1.02
SS      east   ``egr_cu_data[5]``    setup  260.2          260.5       0.31
SS      east   ``egr_cu_data[5]``    hold   63.0           62.4        -0.56
SS      east   ``egr_cu_hdr[3]``     setup  240.5          241.2       0.72
SS      east   ``egr_cu_hdr[3]``     hold   88.1           87.1        -1.00
SS      east   ``egr_lane0[0]``      setup  202.9          201.5       -1.45
SS      east   ``egr_lane0[0]``      hold   196.8          197.6       0.81
SS      east   ``egr_lane0[19]``     setup  199.2          197.6       -1.59
SS      east   ``egr_lane0[19]``     hold   208.2          209.0       0.86
SS      east   ``egr_valid[1]``      setup  281.8          280.4       -1.43
SS      east   ``egr_valid[1]``      hold   134.8          135.5       0.69
SS      north  ``haddr[6]``          setup  1369.8         1353.7      -16.14
SS      north  ``haddr[6]``          hold   76.7           61.6        -15.16
SS      north  ``hrdata[15]``        setup  1910.6         1910.0      -0.63
SS      north  ``hrdata[15]``        hold   131.7          131.9       0.28
SS      north  ``hrdata[2]``         setup  1917.5         1917.1      -0.46
SS      north  ``hrdata[2]``         hold   123.6          123.8       0.20
SS      north  ``hrdata[30]``        setup  1937.4         1936.8      -0.57
SS      north  ``hrdata[30]``        hold   109.9          110.2       0.25
SS      north  ``hsel``              setup  1563.9         1553.7      -10.26
SS      north  ``hsel``              hold   101.8          101.5       -0.38
SS      north  ``hwdata[0]``         setup  1871.0         1870.7      -0.29
SS      north  ``hwdata[0]``         hold   80.3           79.9        -0.38
SS      west   ``ing_cr_count[0]``   setup  420.2          418.6       -1.61
SS      west   ``ing_cr_count[0]``   hold   121.9          122.7       0.77
SS      west   ``ing_cr_count[11]``  setup  436.0          434.7       -1.38
SS      west   ``ing_cr_count[11]``  hold   107.9          108.7       0.79
SS      west   ``ing_desc0[32]``     setup  354.1          354.6       0.47
SS      west   ``ing_desc0[32]``     hold   78.7           77.2        -1.43
SS      west   ``ing_desc0[4]``      setup  332.9          333.8       0.92
SS      west   ``ing_desc0[4]``      hold   96.2           94.5        -1.73
SS      west   ``ing_desc1[45]``     setup  344.9          345.7       0.83
SS      west   ``ing_desc1[45]``     hold   87.0           85.3        -1.73
SS      west   ``ing_ready``         setup  398.4          396.8       -1.58
SS      west   ``ing_ready``         hold   130.5          131.3       0.81
FF      east   ``egr_cu_data[4]``    setup  334.8          335.4       0.65
FF      east   ``egr_cu_data[4]``    hold   38.1           37.2        -0.93
FF      east   ``egr_cu_data[5]``    setup  354.8          355.1       0.31
FF      east   ``egr_cu_data[5]``    hold   20.1           19.5        -0.61
FF      east   ``egr_cu_hdr[3]``     setup  341.3          342.0       0.67
FF      east   ``egr_cu_hdr[3]``     hold   32.1           31.2        -0.90
FF      east   ``egr_lane0[0]``      setup  331.6          330.3       -1.26
FF      east   ``egr_lane0[0]``      hold   93.4           94.1        0.73
FF      east   ``egr_lane0[19]``     setup  327.9          326.6       -1.27
FF      east   ``egr_lane0[19]``     hold   97.6           98.3        0.65
FF      east   ``egr_valid[1]``      setup  366.3          365.2       -1.10
FF      east   ``egr_valid[1]``      hold   62.5           63.2        0.71
FF      north  ``haddr[6]``          setup  1741.6         1733.9      -7.70
FF      north  ``haddr[6]``          hold   28.9           21.2        -7.70
FF      north  ``hrdata[15]``        setup  1999.5         1999.1      -0.33
FF      north  ``hrdata[15]``        hold   62.1           62.2        0.14
FF      north  ``hrdata[2]``         setup  2001.9         2001.6      -0.30
FF      north  ``hrdata[2]``         hold   58.9           59.0        0.06
FF      north  ``hrdata[30]``        setup  2010.1         2009.7      -0.33
FF      north  ``hrdata[30]``        hold   51.6           51.8        0.13
FF      north  ``hsel``              setup  1830.1         1825.1      -4.97
FF      north  ``hsel``              hold   41.7           41.4        -0.24
FF      north  ``hwdata[0]``         setup  1977.9         1977.7      -0.18
FF      north  ``hwdata[0]``         hold   29.8           29.6        -0.13
FF      west   ``ing_cr_count[0]``   setup  497.8          496.7       -1.07
FF      west   ``ing_cr_count[0]``   hold   56.5           57.2        0.70
FF      west   ``ing_cr_count[11]``  setup  505.4          504.1       -1.25
FF      west   ``ing_cr_count[11]``  hold   49.8           50.6        0.80
FF      west   ``ing_desc0[32]``     setup  463.3          463.7       0.41
FF      west   ``ing_desc0[32]``     hold   27.0           26.0        -1.00
FF      west   ``ing_desc0[4]``      setup  456.3          457.0       0.72
FF      west   ``ing_desc0[4]``      hold   32.7           31.5        -1.22
FF      west   ``ing_desc1[45]``     setup  460.2          460.8       0.63
FF      west   ``ing_desc1[45]``     hold   29.7           28.5        -1.11
FF      west   ``ing_ready``         setup  491.2          490.0       -1.18
FF      west   ``ing_ready``         hold   61.7           62.5        0.75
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
     - -1.92 to +0.84
     - -1.44 to +0.71
   * - east, clk_core
     - hold
     - -1.13 to +1.01
     - -1.00 to +0.84
   * - west, clk_core
     - setup
     - -2.31 to +0.94
     - -2.20 to +0.75
   * - west, clk_core
     - hold
     - -6.99 to +1.14
     - -3.56 to +1.40
   * - north, hclk
     - setup
     - -16.29 to -0.19
     - -7.80 to -0.09
   * - north, hclk
     - hold
     - -15.64 to +0.28
     - -8.04 to +0.15

The ranges run over every compared port of the two sessions' tables in ``build/handoff_work``. The
step's log starts each range at zero, so it prints +0.00 where every difference is negative.

The check allows a bound of its own in three places, where the models can differ from sign-off by more
than 2 ps or 1%. Each comes from the Liberty format, which gives a pin one capacitance, so your timer
drives the pin as a lumped load where sign-off drives the wire behind it through its resistance. No derate
removes them, because they are offsets, not shares of a delay. On this layout only ``haddr`` and
``ing_valid`` go beyond 2 ps or 1%.

- The clk_core pin loads 7.6 fF at SS, and in the model every clk_core arc starts about 1 to 2 ps late.
  Clock-to-output arcs and hold arcs of the inputs come out pessimistic by up to 1.9 ps, and setup arcs of
  the inputs and early clock-to-output arcs optimistic by up to 1.0 ps, ``ing_valid`` and ``ing_desc1``
  aside. The check allows 3.5 ps on every clk_core port.
- The AHB address inputs ``haddr`` reach their registers over long nets. The model reads their setup up to
  16.3 ps and their hold up to 15.6 ps tighter than sign-off at SS, and 7.8 and 8.0 ps at FF. That side is
  safe, and the check accepts it on ``haddr`` alone, up to 17 ps for setup and 16 ps for hold. Keep no
  extra margin for it. The AHB control inputs (``hsel``, ``hwrite``, ``hready``, ``htrans[1]`` and
  ``hsize``) read setup 10.2 to 10.4 ps tighter at SS and about 5 ps at FF, within 1% of their slack of
  over 1.48 ns, and the other AHB ports stay within 0.7 ps.
- The two ``ing_valid`` inputs also reach their registers over long wires. The model reads their hold up to
  7.0 ps tighter at SS and 3.6 ps at FF, on the safe side. The check allows 10 ps on ``ing_valid`` and
  ``ing_desc1``. On this layout ``ing_desc1`` stays within 2.31 ps. Its bit 0 reads setup that much tighter
  at SS and hold 1.14 ps looser at SS and 1.40 ps at FF, and a few other bits read hold up to 0.9 ps
  looser. These are the only inputs whose hold the model reads optimistic.

The reset and scan ports are left out of the comparison. The model's hold arc of ``hresetn`` lies within
0.4 ps of sign-off at both corners.

Time the boundary with the models and the derates above. The model is at most 0.9 ps optimistic for setup
into the block, 1.4 ps for hold at the inputs (``ing_desc1[0]``) and 1.0 ps for hold at your registers
behind the outputs. Keep 1.5 ps of margin on the hold of every clk_core port, or time those paths flat:
the hand-off netlist, SPEF and constraints give sign-off's slack at every port within 0.5 ps, and a flat
run with the block's netlist and SPEF under your top needs no margin.
