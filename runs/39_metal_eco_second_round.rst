Run 39: metal-only ECO qualification, second round
===================================================

The faults that Run 37 left in the metal-only ECO stage were worked on at their causes, and both qualification
changes were made again on release 2.1's routed layout (the final DEF of Runs 35 and 38, md5
``a51c74d9dc6cab941c25caaac59eef63``, copied to ``build/metal_eco/start``) and judged by sign-off on their own
configurations (``signoff/tlp_order_eco_q1.toml``, ``_q2.toml``), each with its own ``--out``:

.. code-block:: text

    signoff run signoff/tlp_order_eco_qN.toml --only frozen,equiv,slack,clocks,electrical,routing,drc,lvs \
        --out build/signoff_eco_qN

Neither change is released. Slack figures of the stage are sign-off's extraction, one session a corner and
mode. Q2 ends one rule marker short of sign-off; Q1 is equal to the changed RTL and keeps V4 to M7, but misses
setup at SS by 100.7 ps and keeps router faults. Both stay open.

What changed in the stage
-------------------------

- Plan (commits be49135, d32ac88). In Run 37 the plan trusted random values, and on Q1 they mislead: in the
  changed netlist the new ``order_pass[2]`` has the value of ``!behind`` on all 4,096 patterns, since
  ``relaxed_ido`` and ``zero_np`` seldom meet there, so a cut at ``behind`` looked right and was not. The stage
  now keeps each signal that the patch assigns anew (``scripts/metal_eco_keep.py``) in two more syntheses of the
  RTL before and after the patch, and ``scripts/metal_eco_kept_plan.py`` gives the routed nets of the changed
  signals' old functions new drivers. Every equality that the plan rests on is proved by the equivalence
  checker's solver over the registers and ports (``scripts/metal_eco_sat.py``); random values only propose
  candidates, and a
  candidate function is refined on the solver's counterexamples until it proves or contradicts. A patch without
  new ``assign`` lines, such as Q2's, keeps the signature plan of Run 37.
- Slew (e18d885). New sink pins farther than 40 um from their net's kept pins get the nearest free spare
  buffer. In Run 37 a 77 um branch on an OA332x1 gave 332 ps at SS against 320.
- Cut pads (e18d885). A via whose cover on M2 to M4 the cut left touching nothing is pruned, and a via-only pad
  that the cut left below the minimum area takes back a short piece of the wire that it removed. In Run 37 this
  left one M3 and, in a later trial, three M2 minimum-area markers on tie nets.
