Run 28: the flow at 1.111 ns on release 1.1's RTL
=================================================

This run takes release 1.1's RTL through the whole flow at clk_core 1.111 ns with the flow steps of the 900 MHz
grade: thresholds by cone after placement, regions for the ID tables, hold padding by branch, and the margin ECO
as the flow's own ECO stage. The RTL is release 1.1's, unchanged. You rebuild the layout and time each stage
with:

.. code-block:: text

    make final NUM_CORES=4
    make worst-paths NUM_CORES=4 WORST_PATHS_STAGE=placed WORST_PATHS_DB=<results>/3_5_place_dp.odb
    make worst-paths NUM_CORES=4 WORST_PATHS_STAGE=clocked WORST_PATHS_DB=<results>/4_cts.odb
    make worst-paths NUM_CORES=4 WORST_PATHS_DB=<results>/5_3_fillcell.odb
    make worst-paths NUM_CORES=4 WORST_PATHS_DB=<results>/6_final.odb

The whole run to GDS takes about 5 minutes on 4 threads. Each stage is timed at SS with the functional
constraints in a session of its own. Placed and clocked databases get wires estimated from the placement (ideal
clocks before the tree), routed ones the router's extraction with the kit's rules and cut resistance. Hold is
read at FF.

The flow as it stood
--------------------

Release 1.1's own routed layout, synthesized and placed for 1.25 ns, misses 1.111 ns by 72.9 ps at 176
endpoints by sign-off's slack check. Synthesized again at 1.111 ns and laid out with release 1.1's scripts
unchanged, the block meets the period: +7.2 ps at placement, +13.6 ps after the tree and +29.2 ps when routed,
with hold at FF +9.2 ps before any ECO. Synthesis maps for the new clock (58,480 cells, 6.3% SLVT, mostly RVT
elsewhere), and the repairs after the tree and at global route swap thresholds on over 9,000 cells each.

That build also showed a fault of the flow. ``flow/pins.tcl`` gave each pin group an edge range, and the pin
placer chose places from each run's placement, so 322 of the 384 pins stood off release 1.1's places, and two
builds differed from each other. ``flow/pins.tcl`` now places every pin at its centre and layer in the frozen
pin order (``handoff/tlp_order_pins.tsv``), and fails when a port is missing from it. The pin order that the
placement step writes is now identical to release 1.1's.

Thresholds by cone
------------------

``flow/threshold.tcl`` runs after detailed placement. It times the placement at SS under ideal clocks and swaps
to SLVT the combinational cells on every path that starts at a register of the arbitration loop (queue heads,
credit pools, scoreboard summary, arbiter masks, ID-table zero flags) and has less than 55 ps of slack, then the
cells of all other paths under 55 ps, within 15% of the instances. Registers, clock gates and cells on clock nets
keep their threshold.

.. code-block:: text

    threshold: 64010 instances, 3474 SLVT (5.4%), room for 6127 more within 15%
    threshold: before, setup worst 7.2 ps, total 0.0 ps, 0 failing
    threshold: loop round 1, 49 paths under 55 ps, 291 cells to SLVT
    threshold: other round 1, 14 paths under 55 ps, 154 cells to SLVT
    threshold: other round 2, 3 paths under 55 ps, 29 cells to SLVT
    threshold: 291 loop cells and 183 other cells to SLVT, 3948 SLVT of 64010 instances (6.2%)
    threshold: after, setup worst 55.1 ps, total 0.0 ps, 0 failing

