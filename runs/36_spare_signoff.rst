Run 36: whole sign-off of release 2.1's layout with spares
===========================================================

Run 35's layout, its hand-off views committed at commit 3f887ea, was judged by one whole sign-off run with
``--record`` (19 min 31 s), which renewed ``runs/signoff.csv``, and then by ``make ir-drain`` on the
posted-drain window (13 min 44 s). The proofs, the handshake mutants and the view comparison are those of the
same build (Run 35). Power and drop rest on the register files' typical-only models and are estimates.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  rtl          6 of 6 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 744 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  ir           2 of 2 items passed, 1160 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlp_order: 30 passed; not applicable: antenna, levels, faults, record

The spares needed no entry in the sign-off configuration. The register check (rtl) and the equivalence
check (equiv) pair the design's registers and leave the spare flops, which drive only scan inputs, to
functional mode with scan_en held low; the structure check finds no constant output, since the spares'
outputs have no net; the crossing check passes, since each spare flop sits in a chain of its own clock. The
frozen check against release 1.1's footprint found no change in ports, pins, pin order or outline, and the
rebuilt check found the committed spare list equal to the rebuilt one.

The posted-drain window:

.. code-block:: text

    PASS  power        4 of 4 items passed, 531 s
    PASS  ir           2 of 2 items passed, 819 s
            drop/VDD 1.905 % (at most 3), 13.3 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
            drop/VSS 1.73 % (at most 3), 12.1 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
    figures: power_mw=51.334

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (Run 34)
     - Release 2.1 (this run)
   * - setup slack, func at SS
     - +34.2 ps
     - +31.8 ps
   * - hold slack at FF
     - +15.1 ps
     - +15.1 ps
   * - power, steady window (clock, leakage)
     - 53.95 mW (3.42, 2.39)
     - 54.48 mW (3.65, 2.43)
   * - drop, steady window (VDD, VSS)
     - 1.38%, 1.37%
     - 1.42%, 1.46%
   * - power and drop, posted-drain window (VDD, VSS)
     - 50.83 mW, 1.90%, 1.73%
     - 51.33 mW, 1.91%, 1.73%
   * - clock skew, port skew, clock slew
     - 53.9 ps, 23.0 ps, 30.5 ps
     - 49.7 ps, 18.5 ps, 27.5 ps
   * - mean clk_core arrival at SS, FF; hclk at SS
     - 234.1 ps, 139.4 ps; 57.7 ps
     - 222.2 ps, 134.7 ps; 59.9 ps
   * - placed cells, cell area
     - 71,299, 10,205 um2
     - 72,670, 10,381 um2
   * - utilization as sign-off counts it (cells, taps and register files over the core)
     - 50.2%
     - 50.8%
   * - DRC stock-class markers (not judged)
     - 64,104
     - 64,631

The clock power rose by 0.22 mW (6.5%), more than the 2% that the plan gave for 230 more flops, since the
tree also has 47 more buffers. The register files' 36.7 mW are the same in both.

Not run in this round: the whole ``make signoff`` from a clean checkout, which the release run does (Run 38).
