Run 31: releases 1.0 and 1.1 rebuilt from their commits
========================================================

Release 2.0 replaces release 1.1's sources on this branch, so the earlier releases are rebuilt from their own
commits. ``make release-1.1`` and ``make release-1.0`` check each commit out as a detached work tree under
``build/releases/`` and run there the commands of its own README. Both ran on the build machine, one after
the other, with an empty build folder each. Power and drop rest on the register files' typical-only models
and are estimates.

Release 1.1, commit eb90cff
---------------------------

``make eco-final``, ``make -j3 signoff`` and ``make release`` took 93 min together, beside other work on the
machine. The layouts came out exactly as in Run 23: release 1.0's final DEF and release 1.1's final DEF have
the same checksums as that run's (md5 ``bd174d34cff56e87140aec2345dc387a`` and
``e1d7c4a68a7bbc1944d4f70f6d31667c``). Both runs gave:

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 295 s
    ...
    SIGNOFF PASS tlp_order: 30 passed; not applicable: lock, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - This run
   * - setup slack, func at SS
     - +66.1 ps
     - +66.1 ps
   * - hold slack at FF
     - +14.5 ps
     - +14.5 ps
   * - power, drop
     - 94.51 mW, 2.61%
     - 94.51 mW, 2.61%
   * - synthesized cells, die area
     - 58,160, 29,357 um2
     - 58,160, 29,357 um2

The lock check has nothing to compare in a work tree under ``build/releases/``, since no lock lies beside
it. Release 1.1 is judged by its own committed limits and testbench, which are those of its release: the
testbench before the correction of Run 24 and the limits at 1.25 ns.

Release 1.0, commit 88a94cb
---------------------------

``make signoff`` and ``make release`` took 45 min together. Release 1.0's final DEF came out with the same
checksum as release 1.0's layout inside the release 1.1 rebuild above and in Run 23 (md5
``bd174d34cff56e87140aec2345dc387a``). Both runs gave:

.. code-block:: text

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    SIGNOFF PASS tlp_order: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with release 1.0's figures: setup +66.1 ps at func SS, hold +13.3 ps at FF, 94.50 mW, drop 2.61% and 58,240
synthesized cells (estimates for power and drop). Release 1.0's commit lists no hand-off views for sign-off
to compare and no frozen table, so those checks have nothing to judge there, as at its release (Run 18).

Both releases still build and sign off from their own commits, so the branch can go on with release 2.0's
sources alone.