The repairs after the tree and at global route then size the whole design again for slack and area, and take
part of this back. Two builds with the earlier hold guard of 100 ps, one without the step
(``POST_DETAIL_PLACE_TCL=`` on make's command line), read +11.6 ps, +32.8 ps and +51.5 ps at placement, tree
and route without it, against +56.0, +39.7 and +67.3 ps with it. The
SLVT share stays far under the cap at every stage.

ID table regions
----------------

Without regions the four ID tables landed in the east zone at x = 170 to 180 um, 40 to 80 um east of the head
windows that read their zero flags. ``flow/regions.tcl`` runs after macro placement and puts each table into a
region as wide as the bank pair of its head class (queues 1, 2, 4 and 5), against that pair's row on the channel
side of its halo. A table's group holds its 288 registers, 32 clock gates and the logic that feeds only them,
1,719 to 1,735 cells and about 251 um2 each.

The placer keeps every other cell out of a region, whatever its type. In a first build with regions sized at a
density of 0.5 (and the pins still free) no other cell stood inside them, and the arbiter, the pools and the
completion heads stood 17 to 29 um farther east than without regions. The regions are now sized at the
placement density of 0.60 (33.8 by 12.4 um). Paths out of the zero flags gained from +57.7 ps to +135.7 ps at
route, while the counters' increment from the ingress lost from +132.6 ps to +69.9 ps, since the tables now
stand farther from the west edge. ``scripts/check_floorplan.py``
holds each region beside its pair and each table's registers and gates in its group, and its members inside the
box once placement is legal.

Hold padding by branch
----------------------

In the build with release 1.1's scripts, 28 paths with less than 150 ps of setup slack carried hold buffers,
nearly all into the window registers, such as:

.. code-block:: text

    slack 31.4 ps, 3 hold buffers of 84.8 ps   g_queue[3].window_entry[102] -> g_queue[1].window_entry[66]
    slack 41.0 ps, 3 hold buffers of 121.9 ps  g_queue[2].window_entry[94]  -> g_queue[1].window_entry[91]

Hold repair pads the net next to the pin that misses. A window register's multiplexer takes its select from the
arbitration loop and its data from a short shift path, so the padding that the shift path needs lands on the
loop as well. The same happens at the ingress port, where the padding after each ``port_desc`` bit's AND-OR
gate also delays the ``ing_valid`` branch. In the routed layout of this run one hold buffer also sat on the stem
of ``ing_valid[0]`` that feeds every such gate, on a path of +186.4 ps.

``flow/hold_branches.tcl`` runs before global routing and the margin ECO does the same on the routed layout:
every hold buffer on a path with less than 200 ps of setup slack (``HOLD_SETUP_GUARD``) is taken out, and hold is
repaired again while every path keeps that slack, which puts the padding on the branch that sets the pin's hold.
What that pass cannot pad is padded down to the setup margin after it. Before global routing it moved 20 hold
buffers, in the ECO 103, the stem buffer of ``ing_valid[0]`` among them. In the final layout no hold buffer lies
on a path under 200 ps, and the ingress port's input paths keep +227.3 ps or more. Padding after the AND-OR
gates stays where such a path keeps more than the guard.

Margin ECO
----------

The flow's ECO stage between route and final is now the margin ECO (``flow/eco_timing.tcl``): it times func and
shift at SS, TT and FF on the router's extraction with the kit's cut resistance, as ``flow/worst_paths.tcl``
does, and repairs to the flow's margins. On release 1.1 the router's extraction read hold at FF 0.5 ps better than
sign-off's (Run 20), so the stage aims 1 ps past the 15 ps margin (``ECO_HOLD_ALLOWANCE``). A layout that still
misses is written all the same with a line ``eco_timing: UNMET``, so that sign-off can judge it.

.. code-block:: text

    eco_timing: before func_SS   | setup    33.89 ps,     0 under 0 ps | hold    33.12 ps,     0 under 16 ps
    eco_timing: before func_FF   | setup   268.19 ps,     0 under 0 ps | hold    14.41 ps,   794 under 16 ps
    eco_timing: before 103 hold buffers on paths under 200 ps of setup slack
    eco_timing: round 1 func_SS   | setup    34.04 ps,     0 under 0 ps | hold    33.14 ps,     0 under 16 ps
    eco_timing: round 1 func_FF   | setup   268.57 ps,     0 under 0 ps | hold    16.00 ps,     0 under 16 ps
    eco_timing: 867 cells added, 0 resized, 0 moved, 103 removed, 1770 nets rerouted in 1 rounds

Where timing stands
-------------------

The table gives the build of this run at each stage. Setup is at SS, hold at FF, and the last column is
sign-off's slack check on the final layout (``signoff run signoff/tlp_order.toml --only
slack,clocks,electrical``). Instances leave out fill and taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Route
     - After ECO
     - Sign-off
   * - setup WNS (ps)
     - +56.0
     - +39.7
     - +33.9
     - +33.9
     - +41.0
   * - setup TNS, failing endpoints
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - hold WNS at FF (ps)
     - ideal clocks
     - +15.0
     - +14.4
     - +16.0
     - +15.2
   * - SLVT share
     - 6.2%
     - 5.8%
     - 4.9%
     - 4.8%
     -
   * - instances
     - 64,010
     - 68,521
     - 69,395
     - 70,159
     -
   * - global route overflow
     -
     -
     - 43 edges over the adjusted capacity, none short of tracks
     -
     -
   * - router violations
     -
     -
     - 0
     - 0
     -

