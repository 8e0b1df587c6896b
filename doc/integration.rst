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

The layout of Run 41 corrects release 2.1 in four points and keeps its ports, pin places, pin order,
outline, M7 reservation and spare-cell plan. Two of them change what you see at the ports. ``ing_ready``
now falls and rises at the same edge as ``egr_cu_ready`` when the core enters and leaves reset, one edge
earlier than in release 2.1. A queue that meets a stream of two headers a cycle with seven or more entries
in its flops now grants two a cycle from the first cycle, where release 2.1 lost one grant slot. The shift
constraints now time ``scan_en``, and the feed point columns are unchanged. Figures that name Run 41 are
those of this layout.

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
credit advertisement waits. Both change at one clk_core edge, the edge at which the block's own reset
regions change. Reads of the core's registers answer ERROR until the AHB slave sees the core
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
lists them. Connect your supply to every feed point. The columns miss the 40 um pitch that the requirements
give, because your stripes leave no set of five columns 40 um apart (tlp_order Specification, section Stack
and power grid), and the block's figures of static drop are taken at these points.

Each read and write port of the register files is clocked only in a cycle in which it reads or writes
(see Register file clocks below), so the block's power follows the traffic. Sign-off takes its power in the
steady full-rate phase of the testbench's workload run (3,383.8 to 6,719.8 ns), in which the queues keep
their entries in flops and no register file port is clocked. In the posted-drain window of the same run
(7,001.7 to 7,056.2 ns) queue 0 reads both its banks in 92% of the cycles, so those banks draw more there.
Both windows' activity follows from the RTL and the testbench, and was measured in Run 27; in the
corrected layout both windows start one cycle earlier, since ``ing_ready`` rises one edge earlier after reset. ``make ir-drain``, which the clean checkout's ``make signoff`` runs after the whole sign-off run,
takes the drop in that window. Sign-off adds the register files' specified power (2.0 mW for each 64x64 and
1.2 mW for each 32x46) to their models' own. The block's power at TT and its own static drop from ideal
feed points are (Run 41):

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Window
     - Power
     - Register files
     - Drop on VDD
     - Drop on VSS
   * - steady full rate (sign-off)
     - 55.2 mW
     - 36.7 mW
     - 9.75 mV (1.39%)
     - 10.8 mV (1.54%)
   * - posted drain
     - 51.5 mW
     - 41.3 mW
     - 13.2 mV (1.89%)
     - 12.0 mV (1.71%)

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
has a maximum input delay of 500 + 245.287 = 745.287 ps and a minimum input delay of 206.861 ps. The
arrivals include the BUFx4_ASAP7_75t_L that drives the clock port. Read with the hand-off netlist and SPEF,
the files of both modes give every port sign-off's slack, and ``make check-views`` holds them to it. Both
modes take the same reference registers. The arrivals below are those of the hand-off files of Run 41's
layout:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - clk_core, both modes (ps)
     - hclk, both modes (ps)
   * - SS
     - 245.287 late, 206.861 early
     - 61.476 late, 52.072 early
   * - TT
     - 181.346 late, 153.629 early
     - 46.412 late, 39.362 early
   * - FF
     - 145.380 late, 124.321 early
     - 37.771 late, 32.426 early

The shift files time ``scan_en`` from clk_core to the SE pin of every clk_core register and clock gate,
and hold the SE pins of the hclk registers at 1 with a query of all registers on hclk. If you read these
files at the chip top rather than with the block alone, scope that query to the block's instance, or it
holds the SE pins of your own hclk registers too.

Note that the clk_core reference register at TT is a spare flop, ``spare_c039_flop_0``. The spare flops are
ordinary sinks of the clock trees (see Spare cells), so one of them can lie nearest the mean like any other
flop. Only the arrival at its clock pin enters the constraints, and a fix that takes the flop changes its
data connections, not its clock. The other reference registers are flops of the design:
``u_grant_path.u_scoreboard.write_record[35]`` (clk_core at SS), ``g_queue[5].u_queue.bank_wdata[45]``
(clk_core at FF), and ``u_ahb_slave.hrdata[29]``, ``u_ahb_slave.ctrl[0]`` and ``u_ahb_slave.hrdata[17]``
(hclk at SS, TT and FF).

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

The table below comes from ``make check-views`` on the routed layout of Run 41, and shows the first,
middle and last ports of each edge. A negative difference means that the model is the more pessimistic.

