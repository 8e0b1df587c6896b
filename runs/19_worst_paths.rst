Run 19: worst paths of release 1.0 by class
============================================

The sign-off figures of release 1.0 give the worst slack of each mode and corner, but not the paths behind
them. This run names the worst func setup path at SS and the worst func hold path at FF of each path class on
the release build, with its depth, where its delay goes and what would be tried first to gain on it.

How the paths were timed
------------------------

The database was ``6_final.odb`` of the clean rebuild of release 1.0 that ``make signoff`` judged (SIGNOFF
PASS, setup +66.1 ps at func SS, hold +13.3 ps at FF). Each corner was timed in a session of its own, as
sign-off times it: the routed database, sign-off's own SPEF of that corner, the functional constraints
(``flow/constraints/func.sdc``) with their 5% early and late derates and 10% on the register files, and
propagated clocks behind the built tree. You get the tables with:

.. code-block:: text

    make worst-paths WORST_PATHS_DB=<build>/flow/results/asap7/tlp_order/base/6_final.odb \
        WORST_PATHS_PARASITICS=<build>/signoff/tlp_order/parasitics WORST_PATHS_DIR=<folder>

``flow/worst_paths.tcl`` writes, for each class and check, the timer's report of the worst path of each path
group (``.rpt`` and ``.json``) and the data path of the worst of them at full precision (``.tsv``).
``scripts/worst_paths.py`` then measures each path and writes the tables into ``tables.rst``. Both sessions and
the script took 8 s with 4 threads. Without ``WORST_PATHS_PARASITICS`` the router extracts the wires itself with
the platform's rules, in 14 s.

The figures agree with sign-off's. The worst setup path at func SS came out at +65.6 ps (sign-off +66.1 ps) and
the worst hold path at FF at +13.35 ps (sign-off +13.34 ps), both on the paths that sign-off names. With the
router's own extraction the same paths read +57.0 ps and +13.9 ps. That extraction gives the nets 99.1 pF in all
against 91.7 pF in sign-off's SPEF, 8% more, which costs setup and flatters some hold paths.

Classes and columns
-------------------

