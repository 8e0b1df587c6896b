Run 25: release 1.1's failing endpoints at 900 MHz
==================================================

Release 2.0 starts from release 1.1's routed layout, which closed at clk_core 1.25 ns with +66.1 ps of setup
slack at SS (Run 23). This run times that layout, unchanged, with clk_core at 1.111 ns and lists every
endpoint that fails, grouped by unit and by start and end, before any RTL change (tlp_order architecture,
section Release 2.0, step 1, and finding G3 of its design review).

Only the functional mode fails, and only setup at SS: 176 endpoints, worst slack -73.0 ps, TNS -3,770 ps.
Every failing path runs from one flop to another in the clk_core domain. No port, register file, clock gate
output or crossing is among them, and hold passes at every corner in both modes.

How the endpoints were timed
----------------------------

The database was ``6_final.odb`` of the clean rebuild of commit eb90cff (Run 23), read with sign-off's own
SPEF of each corner from that build, the platform copy of that build and the constraints of this branch
(clk_core at 1.111 ns, crossing and reset bounds at 1.111 ns). Each mode and corner was timed in a session of
its own, with 4 threads, behind the built tree with propagated clocks. You get the same files with:

.. code-block:: text

    make endpoints ENDPOINTS_DB=<rel 1.1 build>/eco/flow/results/asap7/tlp_order/base/6_final.odb \
        ENDPOINTS_PARASITICS=<rel 1.1 build>/signoff/tlp_order_1_1/parasitics \
        PLATFORM_COPY=<rel 1.1 build>/platform ENDPOINTS_CSV=runs/25_endpoints_900.csv

``flow/endpoints.tcl`` writes one report a mode, corner and check, with the worst path of every endpoint
whose slack is negative, and the timer's own worst slack, TNS and count of failing endpoints.
``scripts/endpoint_groups.py`` reads the reports, checks its count, worst slack and TNS against the timer's,
and writes ``runs/25_endpoints_900.csv`` (one row an endpoint) and the grouping tables into
``build/endpoints/tables.rst``. The six sessions and the script took 14 s.

The script stops with an error on a line it cannot read, on a path whose sums do not close and on a missing
report or summary. It was seen to fail on two cases made from a real report:

.. code-block:: text

    endpoint_groups: FAIL, tests/cases/endpoints_bad_point.txt:114: unknown line on the launch side: '3.344  588.964 v egr_lane1[43]'
    endpoint_groups: FAIL, tests/cases/endpoints_no_slack.txt:62: report ends inside a path: '<end of file>'
    endpoint_groups: 1 failing endpoints in tests/cases/endpoints_good.txt

Depth counts the cells between the start and end register, buffers included (inverters count as logic).
Cell and wire delay split the data path from the launch clock pin to the end pin, so the cell share holds
clock to Q. Hold buffers are the cells that the flow's hold repair named.

Slack by mode and corner
------------------------

.. list-table:: Release 1.1's layout at clk_core 1.111 ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup worst (ps)
     - Setup TNS (ps)
     - Setup failing
     - Hold worst (ps)
     - Hold failing
   * - func
     - SS
     - -73.0
     - -3,770.1
     - 176
     - +35.4
     - 0
   * - func
     - TT
     - +196.5
     - 0
     - 0
     - +22.9
     - 0
   * - func
     - FF
     - +258.9
     - 0
     - 0
     - +14.5
     - 0
   * - shift
     - SS
     - +784.3
     - 0
     - 0
     - +35.4
     - 0
   * - shift
     - TT
     - +891.7
     - 0
     - 0
     - +22.9
     - 0
   * - shift
     - FF
     - +955.9
     - 0
     - 0
     - +14.5
     - 0

.. list-table:: Release 1.1 before and after the period change
   :header-rows: 1

   * - Figure
     - At 1.25 ns (Run 23)
     - At 1.111 ns (this run)
   * - setup slack, func at SS
     - +66.1 ps
     - -73.0 ps
   * - failing setup endpoints
     - 0
     - 176
   * - hold slack at FF
     - +14.5 ps
     - +14.5 ps

The 139 ps of the period change move every clk_core path by the same amount. Hold does not depend on the
period, and the shift mode's setup is bounded by the crossing and reset limits of 1.111 ns.

Groups
------

