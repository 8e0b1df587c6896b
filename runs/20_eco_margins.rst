Run 20: timing ECO to the flow's margins
========================================

Release 1.0's routed layout holds hold at FF by +13.3 ps at sign-off, which passes sign-off but not the 15 ps
hold margin that the flow holds at every corner (``HOLD_SLACK_MARGIN`` in ``flow/config.mk``; the setup margin
``SETUP_SLACK_MARGIN`` is 0). The ECO stage of release 1.0 (``flow/eco.tcl``) judges at zero slack and times SS and
FF only, so it passed that layout on untouched. Release 1.1 gets a stage of its own, ``flow/eco_timing.tcl``, run
by ``make eco-timing`` (``tools/eco_timing.mk``), which release 1.0's build does not call.

The stage
---------

The stage reads a routed database (``ECO_TIMING_INPUT``), extracts its wires, and times the func and shift modes
at SS, TT and FF, each corner a scene of its own. If every end holds the margins in every scene and no pin is
over a slew, capacitance or fanout limit, the output (``ECO_TIMING_OUTPUT``) is a copy of the input. Otherwise it
repairs, places and routes in rounds, three at most:

1. Repair limits if any are over, then setup to the setup margin, then hold to the hold margin in every scene
   while keeping the setup margin. The router's setup repair moves no cells, and its hold repair pads only the
   ends that miss the margin (``ECO_SETUP_OPTIONS`` and ``ECO_HOLD_OPTIONS`` in the make include).
2. Put back every cell that kept its master where it stood, lock it, legalize the new and resized cells, and
   unlock.
3. Take the wires off the nets whose pins changed or moved, route those nets again, and repair antennas.
4. Extract again and time every scene.

A round starts over when an end is still under a margin, because the new wires couple into their neighbours. It
then fills the rows, joins the new cells to the grid, and fails on a router or antenna violation or an unrouted
net. A layout that still misses a margin is kept as ``<output>_unmet.odb`` and the stage fails without an output.
It prints its slacks before and after each round and its changes, and lists every added, resized, moved and
removed cell and every rerouted net in ``reports/asap7/tlp_order/base/5_5_eco_timing.rpt`` of its work folder.

Demonstration
-------------

The input was a copy of ``5_3_fillcell.odb`` from the clean rebuild of release 1.0 that sign-off judged above
(sha256 ``c56c6c4f2f78558aad9162459f8679e3c3278ab02b7e81216ed705502333a4ff``, byte for byte the same as the
earlier build in ``build/flow``). The command, in a scratch work folder and with 4 threads, was:

.. code-block:: text

    make eco-timing ECO_TIMING_WORK=<folder>/flow ECO_TIMING_INPUT=<folder>/5_3_fillcell.odb

It took 71 s (69 to 81 s over five runs of the same input, with the same result). Its printout, with the
shift mode and some TT and round lines left out:

.. code-block:: text

    eco_timing: before func_SS   | setup    57.02 ps,     0 under 0 ps | hold    33.01 ps,     0 under 15 ps
    eco_timing: before func_TT   | setup   323.36 ps,     0 under 0 ps | hold    22.46 ps,     0 under 15 ps
    eco_timing: before func_FF   | setup   396.77 ps,     0 under 0 ps | hold    13.86 ps,    39 under 15 ps
    eco_timing: before shift_SS  | setup  1054.60 ps,     0 under 0 ps | hold    33.01 ps,     0 under 15 ps
    eco_timing: before slew 0, capacitance 0, fanout 0 over their limits
    eco_timing: round 1, 0 cells put back where they stood, 99 nets rerouted
    eco_timing: round 1 func_FF   | setup   396.99 ps,     0 under 0 ps | hold    14.98 ps,     1 under 15 ps
    eco_timing: round 2, 0 cells put back where they stood, 8 nets rerouted
    eco_timing: round 2 func_SS   | setup    57.05 ps,     0 under 0 ps | hold    34.64 ps,     0 under 15 ps
    eco_timing: round 2 func_TT   | setup   323.92 ps,     0 under 0 ps | hold    23.06 ps,     0 under 15 ps
    eco_timing: round 2 func_FF   | setup   396.99 ps,     0 under 0 ps | hold    15.03 ps,     0 under 15 ps
    eco_timing: round 2 shift_SS  | setup  1054.74 ps,     0 under 0 ps | hold    34.64 ps,     0 under 15 ps
    eco_timing: round 2 slew 0, capacitance 0, fanout 0 over their limits
    eco_timing: resized     1 BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R
    eco_timing: added      53 BUFx2_ASAP7_75t_R
    eco_timing: 53 cells added, 1 resized, 0 moved, 0 removed, 107 nets rerouted in 2 rounds, listed in .../5_5_eco_timing.rpt
    eco_timing: wrote .../5_5_eco_timing.odb
    eco_timing: 69 s