A class is named by where its paths start and end. Paths into a register file (any start, ending on a macro
input) and out of one (starting at a macro's clock) form classes of their own, so the register-to-register class
holds flops and clock gates only. The block has no path from an input to an output.

- Cells counts the cells between the start and end register, logic first and buffers (BUF and HB cells,
  repair and hold buffers among them) after the plus sign. Inverters count as logic.
- Cell and wire delay split the data path, from the launch clock pin (or the input port, after its budget) to
  the end pin. A cell's delay includes the launch register's clock-to-output time and a register file's read
  time. Wire delay is the delay from each driver pin to its load pin.
- Skew is the capture clock's arrival at the end register less the launch clock's arrival at the start
  register, both as timed in the path, so a positive skew helps setup and costs hold. For a port, the register
  that its budget refers to (the mean clock arrival) stands in for the missing end. Clock reconvergence
  pessimism removal is not part of it.

.. list-table:: Worst func setup path of each class at SS
   :header-rows: 1

   * - Class
     - Start point
     - End point
     - Cells
     - Cell / wire delay
     - Data path (ps)
     - Skew (ps)
     - Slack (ps)
   * - register to register
     - ``g_queue[0].u_queue.return_count[0]$_DFF_P_/QN``
     - ``g_queue[0].u_queue.stage_read[2]$_DFF_P_/D``
     - 22 + 0 buf
     - 99.7% / 0.3%
     - 1109.3
     - -38.2
     - +65.6
   * - input to register
     - ``ing_valid[1]``
     - ``u_ingress.port_desc[52]$_DFFE_PP_/D``
     - 2 + 8 buf
     - 93.8% / 6.2%
     - 528.2
     - -19.1
     - +145.1
   * - register to output
     - ``u_grant_path.u_egress.egr_lane1[43]$_DFF_P_/QN``
     - ``egr_lane1[43]``
     - 1 + 1 buf
     - 93.3% / 6.7%
     - 351.0
     - -32.4
     - +209.7
   * - input to output
     - no such path
     -
     -
     -
     -
     -
     -
   * - into a register file
     - ``u_grant_path.u_scoreboard.write_record[48]$_DFF_P_/QN``
     - ``u_grant_path.u_scoreboard.sb_hi.u_regfile/wdata_in[2]``
     - 3 + 0 buf
     - 93.0% / 7.0%
     - 340.3
     - -58.0
     - +769.9
   * - out of a register file
     - ``g_queue[4].u_queue.bank[1].u_sram.u_regfile/rdata_out[7]``
     - ``g_queue[4].u_queue.window_entry[71]$_DFF_P_/D``
     - 8 + 3 buf
     - 98.8% / 1.2%
     - 736.8
     - -8.9
     - +467.4

.. list-table:: Worst func hold path of each class at FF
   :header-rows: 1

   * - Class
     - Start point
     - End point
     - Cells
     - Cell / wire delay
     - Data path (ps)
     - Skew (ps)
     - Slack (ps)
   * - register to register
     - ``u_grant_path.u_scoreboard.g_group[0].g_record[4].credit[8]$_DFF_P_/QN``
     - ``g_queue[2].u_queue.stage_slot[1].slot_entry[14]$_DFF_P_/SI``
     - 0 + 0 buf
     - 97.5% / 2.5%
     - 36.4
     - +21.4
     - +13.4
   * - input to register
     - ``haddr[3]``
     - ``u_ahb_slave.read_addr[1]$_SDFFE_PP0P_/D``
     - 1 + 1 buf
     - 98.8% / 1.2%
     - 34.5
     - +5.7
     - +16.5
   * - register to output
     - ``g_queue[2].u_queue.bank_wdata[120]$_DFFE_PP_/QN``
     - ``scan_out[3]``
     - 0 + 1 buf
     - 88.4% / 11.6%
     - 52.8
     - +19.8
     - +33.3
   * - input to output
     - no such path
     -
     -
     -
     -
     -
     -
   * - into a register file
     - ``u_grant_path.u_scoreboard.read_address[0]$_DFF_P_/QN``
     - ``u_grant_path.u_scoreboard.sb_lo.u_regfile/raddr_in[0]``
     - 1 + 1 buf
     - 97.4% / 2.6%
     - 64.5
     - +4.1
     - +13.9
   * - out of a register file
     - ``u_grant_path.u_scoreboard.sb_hi.u_regfile/rdata_out[25]``
     - ``u_grant_path.u_scoreboard.reissue_bucket[4]$_DFFE_PP_/D``
     - 1 + 0 buf
     - 98.4% / 1.6%
     - 214.5
     - +32.1
     - +173.2

Wire delay is small on every path. The routed wires show up mostly as load on the driving cells, which the
cell delays include.

What would be tried first
-------------------------

Setup at SS:

- Register to register. The path is the staging bookkeeping of queue 0, from ``return_count`` through
  ``arrival_count``, ``ring_in`` and ``ring_total`` to the clamp that picks ``stage_read_option``. Synthesis
  built it as a chain of adders, in which six FAx1, two MAJx2 and two XOR2x2 cells take 590 ps of the 1109 ps.
  The operands are counts of two and three bits held in registers, so the first try is to write ``ring_total``
  and its clamp as one small table of those register bits, which removes most of the carry chain.
- Input to register. Five hold buffers after the AO32 that merges ``ing_valid[1]`` into ``port_desc[52]`` add
  196 ps at SS, while hold on that pin is +60.8 ps at FF. Removing two or three of them, or moving the padding
  onto the ``ing_desc1[0]`` branch that sets the pin's hold, is the first step should this path ever bind.
- Register to output. The egress register ``egr_lane1[43]`` stands at x = 106 um, 110 um from its east-edge
  port, and its SDFHx1 drives 55 um of wire (14.8 fF, 193 ps of slew) into an INVx1 that takes 108 ps. Placing
  the egress registers in the east zone, as the floorplan intends, is the first try.
- Into a register file. With 770 ps of slack nothing is needed. The ``write_record`` register drives
  ``sb_hi`` from 72 um west of its pin channel through two INVx1 repeaters, so moving it into the channel would
  be the first step if the scoreboard write ever moves closer to the edge.
- Out of a register file. The read takes 240 ps with the 10% derate of the typical-only model, and the
  remaining 497 ps go to eight logic levels and three buffers of the window's next-state select. With 467 ps
  left nothing is needed here.

Hold at FF:

- Register to register. A scan hop, QN straight to SI with no cell between, whose capture flop sits behind a
  different clock gate and is clocked 21.4 ps later. This path sets the release's FF hold of +13.3 ps, under
  the flow's 15 ps margin. A hold buffer on the SI pin is the first try, which the timing ECO of Run 20 does.
- Input to register. Meets the margin at +16.5 ps with an input buffer and one AO32 (34.5 ps). If the margin
  grows, a delay cell ahead of the AO32 on ``haddr[3]`` comes first.
- Register to output. The scan output ``scan_out[3]`` holds +33.3 ps, and nothing is needed.
- Into a register file. The read address of the scoreboard's ``sb_lo`` reaches the macro 64.5 ps after its
  register's clock against a 50 ps hold time, and holds +13.9 ps, also under the margin. A second hold buffer
  between ``hold9723`` and ``raddr_in[0]`` is the first try. Clocking ``clkbuf_regfile_17`` a little earlier
  would serve every pin of that macro, but it also takes setup from the register file's read.
- Out of a register file. The 196 ps read gives +173.2 ps, and nothing is needed.

What was not checked
--------------------

Only the functional mode was searched. Shift-mode hold equals func hold on these paths in sign-off's report,
and shift setup has over 1 ns of slack. Paths that touch the register files rest on their typical-only model and
are estimates. The classes were searched with ``-from`` and ``-to`` lists, so a path that starts at a clock gate's
output or ends at a clock gate's enable counts as register to register.
