Run 33: release 2.0 signed off from a clean checkout
====================================================

A fresh clone of commit 817b7aa, beside the project's lock and with an empty ``build`` folder, ran the
commands that the README gives: ``make final`` (4 min 29 s on 8 threads), then ``make -j3 signoff`` (63 min,
the proofs, the handshake mutants at both periods, the views and their comparison, the own layout checks, the
whole signoff run and ``make ir-drain``), then ``make release``. Power and drop rest on the register files'
typical-only models and are estimates.

The whole run
-------------

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 248 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

The lock was judged against the grade's locked limits and testbench, the hand-off views rebuilt by the run
equal the committed ones, and every recorded figure lies within its bound of ``runs/signoff.csv``. The final
DEF has the same checksum as the layout of Run 32 (md5 ``f03cd0f3631f2b5423fb0d8a426f23a3``), so the
figures are those of Run 32: setup +34.2 ps at func SS, hold +15.1 ps at FF, 53.9 mW in the steady window,
a drop of 1.38% (VDD) and 1.37% (VSS), 59,898 synthesized cells. The own checks passed: the floorplan and scan
settings, the M7 strap share (19.6%), the SLVT share (3.7%), no shape above M7, the scan shift through all
eight chains and the four-state reset simulation on the routed netlist, the handshake proofs, the queue term
bounds and the handshake mutants (15 of 17 killed at both clk_core periods, 05 and 12 proved equal).

The posted-drain window
-----------------------

``make ir-drain`` judged the drop on the testbench's posted-drain window (7,001.7 to 7,056.2 ns, queue 0's
backlog drained at two grants a cycle), in which queue 0's banks are read every cycle:

.. code-block:: text

    PASS  power        4 of 4 items passed, 497 s
    PASS  ir           2 of 2 items passed, 764 s
            drop/VDD 1.9023 % (at most 3), 13.3 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
            drop/VSS 1.7279 % (at most 3), 12.1 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
    figures: power_mw=50.827

The window is short (54.5 ns, 49 cycles), and the register files take 41.3 mW of its 50.8 mW. The drop
gathers at queue 0's first bank in the north row, as the design review's G2 foresaw, and stays under 3%, so
the grid keeps release 1.1's M5 and M6 straps.

The release run
---------------

``make release`` (signoff's release bars, with nothing pending) on the same build took 21 min:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

Release 2.0 is commit 817b7aa. The commits after it add this record and documents.

Not run in this round: a second build of the layout with another thread count, a chip-level flat timing run
with the hand-off views, and any change at the model deviations' cause (the README lists them).