Synthesis gave 6.3% SLVT of 58,480 cells. The final layout holds 4,959 hold buffers.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1's layout at 1.111 ns
     - Release 1.1's scripts at 1.111 ns
     - This run
   * - setup WNS at SS, router's extraction, route
     -
     - +29.2 ps
     - +33.9 ps
   * - setup WNS at SS, sign-off
     - -72.9 ps, 176 failing
     -
     - +41.0 ps, 0 failing
   * - hold WNS at FF, route, before ECO
     -
     - +9.2 ps
     - +14.4 ps
   * - hold WNS at FF, sign-off
     - +14.5 ps
     -
     - +15.2 ps
   * - pins at release 1.1's places
     - 384
     - 62
     - 384
   * - hold buffers on paths under 150 ps
     -
     - 28 paths
     - 0
   * - slack out of the zero flags, route
     -
     - +57.7 ps
     - +135.7 ps
   * - SLVT share, route
     -
     - 4.6%
     - 4.9%

Sign-off's checks on the final DEF passed in 16 minutes:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 285 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  clocks       16 of 16 items passed, 934 s
    figures: period_ns=1.111 setup_slack_ns=0.040966 hold_slack_ns=0.01522

Sign-off reads setup 7.1 ps better than the router's extraction and hold at FF 0.8 ps worse, so the ECO's
allowance of 1 ps left 0.2 ps above the margin. A second build from an empty work folder, from synthesis to the
final DEF, gave the same DEF byte for byte (md5 ``895cc5b15a1394fb1d65ecda4c0539c4``).

.. figure:: 28_layout_units.png

   The final layout of this run by unit. The four ID tables stand as strips against the rows of queues 1, 2, 4
   and 5.

Worst paths by class
--------------------

The worst func setup path of each class at SS after placement (ideal clocks, estimated wires) and after routing
(router's extraction, before the ECO). No path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Slack (ps)
     - Route
     - Slack (ps)
   * - register to register
     - ``u_scoreboard.reissue[2]`` to ``g_counter[38].value[31]``, 29 cells, 985 ps
     - +56.0
     - ``g_queue[5].window_valid[0]`` to ``g_queue[5].stage_read[1]``, 22 cells, 1013 ps
     - +33.9
   * - input to register
     - ``ing_valid[0]`` to ``u_ingress.port_valid[1]``, 4 cells and 1 buffer
     - +288.1
     - ``ing_valid[0]`` to ``u_ingress.port_desc[13]``, 3 cells and 4 buffers
     - +186.4
   * - register to output
     - ``egr_lane1[48]``, 1 cell and 1 buffer, 304 ps
     - +141.6
     - ``egr_lane0[8]``, 1 cell and 1 buffer, 322 ps
     - +88.9
   * - into a register file
     - ``u_scoreboard.write_address[4]`` to ``sb_lo``
     - +766.6
     - ``g_queue[4].bank_wdata[28]`` to its bank 0
     - +655.0
   * - out of a register file
     - queue 1 bank 1 to ``window_entry[73]``, 11 cells
     - +335.0
     - queue 4 bank 0 to ``window_entry[79]``, 8 cells and 1 buffer
     - +305.1

The worst routed path is the staging bookkeeping of queue 5 (``window_valid`` through a chain of seven FAx1 to
the clamp of ``stage_read``), as in release 1.0's worst path. After the ECO the paths into the queue heads keep
+52.8 ps and those into the credit pools, through the update adder, +38.1 ps. The egress registers have no region and keep +88.9 ps
toward the east pins, so their outputs get no buffers. The worst hold paths at FF after the ECO are a scan hop
(+16.0 ps), ``ing_valid[0]`` into ``port_desc[6]`` (+16.1 ps) and a register file input of queue 5 (+16.1 ps).

Run to run
----------

A build that differed only in the guard before global routing (100 ps, 2 hold buffers moved there) read
+67.3 ps at route and +84.9 ps after the ECO, against +33.9 ps here, and sign-off passed it with setup
+91.1 ps and hold +15.1 ps. The repair at global route sizes all cells again for slack and area, so a small
change before it moves the routed WNS by tens of ps. Both builds meet the period with every end at FF above the
margin.

What was not checked
--------------------

Only sign-off's slack, clocks and electrical checks ran, on the final DEF. DRC, LVS, power, static drop, the
frozen footprint check and the whole bench on the routed netlist were not run. The pin order was compared with
release 1.1's (identical), and the outline, macro places and M7 stripes come from unchanged scripts. Paths
through the register files rest on their typical-only model and are estimates. The RTL changes of the grade and
the register files' clock gates are not part of this run.
