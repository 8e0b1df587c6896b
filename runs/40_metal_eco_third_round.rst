Run 40: metal-only ECO qualification, third round
==================================================

Run 39 left Q2 one corner spacing short of sign-off and Q1 with router faults besides its setup miss. This
round worked on the routing session's judging and pin access, made both changes again with the stage on
release 2.1's routed layout (the final DEF of Runs 35 and 38, copied to ``build/metal_eco/start``), and judged
them by sign-off on their own configurations, now named ``tlp_order-eco_q1`` and ``tlp_order-eco_q2`` so that
the pending list can hold their open items:

.. code-block:: text

    signoff run signoff/tlp_order_eco_qN.toml --only frozen,equiv,slack,clocks,electrical,routing,drc,lvs \
        --out build/signoff_eco_qN

Neither change is released. Slack figures of the stage are sign-off's extraction, one session a corner and
mode. Q2 passes every check that its configuration judges. Q1 stays a miss.

What was found
--------------

- In Run 39, Q2's attempts 4 and 8 were clean in the spliced layout's rule check and had no via off a pin, but
  the stage kept attempt 3, with one corner spacing, because it ranked results by the router's violations
  first and those two attempts had two each: a short and a spacing of two branches against the session's own
  blocked boxes, which the spliced layout does not have. In the Q1 run of eight attempts that Run 39 stopped,
  21 of the 36 router violations of its last attempt were of the same kind.
- The router sets a via on a pin without regard to a blocked box: in six of seven Q2 attempts it set
  ``_041387_``'s new via on ``_091052_/C`` at the same height, inside the box, and the corner spacing against
  the old M2 patch of ``_034806_`` at pin D came back each time.
- A branch that meets its own net's kept wiring, such as a new via set on the net's own via at a pin, is
  reported by the router as a short against another net, since in the session the branch is a net of its own.
  Spliced, both are one net, but two equal cuts on one place are a cut short for the rule check.

What changed in the stage
-------------------------

- Counting (commits 78755a4, 3c21ea0, 0b5cd37, d413c91). ``scripts/metal_eco_router_report.py`` sets aside a
  router violation whose sources are one branch and only obstructions inside the blocked boxes or the net that
  the branch joins; the spliced layout's rule check judges those places with every net as it is. It fails on a
  report line that it cannot read. Three cases in ``tests/cases`` (set aside, kept, cut report) are run by
  ``make check-cases``.
- Places on pins (0b5cd37, 9c48d60, 0901cc7, 47d3728). A new via on a pin within 20 nm of a kept marker is
  written to ``pin_blocked.txt``. In the next session the instance under it takes a session-only copy of its
  cell view whose pin lacks the heights within 27 nm of that place (three quarters of the M2 pitch), unless no
  M2 track would be left on the pin; every instance takes its own view back before the DEF is written. Where
  the router still finds no access point on such a pin (DRT-0073, seen on Q1's ``spare_c059_oai21_0/A2``,
  with 16 nm of pin left), the session ends with exit code 3 and runs again without the places on pins: a
  second ``detailed_route`` in the same session stopped on the router's pin access data.
- Splice (0b5cd37). A branch via equal to a via of its net's kept wiring is left out.

Q2: a sticky ERROR bit for a starved scoreboard group
-----------------------------------------------------

Tree of commit 9c48d60, with ``flow/metal_eco_route.tcl`` of 0901cc7 from attempt 4 on (the two differ only
after a DRT-0073, which this run did not meet; the tree of 47d3728 would have run the same steps). The plan,
mapping and spares are Run 39's: 21 spares (5 NAND2, 5 OAI21, 5 BUF, 3 INV, 1 NOR2, 1 AOI21 and one clk_core
spare flop), 55 nets changed, 50 with a new branch, none on a clock tree. The routing attempts left:

==================== ================= ============ =================================================
Attempt              Router violations Rule markers Places on pins kept off in the next attempt
==================== ================= ============ =================================================
1                    4                 11           ``_077378_/A2``, ``_091051_/Y``
2                    0                 1            ``_091052_/C`` at 92.763 um (the corner spacing)
3                    3                 3            ``_091052_/C`` at 92.835 um, ``_084782_/A1``
4                    5                 6            ``_084782_/A2``, ``_091051_/Y`` at 84.627 um
5                    0                 0            (kept)
==================== ================= ============ =================================================

In attempt 5 the two branches at ``_091052_`` took the heights 92.763 um (pin D) and 92.799 um (pin C), the
arrangement that Run 39's clean attempts had by chance, and one via of ``_000047_``'s branch that fell on the
net's own via was left out at the splice. The new wire is 196.2 um on M2, 438.3 um on M3 and 186.6 um on M4
(821.0 um), with 100 VIA12, 535 VIA23 and 273 VIA34. The GDS comparison finds shapes changed on V1, M2, V2,
M3, V3 and M4 only: the fix costs the masks V1 to M4. The stage took 47 min 24 s (2,844 s; make's own clock
47 min 29 s), of which routing 34 min 15 s and timing 10 min 45 s; its proof found the ECO netlist equal to
the changed RTL.

Slack from the start to the ECO layout, stage timing (ps):

===== ====== =========== ========= ========== ========
Mode  Corner Setup start Setup ECO Hold start Hold ECO
===== ====== =========== ========= ========== ========
func  SS     +31.8       +31.8     +37.8      +37.8
func  TT     +238.3      +238.0    +23.3      +23.3
func  FF     +292.3      +291.6    +15.1      +15.1
shift SS     +904.1      +889.2    +39.5      +39.5
shift TT     +971.5      +960.4    +23.3      +23.3
shift FF     +1008.9     +1000.3   +15.1      +15.1
===== ====== =========== ========= ========== ========

No pin is over its slew or capacitance limit in either layout. Sign-off on ``tlp_order-eco_q2`` (12 min
55 s):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 136 s
    PASS  frozen       11 of 11 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 267 s
    PASS  slack        36 of 36 items passed, 269 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  drc          3 of 3 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 770 s
    figures: wire_length_um=5.9492e+05 period_ns=1.111 setup_slack_ns=0.031804 hold_slack_ns=0.015084
    SIGNOFF PARTIAL tlp_order-eco_q2 (not signed off): 8 passed; not run: lock, design, bench, ...

