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

Not run in this step: any layout beyond global placement, and any timing of the grade.