- M1 (e18d885). The routing session reads copies of the cell views in which each M1 pin rectangle keeps only
  the heights where a VIA12's M1 cover stays inside it (``scripts/metal_eco_pins.py``; the kit's views serve
  every check), and ``scripts/metal_eco_pin_vias.py`` finds a new via whose cover leaves the pins (seen to fail
  on a via 7 nm off a pin's middle). A rule marker or an off-pin via is blocked on its layer for the next
  attempt; an off-pin via or a router violation also takes another pin of the net (f8089ce, 6dba253, a0a2c4a).
  Repair rounds after the attempts route only the best result's faulty branches again (2d080f1, b7d9487).
- Routing rounds (a0a2c4a). 40 in place of 12: Q1's violations fell from 169 to 13 in 12 rounds and were still
  falling.

Q2: a sticky ERROR bit for a starved scoreboard group
-----------------------------------------------------

Tree of commit 6dba253 (12 routing rounds, up to eight attempts). The signature plan gave the same cones as in
Run 37; the change took 21 spares: 5 NAND2, 5 OAI21, 5 BUF (on branches of 40 to 77 um), 3 INV, 1 NOR2, 1 AOI21
and one clk_core spare flop. 55 nets changed, 50 with a new branch, none on a clock tree; the new wire is
205.1 um on M2, 440.0 um on M3 and 176.4 um on M4, with 101 VIA12, 545 VIA23 and 267 VIA34. The precheck and
the stage's own proof found the ECO netlist equal to the changed RTL. The stage took 47 min 26 s, of which
routing 34 min (eight attempts, the third kept) and timing 10 min 55 s.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 107 s
    PASS  frozen       11 of 11 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 191 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  drc          3 of 3 items passed, 411 s
    FAIL  routing      5 of 6 items passed, 484 s
            fail rules/Corner_Spacing/M2: 1 in .../signoff_eco_q2/routing/violations.txt: _034806_ and _041387_
            at 177.494 92.745 um
    PASS  clocks       16 of 16 items passed, 760 s
    SIGNOFF FAIL tlp_order_eco_q2 (not signed off): 7 passed; failed: routing

Against Run 37, the slew miss is gone (0 pins over their slew or capacitance limits at every corner and mode),
the three rule markers are down to one, and the GDS comparison passes: shapes changed on V1, M2, V2, M3, V3 and
M4 only, so the fix costs the masks V1 to M4, as aimed. Setup and hold are unchanged at SS (+31.8 ps, +37.8 ps)
and FF (+292 ps, +15.1 ps); the worst path through a changed net keeps 887 ps of setup at SS.

The remaining marker lies between two changed nets, each with a branch from the same routing session, where
they join the gate ``_091052_`` at its neighbouring inputs C and D: the routing session's router found no
violation there, and the rule check of the spliced layout and sign-off do. Attempts 4 and 8, which routed
around its blocked box, left no marker but two router violations against that box. A second run of the route
step, with another pin for a branch with an off-pin via (commit a0a2c4a), left 7, 3, 2, 5 and 3 faults in its
first five attempts and was stopped. A third run (commit b7d9487: three attempts, then up to three repair rounds
that route only the best attempt's faulty branches with every clean branch held, joining the two faulty nets
at the other pins of their kept wiring in turn) kept its attempt 2 with the same corner spacing; its repair
rounds left 4, 5 and 5 faults: the same corner spacing where one net joins at ``_091052_``, and vias off the
middle of the two nets' driver outputs (``_084549_/Y``, ``_091051_/Y``), whose own vias crowd the access,
where they join there. That run was stopped before its timing step. The result above is the first run's;
more attempts did not avoid a marker that the routing session's router does not report.

Q1: one more term in a non-posted head's ido pass
-------------------------------------------------

Tree of commit a0a2c4a (40 routing rounds), with ``METAL_ECO_ROUTE_ATTEMPTS=1`` on make's command line. A run of
the same tree with eight attempts left 14, 21, 21 and 36 router violations in its first four and was stopped:
each blocked marker crowded the arbiter's M2 further.

The plan found the four changed bits of ``order_pass`` (queues 1 and 4, entries 0 and 1). Three are held in the
routed netlist as nets; entry 1 of queue 4 is not, and was followed to two nets behind it; a second round found
two more nets that hold an old function of the change, so that no register input differs. Each of the seven
nets takes a proved function of three nets: its old value from its old driver, the entry's ``behind`` and the
posted group's not-empty bit (table 0xa8 or 0x8a), 63 proofs in all, against 2,788 copied cells in Run 37's
third plan. Mapped, that is 7 OAI21 and 9 INV spares; 44 nets changed, 38 with a new branch, none on a clock
tree; the new wire is 169.2 um on M2, 208.7 um on M3 and 123.0 um on M4, with 84 VIA12, 535 VIA23 and 262
VIA34. The precheck proved the patched routed netlist equal to the changed RTL before any wiring. The stage took
24 min 23 s, of which routing 8 min 31 s and timing 11 min 34 s.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 107 s
    PASS  frozen       11 of 11 items passed, 129 s
    FAIL  lvs          6 of 7 items passed, 197 s
            fail shorts: 3 shorts: _007368_ to eco_q1_old_6 on M2 at 141.777 60.831 um, _023691_ to
            scan_en_leaf_net_334 on V2 at 142.287 58.815 um, _023714_ to _051159_ on M2 at 149.202 67.653 um
    PASS  electrical   13 of 13 items passed, 215 s
    FAIL  slack        35 of 36 items passed, 217 s
            fail setup/func/SS: -0.10065 ns (at least 0), u_grant_path.u_scoreboard.record_valid[21]$_DFF_P_/QN
            to g_queue[3].u_queue.window_entry[122]$_DFF_P_/D; 1012 of 22077 endpoints miss, by 43.88 ns in all
    FAIL  drc          3 of 4 items passed, 363 s
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (142.94, 58.62) ...
    FAIL  routing      4 of 10 items passed, 462 s
            (corner spacing on M2 and M3, end-of-line keep-out and spacing on M4, 3 shorts on M2)
    PASS  clocks       16 of 16 items passed, 580 s
    SIGNOFF FAIL tlp_order_eco_q1 (not signed off): 4 passed; failed: routing, drc, lvs, slack

The frozen check held the base layers (no cell added, removed, resized or moved), ports, pins, pin order and
outline, and found no change on V4 to M7; its count of rerouted nets is 44, equal to the stage's count of
changed nets. For Q2 the count is 55, equal to the stage's, with one cell added and one removed: the spare flop
that takes the new register's name. The equivalence check proved the ECO netlist equal to the changed RTL.

The GDS comparison passes (V1 to M4 only), and no pin is over its slew or capacitance limit. Setup at SS falls
from +31.8 ps to -100.7 ps with 1,012 failing endpoints, all behind the changed nets: each new driver puts an
OAI21x1 and an INVx2 from a spare cluster up to 20 um away into the arbitration loop, whose worst path kept 31.8 ps
at SS. TT (+233.6 ps) and FF (+291.6 ps) still pass, and hold passes at every corner. The router left 4
violations and the rule check 13 markers in the arbiter's crowded M2 and M4 (shorts against held wires and a
scan enable leaf, end-of-line and corner spacing).

What limits Q1 is the loop: a metal-only fix there needs about 130 ps more than the loop has at SS, since it
cannot resize a cell and the spares sit on a grid of 14 to 20 um. That is the S2 case of the design review, now
measured; this is the fourth plan for Q1, after the three of Run 37.

Directed tests at gate level
----------------------------

``make eco-q-gates Q_TEST=q1 Q_NETLIST=build/metal_eco/q1/layout/tlp_order_eco.v`` passed (``Q1 PASS: 54
checks``) and ``make eco-q-gates Q_TEST=q2 Q_NETLIST=build/metal_eco/q2/layout/tlp_order_eco.v`` passed (``Q2
PASS: 37 checks``), each on its ECO netlist with the kit's cell models and scan_en held at 0.

Not done in this round: a routing session that holds a new branch to the corner rule against its neighbours
as the rule check does, the repair rounds on Q1, a repair of Q1's setup (the stage has none that could make up
130 ps), and whole sign-offs of either change (the configurations judge the checks above).
