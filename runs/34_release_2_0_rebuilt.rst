Run 34: release 2.0 rebuilt from its commit
============================================

Release 2.1 starts from release 2.0, so release 2.0 is first rebuilt and judged from its own commit, as
releases 1.0 and 1.1 were in Run 31. ``make release-2.0`` (commit 37245a0) checks commit 817b7aa out as a
detached work tree under ``build/releases/2.0`` with an empty build folder and runs there the commands of its
README: ``make final``, ``make -j3 signoff`` and ``make release``. It ran on the build machine beside the
first layouts of release 2.1, which used up to 8 further threads, and took 96 min in all. Power and drop rest
on the register files' typical-only models and are estimates.

The layout came out exactly as in Runs 32 and 33: the final DEF has the same checksum (md5
``f03cd0f3631f2b5423fb0d8a426f23a3``). The proofs, the handshake mutants at both clk_core periods, the views
and their comparison (1,312 model slacks within 2 ps or 1% or a known deviation, 3,040 stand-alone slacks
within 0.5 ps) and the own layout checks passed. The whole run gave:

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 219 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlp_order: 30 passed; not applicable: lock, antenna, levels, faults

and ``make ir-drain`` on the posted-drain window:

.. code-block:: text

    PASS  power        4 of 4 items passed, 540 s
    PASS  ir           2 of 2 items passed, 851 s
            drop/VDD 1.9023 % (at most 3), 13.3 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
            drop/VSS 1.7279 % (at most 3), 12.1 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)

The release run on the same build:

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 236 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlp_order: 30 passed; not applicable: lock, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - This run
   * - setup slack, func at SS
     - +34.2 ps
     - +34.2 ps
   * - hold slack at FF
     - +15.1 ps
     - +15.1 ps
   * - power in the steady window, drop (VDD, VSS)
     - 53.95 mW, 1.38%, 1.37%
     - 53.95 mW, 1.38%, 1.37%
   * - drop in the posted-drain window (VDD, VSS)
     - 1.90%, 1.73%
     - 1.90%, 1.73%
   * - synthesized cells, cell area, die area
     - 59,898, 10,205 um2, 29,357 um2
     - 59,898, 10,205 um2, 29,357 um2

The lock check has nothing to compare beside the work tree, so release 2.0 is judged by its own committed
limits and testbench, which are those locked for release 2.0 and still locked for release 2.1.