======  =====  ====================  =====  =============  ==========  ===============
Corner  Edge   Port                  Check  Sign-off (ps)  Model (ps)  Difference (ps)
======  =====  ====================  =====  =============  ==========  ===============
SS      east   ``egr_cu_data[4]``    setup  270.1          270.8       0.74
SS      east   ``egr_cu_data[4]``    hold   58.5           57.5        -1.05
SS      east   ``egr_cu_data[5]``    setup  273.8          274.4       0.59
SS      east   ``egr_cu_data[5]``    hold   55.8           54.9        -0.89
SS      east   ``egr_cu_hdr[3]``     setup  272.5          272.9       0.45
SS      east   ``egr_cu_hdr[3]``     hold   58.3           57.5        -0.78
SS      east   ``egr_lane0[0]``      setup  213.2          211.8       -1.32
SS      east   ``egr_lane0[0]``      hold   184.4          185.0       0.60
SS      east   ``egr_lane0[19]``     setup  208.2          206.6       -1.64
SS      east   ``egr_lane0[19]``     hold   202.8          203.5       0.71
SS      east   ``egr_valid[1]``      setup  291.5          289.8       -1.63
SS      east   ``egr_valid[1]``      hold   128.8          129.7       0.81
SS      north  ``haddr[6]``          setup  1402.0         1395.7      -6.33
SS      north  ``haddr[6]``          hold   83.0           67.7        -15.33
SS      north  ``hrdata[15]``        setup  1915.0         1914.5      -0.51
SS      north  ``hrdata[15]``        hold   129.4          129.6       0.18
SS      north  ``hrdata[2]``         setup  1910.0         1909.6      -0.43
SS      north  ``hrdata[2]``         hold   128.4          128.6       0.14
SS      north  ``hrdata[30]``        setup  1929.7         1929.3      -0.44
SS      north  ``hrdata[30]``        hold   116.2          116.4       0.18
SS      north  ``hsel``              setup  1606.0         1605.6      -0.44
SS      north  ``hsel``              hold   120.9          120.6       -0.31
SS      north  ``hwdata[0]``         setup  1863.1         1862.8      -0.35
SS      north  ``hwdata[0]``         hold   84.4           83.9        -0.44
SS      west   ``ing_cr_count[0]``   setup  419.9          418.4       -1.53
SS      west   ``ing_cr_count[0]``   hold   119.6          120.4       0.80
SS      west   ``ing_cr_count[11]``  setup  411.7          409.9       -1.85
SS      west   ``ing_cr_count[11]``  hold   131.2          132.1       0.90
SS      west   ``ing_desc0[32]``     setup  371.8          372.3       0.48
SS      west   ``ing_desc0[32]``     hold   64.0           62.9        -1.04
SS      west   ``ing_desc0[4]``      setup  362.4          363.3       0.96
SS      west   ``ing_desc0[4]``      hold   70.0           68.2        -1.86
SS      west   ``ing_desc1[45]``     setup  351.6          352.5       0.99
SS      west   ``ing_desc1[45]``     hold   82.1           80.2        -1.90
SS      west   ``ing_ready``         setup  240.6          239.2       -1.42
SS      west   ``ing_ready``         hold   271.8          272.4       0.63
FF      east   ``egr_cu_data[4]``    setup  355.7          356.6       0.87
FF      east   ``egr_cu_data[4]``    hold   18.6           17.4        -1.17
FF      east   ``egr_cu_data[5]``    setup  356.8          357.5       0.68
FF      east   ``egr_cu_data[5]``    hold   18.7           17.7        -1.02
FF      east   ``egr_cu_hdr[3]``     setup  356.8          357.4       0.62
FF      east   ``egr_cu_hdr[3]``     hold   19.1           18.2        -0.95
FF      east   ``egr_lane0[0]``      setup  336.2          335.0       -1.17
FF      east   ``egr_lane0[0]``      hold   87.5           88.2        0.70
FF      east   ``egr_lane0[19]``     setup  332.6          331.1       -1.43
FF      east   ``egr_lane0[19]``     hold   92.2           93.0        0.80
FF      east   ``egr_valid[1]``      setup  371.4          370.1       -1.27
FF      east   ``egr_valid[1]``      hold   57.8           58.7        0.84
FF      north  ``haddr[6]``          setup  1758.2         1755.2      -3.00
FF      north  ``haddr[6]``          hold   32.7           24.9        -7.77
FF      north  ``hrdata[15]``        setup  2001.2         2000.9      -0.25
FF      north  ``hrdata[15]``        hold   60.6           60.7        0.08
FF      north  ``hrdata[2]``         setup  1999.9         1999.7      -0.25
FF      north  ``hrdata[2]``         hold   60.9           60.9        0.08
FF      north  ``hrdata[30]``        setup  2007.6         2007.3      -0.25
FF      north  ``hrdata[30]``        hold   54.5           54.6        0.08
FF      north  ``hsel``              setup  1850.2         1850.3      0.10
FF      north  ``hsel``              hold   50.5           50.3        -0.17
FF      north  ``hwdata[0]``         setup  1974.7         1974.5      -0.16
FF      north  ``hwdata[0]``         hold   31.4           31.2        -0.14
FF      west   ``ing_cr_count[0]``   setup  494.1          492.7       -1.41
FF      west   ``ing_cr_count[0]``   hold   58.7           59.6        0.95
FF      west   ``ing_cr_count[11]``  setup  495.1          493.7       -1.41
FF      west   ``ing_cr_count[11]``  hold   59.1           60.0        0.86
FF      west   ``ing_desc0[32]``     setup  472.0          472.5       0.48
FF      west   ``ing_desc0[32]``     hold   21.0           20.0        -0.96
FF      west   ``ing_desc0[4]``      setup  468.4          469.2       0.84
FF      west   ``ing_desc0[4]``      hold   22.8           21.4        -1.48
FF      west   ``ing_desc1[45]``     setup  462.2          463.1       0.89
FF      west   ``ing_desc1[45]``     hold   29.7           28.2        -1.50
FF      west   ``ing_ready``         setup  397.7          396.2       -1.55
FF      west   ``ing_ready``         hold   139.8          140.6       0.80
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
     - -1.97 to +0.74
     - -1.71 to +0.87
   * - east, clk_core
     - hold
     - -1.05 to +1.04
     - -1.17 to +0.97
   * - west, clk_core
     - setup
     - -1.87 to +1.04
     - -1.55 to +0.91
   * - west, clk_core
     - hold
     - -6.98 to +1.08
     - -3.74 to +0.95
   * - north, hclk
     - setup
     - -6.45 to +0.00
     - -3.06 to +0.10
   * - north, hclk
     - hold
     - -15.66 to +0.21
     - -7.94 to +0.09