.. list-table:: Failing func setup endpoints at SS by end unit (queue number and count in the detail)
   :header-rows: 1

   * - End unit
     - Detail
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst depth
     - Cell / wire of worst
   * - queue
     - 0 (30), 1 (5), 2 (2), 3 (2), 4 (28), 5 (5), 6 (5), 7 (5)
     - 82
     - -73.0
     - -1,948.4
     - 29
     - 99.7% / 0.3%
   * - credit pools
     -
     - 64
     - -58.0
     - -1,483.1
     - 26
     - 98.6% / 1.4%
   * - egress
     -
     - 24
     - -28.9
     - -263.4
     - 26
     - 98.0% / 2.0%
   * - ingress
     -
     - 6
     - -27.0
     - -75.2
     - 24
     - 99.4% / 0.6%

.. list-table:: Failing func setup endpoints at SS by start and end unit
   :header-rows: 1

   * - Start -> end unit
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst depth
     - Cell / wire of worst
   * - queue -> queue
     - 72
     - -73.0
     - -1,724.9
     - 29
     - 99.7% / 0.3%
   * - credit pools -> credit pools
     - 58
     - -58.0
     - -1,375.4
     - 26
     - 98.6% / 1.4%
   * - scoreboard -> queue
     - 10
     - -44.5
     - -223.5
     - 27
     - 98.4% / 1.6%
   * - queue -> credit pools
     - 3
     - -34.0
     - -60.8
     - 25
     - 98.5% / 1.5%
   * - queue -> egress
     - 22
     - -28.9
     - -258.8
     - 26
     - 98.0% / 2.0%
   * - ingress -> ingress
     - 6
     - -27.0
     - -75.2
     - 24
     - 99.4% / 0.6%
   * - scoreboard -> credit pools
     - 3
     - -16.9
     - -47.0
     - 25
     - 98.6% / 1.4%
   * - scoreboard -> egress
     - 2
     - -2.8
     - -4.5
     - 22
     - 97.3% / 2.7%

By the classes of Run 19, all 176 endpoints are register to register. The other classes keep positive
slack at SS. Sign-off gives +5.7 ps from ``ing_valid[1]`` to ``u_ingress.port_desc[52]`` and +102.3 ps from
``egr_lane1[43]``'s register to its port. Paths into and out of the register files keep over 300 ps.

Sorted by their start and end registers, the failing paths form four families:

.. list-table::
   :header-rows: 1

   * - Family
     - Start registers -> end registers
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst depth
   * - staging bookkeeping
     - a queue's ``return_count``, ``window_valid``, ``delay_count`` -> its own ``stage_read``, ``stage_count``,
       ``bank_count``, staging clock gate enables
     - 25
     - -73.0
     - -712.1
     - 25
   * - credit update
     - ``update_data``, ``update_pool`` -> ``pool_data``, ``pool_overflow``
     - 58
     - -58.0
     - -1,375.4
     - 26
   * - arbitration loop
     - ``window_entry``, scoreboard ``head_stamp`` -> ``window_entry``, ``stage_read``, ``pool_data``,
       ``pool_header``, ``egr_lane1``, ``egr_valid``, ``grant_count``
     - 87
     - -45.0
     - -1,607.3
     - 29
   * - ingress held count
     - ``u_ingress.port_desc`` -> ``u_ingress.held``
     - 6
     - -27.0
     - -75.2
     - 24

Worst paths and their cause
---------------------------

Staging bookkeeping. The worst path is the one that Run 19 named for release 1.0, now at -73.0 ps: queue
0's ``return_count[0]`` to ``stage_read[2]``, 22 cells and no buffer, 1,109.0 ps of data path with 99.7% in
cells. Five full adders (FAx1, up to 111.3 ps each), two MAJx2 and two XOR2x2 take 590 ps of it, and every
cell stands within a few um of queue 0's staging. The window count (from ``window_valid``) and
``delay_count`` enter the occupancy, ``window_fill`` and ``ring_total`` sums too, which gives the other 23
endpoints of the family in queues 0 to 7. Every operand is a register count of two or three bits.

Credit update. ``update_data[0]`` to ``pool_data[84]`` (pool 7) misses by 58.0 ps with 20 cells: the data
sum of the update and the pool, then the subtraction of the two heads' credits, as a ripple of eight FAx1.
The update register stands in the east zone at x = 128 um and pool 7's register at x = 58 um, so the
update value crosses 70 um before the adders, yet wires take only 1.4% of the delay. Pools 0 to 4, 6 and 7
have failing data bits. The release 2.0 plan does not name this family.