The verdict is PARTIAL because the configuration judges the eight checks that the qualification names, not
a whole run. The frozen check found no cell moved or resized, one cell added and one removed (the spare flop
that takes the new register's name), V4 to M7 unchanged, and 55 rerouted nets, equal to the stage's count;
the routing check counted 0 router violations and no rule marker; sign-off's slack is +31.8 ps setup at SS
and +15.1 ps hold at FF, as in release 2.1. ``make eco-q-gates Q_TEST=q2
Q_NETLIST=build/metal_eco/q2/layout/tlp_order_eco.v`` passed (``Q2 PASS: 37 checks``) on the ECO netlist
with the kit's cell models and scan_en held at 0.

Q1: one more term in a non-posted head's ido pass
-------------------------------------------------

Tree of commit 47d3728, up to eight attempts and three repair rounds. The plan is Run 39's: seven routed nets
take proved functions of three nets (old value, the entry's ``behind``, the posted group's not-empty bit),
mapped to 7 OAI21 and 9 INV spares; 44 nets changed, 38 with a new branch, none on a clock tree. The routing
attempts left 7/14, 4/8, 2/2, 14/18, 27/26, 17/16, 22/21 and 32/30 router violations and rule markers, and the
repair rounds 7/8, 5/5 and 9/10; the stage kept attempt 3. In attempts 4, 5 and 6 the router found no access
point on a pin with places kept off (``spare_c059_oai21_0/A2``), and each session ran again without the
places on pins. Each place kept off crowded the arbiter's M2 further, as the blocked boxes did in Run 39.

The new wire is 158.7 um on M2, 194.7 um on M3 and 134.2 um on M4 (487.6 um), with 83 VIA12, 502 VIA23 and 272
VIA34. The GDS comparison finds shapes changed on V1 to M4 only. The stage took 101 min (6,060 s), of which
routing 86 min 23 s and timing 10 min 41 s; its proof found the ECO netlist equal to the changed RTL. Setup at
SS falls from +31.8 ps to -88.3 ps with 876 failing endpoints, all through the changed nets; TT (+236.7 ps)
and FF (+291.6 ps) pass, hold is unchanged (+37.8 ps at SS, +15.1 ps at FF), and no pin is over its slew or
capacitance limit.

Sign-off on ``tlp_order-eco_q1`` (10 min 41 s):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  frozen       11 of 11 items passed, 158 s
    FAIL  lvs          6 of 7 items passed, 232 s
            fail shorts: 2 shorts: _007368_ to _023719_, eco_q1_old_6 to spare_c059_flop_1_scan_qn
    PASS  electrical   13 of 13 items passed, 244 s
    FAIL  slack        35 of 36 items passed, 246 s
            fail setup/func/SS: -0.08834 ns (at least 0), u_grant_path.u_scoreboard.record_valid[21]$_DFF_P_/QN
            to g_queue[3].u_queue.window_entry[122]$_DFF_P_/D; 876 of 22077 endpoints miss, by 32.02 ns in all
    PASS  drc          3 of 3 items passed, 403 s
    FAIL  routing      4 of 7 items passed, 486 s
            fail rules/Short/M2: eco_q1_old_6 and spare_c059_flop_1_scan_qn at 141.885 60.903 um
            fail rules/Short/M3: _007368_ and _023719_ at 141.669 60.885 um
    PASS  clocks       16 of 16 items passed, 636 s
    SIGNOFF FAIL tlp_order-eco_q1 (not signed off): 5 passed; failed: routing, lvs, slack

Against Run 39, the DRC check passes (4 M4 spacing markers then), the shorts fall from 3 to 2, and setup at SS
improves from -100.7 ps to -88.3 ps with the shorter wiring (487.6 um against 500.9 um), but the change stays
a miss. The frozen check found no cell added, removed, moved or resized, V4 to M7 unchanged, and 44 rerouted
nets, equal to the stage's count. ``make eco-q-gates Q_TEST=q1
Q_NETLIST=build/metal_eco/q1/layout/tlp_order_eco.v`` passed (``Q1 PASS: 54 checks``).

What limits Q1 is the loop, as in Run 39: an OAI21x1 and an INVx2 from spare clusters up to 20 um away cost
about 120 ps at SS on a loop that keeps 31.8 ps, and a metal-only fix cannot resize a cell or move one. This
is the fifth layout of Q1 on four plans (three in Run 37, one in Run 39, laid out again here). The slack,
routing and lvs items stand in ``tb/pending`` under ``tlp_order-eco_q1``. With them listed, a run of those three
checks on the same build (``--only lvs,slack,routing --out build/signoff_eco_q1_pending``) marks each as open;
its verdict is PARTIAL, since ``--only`` left the other checks out:

.. code-block:: text

    OPEN  lvs          6 of 7 items passed, 100 s
    OPEN  slack        35 of 36 items passed, 247 s
    OPEN  routing      4 of 7 items passed, 375 s
    SIGNOFF PARTIAL tlp_order-eco_q1 (not signed off): 0 passed; open: routing, lvs, slack; not run: ...

Not done in this round
----------------------

A whole sign-off of either change (the configurations judge the checks above), a repair of Q1's setup (the
stage has none that could make up the loop's shortfall), and a second run of Q2's stage to see whether its
routing repeats: routing at four threads is not repeatable from run to run here.
