Run 26: release 2.0 starts from release 1.1's sources at 1.111 ns
=================================================================

Release 2.0 is the 900 MHz speed grade of release 1.1. Its sources start as release 1.1's: the RTL with the
read handshake of release 1.1 in ``rtl/``, and the testbench as corrected in Run 24 in ``tb/``, which is now
locked together with the grade's limits and the pending list. The clock stands at 1.111 ns in the design
description and in both modes' constraints, whose crossing and reset bounds (set_max_delay) follow it. No RTL
or layout script changed in this step.

What changed in the build
-------------------------

Release 1.1 was built as patches on a copy of release 1.0's sources and as a functional ECO on release
1.0's routed layout. Those patches, the ECO stages and release 1.1's own sign-off configuration left this
branch, since release 1.1 is rebuilt from its own commit (``make release-1.1``). The flow now builds the
routed block from ``rtl/`` directly. The handshake proofs, the handshake mutants and mutant 101's proof run
on ``rtl/``; the checks that must fail on release 1.0 read its RTL from its commit.

The CI run
----------

``make ci`` on this step's sources passed in 10 min 39 s on the build machine, beside a rebuild of release
1.1. The signoff checks, with clk_core at 1.111 ns:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 168 s
            note: survivor 101 (control): rtl/tlp_counters.sv:45: u_core_regs.rst stuck at 1 in 'rst || cnt_clear', in the logic of u_counters.g_counter[31].u_gate.enable

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.25 ns (Run 24)
     - This step at 1.111 ns
   * - headers in and out per cycle
     - 2.0, 2.0
     - 2.0, 2.0
   * - posted drain grants per cycle
     - 2.0
     - 2.0
   * - latency from an empty queue
     - 4 cycles
     - 4 cycles
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - workload window, posted-drain window
     - 3805 to 7555 ns, 7871.9 to 7933.1 ns
     - 3384.9 to 6720.9 ns, 7001.7 to 7056.2 ns

Mutant 101 (counter 31's clock gate open) is proved equal to the RTL at every port by the equivalence
checker, as in release 1.1. The testbench passes its 16 items with clk_core at 1.25 ns too
(``check-bench-1.25``). The placed netlist of the flow at 1.111 ns is proved equal to the RTL, and its scan
chains (seven of 1,436 flops, one of 62) and reset simulation pass. The early sign-off check on that
placement passes lock, placement, constrained, exceptions and sdc; the longest set_max_delay is 1.111 ns.

The first routed layout at 1.111 ns
-----------------------------------

``make final`` then built the routed block from these sources with release 1.1's flow unchanged, apart from
the constraints at 1.111 ns, in 2 min 14 s on 8 threads. The router's repair met the period on its own:
its setup repair after the tree swapped 9,293 cells to a faster threshold and resized 3,091, and the flow's
ECO stage found nothing to fix. Sign-off's slack, clock and electrical checks on that layout
(``signoff run signoff/tlp_order.toml --only slack,clocks,electrical``, 24 min) pass:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 533 s
    PASS  slack        36 of 36 items passed, 534 s
    figures: setup_slack_ns=0.038477 hold_slack_ns=0.009005 clock_skew_ns=0.04287 port_skew_ns=0.026784
             clock_slew_ps=32.044 clock_latency_ns=0.218394

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's layout at 1.111 ns (Run 25)
     - Release 1.1's RTL, rebuilt at 1.111 ns
   * - setup slack, func at SS
     - -72.9 ps (sign-off)
     - +38.5 ps (sign-off), +29.2 ps (router)
   * - hold slack at FF
     - +14.5 ps
     - +9.0 ps (sign-off), +9.3 ps (router)
   * - SLVT share of instances
     - 2.6%
     - 4.6%
   * - instances without fill and taps
     - 68,491
     - 68,184
   * - hold buffers
     -
     - 3,604
   * - utilization at the final step
     -
     - 49%
   * - router violations after detailed routing
     - 0
     - 0

Hold at FF lies 6 ps under the flow's 15 ps margin, since the ECO stage repairs only what misses zero. The
register files are still clocked ungated through their early buffers, so the grade's drop is not judged
here. Not run on this layout: power, drop, DRC, LVS and the rest of a whole sign-off run.