The ranges run over every compared port of the two sessions' tables in ``build/handoff_work``. The
step's log starts each range at zero, so it prints +0.00 where every difference is negative.

The check allows a bound of its own in three places, where the models can differ from sign-off by more
than 2 ps or 1%. Each comes from the Liberty format, which gives a pin one capacitance, so your timer
drives the pin as a lumped load where sign-off drives the wire behind it through its resistance. No derate
removes them, because they are offsets, not shares of a delay. On this layout only ``haddr`` and
``ing_valid`` go beyond 2 ps or 1%.

- The clk_core pin loads 7.6 fF at SS, and in the model every clk_core arc starts about 1 to 2 ps late.
  Clock-to-output arcs and hold arcs of the inputs come out pessimistic by up to 2.0 ps, and setup arcs of
  the inputs and early clock-to-output arcs optimistic by up to 1.1 ps, ``ing_valid`` aside (Run 41). The check allows 3.5 ps on every clk_core port.
- The AHB address inputs ``haddr`` reach their registers over long nets. The model reads their setup up to
  6.5 ps and their hold up to 15.7 ps tighter than sign-off at SS, and 3.1 and 7.9 ps at FF. That side is
  safe, and the check accepts it on ``haddr`` alone, up to 17 ps for setup and 16 ps for hold. Keep no
  extra margin for it. The other AHB ports stay within 0.7 ps.
- The two ``ing_valid`` inputs also reach their registers over long wires. The model reads their hold up to
  7.0 ps tighter at SS and 3.7 ps at FF, on the safe side. The check allows 10 ps on ``ing_valid`` and
  ``ing_desc1``. On this layout ``ing_desc1`` stays within 1.1 ps, and its bit 8 reads setup 1.04 ps looser
  at SS. The model reads the hold of every input at or below sign-off's.

The reset and scan ports are left out of the comparison. The model's hold arc of ``hresetn`` lies within
0.4 ps of sign-off at both corners.

Time the boundary with the models and the derates above. The model is at most 1.0 ps optimistic for setup
into the block (``ing_desc1[8]``), never for hold at the inputs, and 1.1 ps for hold at your registers
behind the outputs (``ing_cr_count[12]``). Keep 1.5 ps of margin on the hold of every clk_core port, or time those paths flat:
the hand-off netlist, SPEF and constraints give sign-off's slack at every port within 0.5 ps, and a flat
run with the block's netlist and SPEF under your top needs no margin.
