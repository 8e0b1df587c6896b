Run 08: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit f344472 with an empty build folder.
It rebuilt the stack, synthesis, the layout to GDS, ran the project's own layout checks and then the whole
signoff run, in about 20 minutes. The verdict was SIGNOFF OPEN: 27 checks passed and static IR drop, which
stands in ``signoff/pending``, was the only one open. Every figure equals Run 07's, so the flow repeats
exactly at its pinned thread count.

.. code-block:: text

    FAIL  ir           fail drop/VDD: 5.6369 % (at most 3), 39.5 mV at g_queue[3].u_queue.bank[0].u_sram.u_regfile
                       fail drop/VSS: 5.4976 % (at most 3), 38.5 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tlp_order (not signed off): 27 passed; open: ir

The own checks passed before the signoff run: the floorplan and settings check on the routed DEF (outline
216.59 by 135.54 um at 1.598, both macro rows with MY and R0 pairs, 384 pins on their edges, M7 stripes
33.8% of the tracks, 20 feed points a rail at 40 to 43 um, 10,107 scan flops in eight chains), the M7
strap share (17.9% of the free tracks), the SLVT share (1.6%), no shape above M7 in the GDS, the scan shift
through all eight chains of the routed netlist, and the four-state reset run.

runs/signoff.csv holds the recorded figures of this run.
