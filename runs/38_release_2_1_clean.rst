Run 38: release 2.1 signed off from a clean checkout
=====================================================

A fresh clone of commit e387bd3, beside the project's lock and with an empty ``build`` folder, ran the
commands that the README gives: ``make final`` (4 min 43 s on 8 threads), then ``make -j3 signoff`` (64 min:
the own layout checks, the proofs, the handshake mutants at both clk_core periods, the views and their
comparison, the whole signoff run and ``make ir-drain``), then ``make release`` (18 min). The
machine also ran the metal-only ECO stage's development runs beside it, on four threads. Power and drop rest
on the register files' typical-only models and are estimates.

The final DEF has the same checksum as the layout of Runs 35 and 36 (md5
``a51c74d9dc6cab941c25caaac59eef63``), so the layout rebuilds exactly from the committed sources, and the
figures are those of Run 36.

The whole run
-------------

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  rtl          6 of 6 items passed, 528 s
    PASS  gatesim      24 of 24 items passed, 768 s
    PASS  ir           2 of 2 items passed, 1187 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

The lock was judged against the grade's locked limits and testbench, the frozen check against release 1.1's
footprint found no change in ports, pins, pin order or outline, the hand-off views rebuilt by the run equal
the committed ones (the spare-cell list among them), and every recorded figure lies within its bound of
``runs/signoff.csv``: setup +31.8 ps at func SS, hold +15.1 ps at FF, 54.48 mW in the steady window, a drop of
1.42% (VDD) and 1.46% (VSS). The own checks passed: the floorplan and scan settings (10,344 scan flops in 8
chains, every SE pin on scan_en, chains of 1,467 to 1,468 flops and 74), the M7 strap share (19.6%), the SLVT
share (7.9%), no shape above M7, the spare report (115 clusters, 11.4 um and 11.2 um against 15 um), the scan
shift through all eight chains and the four-state reset simulation on the routed netlist, the handshake
proofs, the queue term bounds and the handshake mutants.

``make ir-drain`` on the posted-drain window:

.. code-block:: text

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.905 % (at most 3), 13.3 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
            drop/VSS 1.73 % (at most 3), 12.1 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
    figures: power_mw=51.334

The release run
---------------

``make release`` (signoff's release bars, with nothing pending) on the same build:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 203 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

Release 2.1 is commit e387bd3. The commits after it add this record, the metal-only ECO stage and its
qualification (Run 37), and documents; none of them changes a file that the layout or sign-off reads.

Not run in this round: a second build with another thread count, and a chip-level flat timing run with the
hand-off views.
