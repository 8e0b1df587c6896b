Run 37: qualification of the metal-only ECO stage
==================================================

The metal-only ECO stage (``make metal-eco ECO_CHANGE=NAME``, ``tools/metal_eco.mk``) was run on release 2.1's
routed layout (the final DEF of Runs 35 and 38, md5 ``a51c74d9dc6cab941c25caaac59eef63``) with the two
qualification changes of the specification, each an RTL patch in ``tests/cases`` with a directed test in
``tests/eco``. Neither change is released. Q2 was then judged by sign-off on its own configuration
(``signoff/tlp_order_eco_q2.toml``, out folder ``build/signoff_eco_q2``); Q1 was not, since its routing did not
converge. Slack figures are sign-off's extraction at every corner, one session a corner and mode.

Q2: a sticky ERROR bit for a starved scoreboard group
-----------------------------------------------------

The plan found one start net whose function changed and one new register (``u_core_regs.error[3]``), and
proved every patched sink equal to the target on random values. The change took 16 spares: 5 NAND2, 5 OAI21,
3 INV, 1 NOR2, 1 AOI21 and one clk_core spare flop (``spare_c081_flop_0``), whose QN keeps feeding its chain
neighbour. 48 nets changed, 43 of them with a new branch and none a clock net; the new wire is 202.6 um on
M2, 457.8 um on M3 and 174.4 um on M4, with 90, 550 and 238 vias of V1, V2 and V3. The stage took 40 min 27 s,
of which routing 22 min 38 s (five attempts) and timing 14 min 53 s.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 121 s
    PASS  frozen       11 of 11 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 231 s
    FAIL  electrical   11 of 13 items passed, 265 s
            fail slew/func/SS: 1 pins over; worst spare_c040_nand2_0/B 0.3324 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 267 s
    PASS  drc          3 of 3 items passed, 544 s
    FAIL  routing      5 of 8 items passed, 624 s
            fail rules/Corner_Spacing/M2: 1 ... _059241_ and eco_q2_n9 at 134.050 74.349 um
            fail rules/Corner_Spacing/M4: 1 ... _024656_ and _025011_ at 125.038 73.956 um
            fail rules/Min_Area/M3: 1 ... spare_c090_hi at 181.737 74.169 um
    PASS  clocks       16 of 16 items passed, 918 s
    SIGNOFF FAIL tlp_order_eco_q2 (not signed off): 6 passed; failed: routing, electrical

The frozen check held the base layers (0 changes: every cell, fill and tap in place), ports, pins, pin order
and outline against the released DEF, and found no change on V4, M5, V5, M6, V6 or M7. Its count of rerouted
nets is 48, equal to the stage's count of changed nets. The equivalence check proved the ECO netlist equal to
the changed RTL's netlist.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before, after (ps)
     - Hold before, after (ps)
     - Setup, hold through the change (ps)
   * - func SS
     - +31.8, +31.8
     - +37.8, +37.8
     - +887.2, +54.0
   * - func TT
     - +238.3, +237.8
     - +23.3, +23.3
     - +959.1, +36.9
   * - func FF
     - +292.3, +292.3
     - +15.1, +15.1
     - +999.6, +24.0
   * - shift SS
     - +904.1, +887.2
     - +39.5, +39.5
     - +887.2, +64.6

The GDS comparison (``scripts/gds_layer_diff.py``) found no cell moved and shapes changed on M1, V1, M2, V2, M3,
V3 and M4 (28 s). Q2 misses three of its targets:

- Masks. The aim is V1 to M4; M1 changed too, by 0.0047 um2 in 8 tiles of the east half, where the router
  patched pin access. The fix would cost the M1 mask as well. The stage's comparison first allowed M1; it now
  allows V1 to M4 only, and on Q2's GDS it fails: ``FAIL, shapes changed outside the allowed layers: M1``.
- Routing. Three rule markers remain on the new branches (two corner spacings, one minimum area on a cut tie
  net) after five routing attempts, each of which rerouted the branches that the previous one left faulty.
  The separate routing session sees the held wires only as special wiring, and its rule check does not
  catch every end-of-line and corner rule that the whole layout's check finds.
- Slew. One spare input (``spare_c040_nand2_0/B``) sees 332 ps at SS against the 320 ps limit; the net that
  drives it took a long branch. The stage does not repair; a free spare BUFx4f 3 um away could split it.

Q1: one more term in a non-posted head's ido pass
-------------------------------------------------

Synthesis of the changed RTL restructured the arbitration cones around the new term, and three plans were
tried:

1. Existing nets accepted where they agreed with the new function on the plan's random patterns: five nets
   took a new driver, 50 spares (11 NAND2, 11 OAI21, 7 INV, 6 NOR2, 5 XOR2, 4 AOI21, 3 AOI22, 3 BUF) and 114
   changed nets, 46 of them new (plan 1,028 s). Routing on M2 to M4 left 23 router violations and 48 rule
   markers at best, setup at func SS read -1.32 ns with 1,522 failing endpoints, and the equivalence check
   found the result NOT EQUIVALENT to the changed RTL (16 points): nets that agreed on random patterns did not
   agree always.
2. Existing nets accepted only on a large care set: the plan still failed the proof, and the stage's new
   check, which proves a plan on the routed netlist before any wiring (``make metal-eco-precheck``), stopped
   it in about 10 s.
3. Existing nets accepted only where they take both values often on that care set: three nets could take a
   new driver, and 502 register inputs had to be copied, 6,224 spare cells; the assignment stopped with no
   free AOI22 left.

Q1 was therefore not judged by sign-off, and it stays open as a miss. What limits it is the plan: matching a
restructured synthesis of the loop's cones on metal needs either a proof-based choice of cut nets or a plan
that keeps the released netlist's structure and adds only the new term (one gate on each of the four ordering
checks, about eight nets). ``build/metal_eco/q1`` holds files of the first and third plans.

Directed tests at gate level
----------------------------

``make eco-q-gates Q_TEST=q2 Q_NETLIST=build/metal_eco/q2/layout/tlp_order_eco.v`` runs Q2's directed test on
the ECO netlist, with the kit's cell models and scan_en held at 0. It passed (``Q2 PASS: 37 checks``): the
new bit reads 0 before the group starves and 0x8 from the expected edge on. Q1 has no ECO netlist.

Not run in this round: Q1's sign-off, a repair of Q2's slew miss, and a stage that keeps M1 unchanged.
