Run 23: release 1.1 from a clean checkout
=========================================

A fresh clone of commit eb90cff, with ``build`` empty, ran ``make eco-final`` and then ``make -j3 signoff``
(52 minutes for both): the flow rebuilt release 1.0's routed layout from the frozen sources, the functional
and margin ECO stages built release 1.1 on it, the own layout checks, the handshake proofs and mutants and the
hand-off views ran side by side, and signoff judged the result with ``signoff/tlp_order_1_1.toml``: SIGNOFF
PASS, 31 checks passed, with frozen, rebuilt and lock judged. On the same build, a record run renewed
``runs/signoff.csv``, the release run applied the release bars, and ``signoff run signoff/tlp_order.toml
--release`` judged the rebuilt release 1.0 layout. Power, drop and the register files' timing rest on their typical-only models and are estimates.

Faults of the make flow that the clean runs found
-------------------------------------------------

Run 22 had judged a working build. The first clean runs of this round stopped before sign-off, each time on
a fault of the make flow, not of the design; each was fixed and the run started again from an empty ``build``:

1. ``make final`` asked for release 1.1's layout before release 1.0's was built: a target ``eco`` for release
   1.1 had joined release 1.0's margin ECO target of the same name (commit d374b5d). Release 1.1's layout is
   ``eco-final`` now, and the ECO's start database is built by ``make final`` when it is missing (046fec9).
2. The ECO's final steps asked for the global-route constraints that only release 1.0's folder has; they now
   take the routed constraints that the functional stage copies as done (130b057).
3. Two wait-bound proofs of ``make handshake-proof`` timed out on the busy machine, although each takes at
   most 5 minutes alone: one SBY run of seven tasks, four at a time, counted the 600 s budget of every task
   from the run's start, so the queued tasks lost their time while waiting. Each task is now an SBY run of
   its own with 1,800 s (043f57b). Runs side by side in one folder then shared one status database and lost
   its tables; each run now keeps its own (eb90cff).

The same layout came out every time: the final DEF of release 1.0 has md5
``bd174d34cff56e87140aec2345dc387a`` as at the release, and release 1.1's final DEF
``e1d7c4a68a7bbc1944d4f70f6d31667c``, the same as in Run 22's build.

Own checks, proofs and views
----------------------------

.. code-block:: text

    eco_patch: 241 new logic cells, 8 new registers, 1 registers removed, 91 inputs reconnected
    equivalence: build/eco/equiv/placed ended with exit 0, expected 0      (round 1 of the functional ECO)
    check_floorplan: PASS
    m7_strap_share: 440 of 2240 free M7 tracks hold straps, 19.6% against a limit of 25% (560 tracks)
    slvt_share: 2.6% SLVT against a limit of 32%
    check_gds_layers: PASS, no shape above M7
    SCAN PASS: 8 chains shift 512 bits each
    RESET PASS: no control output unknown in 400 core cycles after the minimum reset   (final and synthesised)
    eco_patch: verify: 0 of the target's register, clock-gate, macro and port inputs differ   (eco-verify)
    eco_patch: verify: 91 of the target's register, clock-gate, macro and port inputs differ  (eco-verify-bad)
    formal: data_edges_2_3 data_edges_3_4 data_edges_16 wait_ratio_2_1 wait_edges_2_3 wait_ratio_3_2
            wait_ratio_16: each ended with exit 0, expected 0; six reach tasks with exit 2, expected 2
    formal: release_ratio_2_1 ended with exit 2, expected 2                   (handshake-proof-bad)
    eco_mutants: PASS (14 killed, 05 and 12 proved equivalent at the ports)
    compare_views: PASS, 1312 model slacks within 2 ps or 1% of sign-off's, or within the bound of a known deviation
    compare_views: PASS, 3028 slacks of the hand-off netlist, SPEF and constraints within 0.5 ps of sign-off's
    compare_views: PASS, every pin of the abstract lies on its side and layer of the pin order, and every obstruction on M1 to M7

Sign-off
--------

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      12 of 12 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 101 (control): build/eco/src/rtl/tlp_counters.sv:45: u_core_regs.rst stuck at 1 in 'rst || cnt_clear'
    PASS  ir           2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/tlp_order_1_1.toml --record`` on the same build (20 minutes, a run of its own, since
sign-off takes no ``--record`` with ``--release``) passed 30 checks and wrote its 20 figures to
``runs/signoff.csv``. The release run then judged the build against the renewed record (17 minutes):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      12 of 12 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

Release 1.0's release run on the same clone (``signoff run signoff/tlp_order.toml --release``, 27 minutes):
SIGNOFF PASS, 29 checks, with release 1.0's figures (setup +66.1 ps, hold +13.3 ps, 94.50 mW).

The checks not applicable have nothing to judge: the kit has no antenna rules, the block holds no hardened
partition, and no fault is listed.

Frozen against release 1.0's routed DEF: cells_added 322, cells_removed 236, cells_resized 1, cells_moved 0,
nets_rerouted 988; ports, pins, pin order, outline, placement and clock tree 0 changes, and no name of the
except lists unused. The change by unit is in Run 21. Mutant 101 survives sign-off's draw and is proved equal
to release 1.1's RTL at every port by ``make mutant-equivalence-1.1``; control mutant 110 of Run 22's draw is
killed (19 of 20 caught).

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures come from its release run on this clone (commit eb90cff, whose release 1.0 sources and
scripts are those of commit 88a94cb), its M7 and SLVT shares from Run 18. Hold buffers are the cells that the
flow's hold repair named, counted in each final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func at SS
     - +66.1 ps
     - +66.1 ps
   * - hold slack at FF
     - +13.3 ps
     - +14.5 ps
   * - static drop, VDD and VSS (estimate)
     - 2.61%, 2.57%
     - 2.61%, 2.57%
   * - M7 strap share
     - 19.6%
     - 19.6%
   * - SLVT share of instances
     - 2.6%
     - 2.6%
   * - die area
     - 29,357 um2
     - 29,357 um2
   * - routed instances without fill and taps
     - 68,405
     - 68,491
   * - hold buffers
     - 3,614
     - 3,670
   * - standard-cell area
     - 9,917.4 um2
     - 9,926.7 um2
   * - total power at the workload, TT (estimate)
     - 94.50 mW
     - 94.51 mW
   * - port skew at SS, clock slew at TT
     - 22.7 ps, 29.8 ps
     - 22.7 ps, 29.8 ps
   * - cells added, removed, resized, moved
     - 
     - 322, 236, 1, 0
   * - nets rerouted
     - 
     - 988