Arbitration loop. The worst loop path misses by 45.0 ps: queue 0's ``window_entry[59]`` through the
arbiter column (x = 118 to 125 um) to queue 4's ``window_entry[78]``, 24 cells (20 logic, 4 buffers), 1,079.1
ps with 98.0% in cells. Its largest steps are the launch flop's clock to Q into 29 um of wire (99.2 ps), an
OA332x1 (80.0 ps), an OR3x2 into 23 loads (69.5 ps) and a BUFx5 into 42 (61.8 ps). Two hold buffers on the
window register's D pin add 61.8 ps. The loop through the scoreboard's oldest parked record
(``head_stamp[15]`` to queue 0's ``window_entry[88]``, -44.5 ps, 27 cells) ends on the same kind of padding
(60.7 ps), and the lane path (queue 5's ``window_entry[99]`` to ``egr_lane1[4]``, -28.9 ps, 26 cells) on an
OA332x1 of 92.8 ps after a lane select of fanout 30. The deepest loop paths run from queue 1's
``window_entry[29]`` into queue 0's window, 29 cells.

Hold buffers on the windows. Of the 56 failing ``window_entry`` endpoints, 51 carry hold buffers at the D
pin, 28 to 90 ps at SS (55.5 ps on average), and each of the 51 would meet setup without them. The hold of
two such pins at FF was reported in one more session on the same inputs: +58.3 ps (queue 4's
``window_entry[78]``) and +40.2 ps (queue 0's ``window_entry[88]``) with the padding, whose two buffers take
28.5 and 27.7 ps there. The paths that set their hold start at the queue's own staging slots
(``stage_slot[1].slot_entry[14]`` into queue 4's ``window_entry[78]``).

Ingress held count. ``port_desc[101]`` to ``held[63]``, queue 7's count of held headers, misses by 27.0 ps
with 23 cells, seven of them FAx1 in a ripple.

Sign-off's slack check beside this run
--------------------------------------

Sign-off's own slack check ran once, on release 1.1's build with this branch's limits and constraints
(``signoff run signoff/tlp_order_1_1.toml --only slack`` from a scratch copy of commit eb90cff's files,
8 min 23 s). It sees the same failing endpoints:

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 502 s
            fail setup/func/SS: -0.072894 ns (at least 0), g_queue[0].u_queue.return_count[0]$_DFF_P_/QN to
                 g_queue[0].u_queue.stage_read[2]$_DFF_P_/D; 176 of 21811 endpoints miss, by 3.777 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.072894 hold_slack_ns=0.014506

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Sign-off
   * - setup slack, func at SS
     - -72.98 ps
     - -72.89 ps
   * - failing setup endpoints, TNS
     - 176, -3,770.1 ps
     - 176, -3,776.6 ps
   * - hold slack, func and shift at FF
     - +14.49 ps
     - +14.51 ps
   * - setup slack, func at TT and FF
     - +196.5 ps, +258.9 ps
     - +199.0 ps, +275.4 ps
   * - setup slack, shift at SS, TT and FF
     - +784.3, +891.7, +955.9 ps
     - +784.3, +891.7, +955.9 ps

Both hold the same 176 endpoints, and each endpoint's slack agrees within 0.3 ps, so the list and its
groups stand as sign-off counts them. Two settings of the router's timer differ from sign-off's timer:

- By default the router takes the inputs of a gate that carry one signal as switching together, which added
  3 to 12 ps to each AO and OA stage of the path most affected. With that default the same layout read
  -73.4 ps and 187 failing endpoints (TNS -4,333.5 ps), up to 25 ps worse than sign-off on single
  endpoints. The make target turns it off (``tools/eco_timing.mk``), and the default's reports are kept in
  ``build/endpoints/joint``.
- Where an output's budget counts from the register that the constraints name for the mean clock arrival,
  the router captures at that register's early latency and sign-off at its late one. The two timers name
  different registers, both at the mean of 225.1 ps at SS, and capture at 205.8 and 245.2 ps. The egress
  output ``egr_lane1[43]`` so reads +71.0 ps here and +102.3 ps in sign-off, and at TT and FF the port path
  ``egr_cu_ready`` sets the worst setup figure above. Inputs agree (+6.5 ps in an extra session on the same
  inputs, +5.7 ps in sign-off). No failing endpoint is a port. The figures of Run 19 and the plan for the
  egress outputs (about 70 ps at 900 MHz) come from the router's reading.

What was not run
----------------

Only release 1.1's layout was timed, and nothing in it was changed, resized or placed again. The router's own
extraction was not used. The comparison with sign-off covered func setup at SS endpoint by endpoint, and the
other modes and corners by their worst figures only. Figures of paths into and out of the register files rest
on their typical-only model and are estimates, and none of them fails. The hold of the window registers at FF
was read on two pins only, and no hold change was tried.