Hold repair found 39 ends under the margin at FF, all in both modes, and added 49 buffers and resized one hold
buffer (``hold10816``). The new wires took one scan hop, into ``bank_wdata[81]`` of queue 4, from above the
margin to 14.98 ps, so a second round added 4 buffers, one of them on that hop and one on ``raddr_in[0]`` of the
scoreboard's ``sb_lo``, the register file input that Run 19 found at +13.9 ps. Setup at SS did not move. The detailed routes ended with 0
violations and the antenna check with 0.

A comparison of the input and the output, net by net and cell by cell, found the wires of exactly the 107 listed
nets changed (53 new, 54 existing), no other wire changed, no cell moved and every placement status as before.
A fresh session on the output (``make worst-paths`` on it) read the same hold at FF, +15.04 ps.

.. list-table:: Worst slack in ps, stage's view and sign-off's (``signoff run --only slack``)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Sign-off hold before
     - Sign-off hold after
   * - func SS
     - +57.02
     - +57.05
     - +33.01
     - +34.64
     - +34.0
     - +35.4
   * - func TT
     - +323.36
     - +323.92
     - +22.46
     - +23.06
     - +22.3
     - +22.9
   * - func FF
     - +396.77
     - +396.99
     - +13.86
     - +15.03
     - +13.3
     - +14.5
   * - shift SS
     - +1054.60
     - +1054.74
     - +33.01
     - +34.64
     - +34.0
     - +35.4
   * - shift TT
     - +1121.41
     - +1121.48
     - +22.46
     - +23.06
     - +22.3
     - +22.9
   * - shift FF
     - +1154.11
     - +1154.17
     - +13.86
     - +15.03
     - +13.3
     - +14.5

Sign-off on the patched layout
------------------------------

``signoff run --only slack`` on a DEF of the output, with a copy of the configuration that names it, passed in
4 minutes 39 s:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 277 s
    figures: period_ns=1.25 setup_slack_ns=0.066118 hold_slack_ns=0.014506

Sign-off reads hold at FF 0.5 ps below the stage, so the patched layout holds +14.5 ps there, under the
15 ps margin. The router's extraction gives 8% more capacitance than sign-off's (Run 19), which costs setup about
9 ps and leaves some hold paths up to 1 ps better than sign-off reads them. The stage judges with its own
extraction, so its margin is short of sign-off's by that much.

Failure and pass-through
------------------------

The same input with ``SETUP_SLACK_MARGIN=150`` on the command line, a setup margin that repair cannot reach,
failed as it should after three rounds (165 s). Make stopped with an error, no output was written, and the
patched layout was kept beside it:

.. code-block:: text

    eco_timing: round 1 func_SS   | setup   144.30 ps,    26 under 150 ps | hold    34.55 ps,     0 under 15 ps
    eco_timing: round 2 func_SS   | setup   148.52 ps,     6 under 150 ps | hold    34.50 ps,     0 under 15 ps
    eco_timing: round 3 func_SS   | setup   149.94 ps,     2 under 150 ps | hold    34.49 ps,     0 under 15 ps
    eco_timing: 53 cells added, 451 resized, 0 moved, 0 removed, 1579 nets rerouted in 3 rounds, listed in .../5_5_eco_timing.rpt
    eco_timing: FAIL, 2 ends or pins still miss the margins, the patched layout is in .../5_5_eco_timing_unmet.odb

In that run setup repair shifted one unchanged cell by a site to make room for a larger neighbour, and the stage
put it back (``1 cells put back where they stood``), so that no unchanged cell moved.

The stage run again on its own output printed ``every end holds the margins`` after 17 s, and its output was a
byte-for-byte copy of the input.

Findings on the way
-------------------

- A second ``read_spef`` under a name already read leaves the first parasitics in place. A stage that extracts
  again after routing and reads the result under the same name times the patched layout partly on the wires
  from before. In this run that showed the repaired layout at +15.04 ps where a fresh session read +14.98 ps.
  Each extraction of the stage therefore gets its own name and scenes. Release 1.0's stage re-reads under one
  name, so the after-figures of its printout in Run 13 rest partly on the parasitics from before the patch.
- The platform's wire values (``setRC.tcl``) give the cuts their resistance in kilohms, and sourcing them writes
  0.0172 into the database's cut layers, which hold ohms (17.2 as read). An extraction after them takes every
  via as a short, and a database written after them keeps those values. The stage therefore sets the cuts to the
  kit's values in ohms for its extractions and writes the database with the cuts it read. Release 1.0's stage
  sources the same file before it extracts.
- With its default options the router's hold repair also pads ends that meet the margin narrowly. A first run
  took 1130 buffers and 148 resized cells for the 39 ends, against 53 and 1 with the options above.

What was not checked
--------------------

The DRC, LVS, antenna, electrical, clock and power checks of sign-off were not run on the patched layout, and
the flow's final steps (GDS, views) were not run on it. The stage's repair of slew, capacitance and fanout
limits, and its handling of a detailed route that stops on a pin without access (DRT-1231), did not occur in
these runs and are untried. The functional ECO of release 1.1 was not yet available to run the stage after it.
