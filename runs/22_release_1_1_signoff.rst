Run 22: sign-off of release 1.1
===============================

A whole signoff run with ``signoff/tlp_order_1_1.toml`` judged release 1.1's layout as ``make eco`` built it
in the working tree on top of commit b1b4cae, with the bench patch of that time: SIGNOFF PASS, 30 checks
passed, antenna, rebuilt, levels and faults not applicable (no views were committed yet). The record check
passed against ``runs/signoff.csv``.

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 101 (control): tlp_counters.sv:45: u_core_regs.rst stuck at 1 in 'rst || cnt_clear'
            note: survivor 110 (control): tlp_arbiter.sv:297: u_grant_path.u_arbiter.pool_open[3] stuck at 1
    PASS  ir           2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tlp_order: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures: setup +66.1 ps at func SS, hold +14.5 ps at FF, shift setup +923.3 ps at SS, port skew 23.8 ps,
clock slew 29.8 ps at TT, IR drop 2.61% VDD and 2.57% VSS (estimates), 94.5 mW, die 29,357 um2, cell area
9,926.7 um2, 68,491 routed instances, DRC 0 judged and 62,195 stock-class markers, LVS pass, coverage 100% of
lines and branches, mutants 30 of 30 and 18 of 20. Frozen against release 1.0's routed DEF: cells_added 322,
cells_removed 236, cells_resized 1, cells_moved 0, nets_rerouted 988.

After that run, control mutant 110 got a direct test in the park run (mutant killed), mutant 101 was proved
equal to release 1.1's RTL at every port (``make mutant-equivalence-1.1``), the handshake mutants 05 and 12
were proved equivalent (``make eco-mutant-proofs``), and the hand-off views of the same layout were written,
compared with sign-off and committed. A second run of the checks that these touch (lock, design, bench,
coverage, mutants, gate simulation, rebuilt) on the last commit's sources is in ``runs/runs.csv``. Not run in
this round: a whole ``make signoff`` from a clean checkout of the last commit, and signoff's release run.

Worst paths of release 1.1 (``make worst-paths`` on this layout with sign-off's parasitics) are those of
release 1.0 (Run 19) except two new ones on the hclk side: the worst input-to-register hold path at FF is
``haddr[6]`` to ``u_ahb_slave.held_addr[4]`` at +18.1 ps (1 logic cell and 2 buffers, 98.6% cell delay), and
the worst register-to-register hold path at FF is a scan hop at +14.5 ps, the figure above. What to try first
on each stays as Run 19 says; for the new input path it is nothing, since it holds 3 ps over the margin.
