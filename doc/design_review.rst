tlp_order Design Review
=======================

The plan was reviewed from the requirements alone, by working concrete cases through it. The table keeps
each finding, its severity, how the plan was changed and what shows the change to hold. Runs named
``+test=`` are testbench runs with their phases, and the protocol models, the testbench and the own
scripts are described in tlp_order Specification, section Verification. Run records are cited by their
titles. The second part of the table holds the cases of a second review of the changed plan, then a case
that the pipeline model found in the RTL's plan, and last the weaknesses found on reading the landed
design.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1, L4
     - With one stamp window for all traffic, a VC0 read or posted write that waits for credit while the
       rest flows fills the window in about a thousand cycles. Ingress then stops for every stream, and
       writes end up waiting for a read, which can deadlock the switch.
     - high
     - Stamps order a VC's headers against its posted writes only, from a 12-bit posted sequence per VC.
       Near the window's limit only that VC's posted credit returns are held back, and ``ing_ready`` no
       longer stalls.
     - message model with the switch core withholding non-posted credit, its changed copy with a span
       of 3, ``+test=holdback`` (4,096 stamps past a held non-posted pool, span driven to the hold-back)
   * - O2, L1
     - A 4 KB write in entry 0 and a small write in entry 1 of queue 0. Held strictly, entry 1 halves the
       posted rate. Let go loosely, entry 1 passes entry 0 in the cycle in which entry 0 parks, before
       the summary holds it.
     - high
     - Entry 1 goes only with entry 0 granted on the lane before it, or, when entry 0 parks, only if it
       passes entry 0 as it would pass a parked record.
     - pipeline model and its changed copy in which entry 1 goes without passing, ``+test=park``
       (large write with a small write behind it, entry 1 behind a parked posted write),
       ``+test=workload`` posted backlog at 2 grants per cycle
   * - O3, L2
     - Pool 0 has one header credit. A record selected for re-issue reserves it, and in the same cycle an
       ro head of queue 0 is granted on the same pool value, so the header count wraps to 255.
     - high
     - A re-issue selection bars every grant and park of its pool in its cycle.
     - pipeline model and its changed copy without the bar, ``+test=park`` (one header credit, a
       re-issue and an ro head in one cycle), RTL assertions that no pool goes below zero
   * - O4
     - Queues 0 and 3 park in the same cycle. The scoreboard has one write port, so a record is lost
       while its summary entry stays valid.
     - high
     - At most one park per cycle, by rotating priority over queues 0, 1, 3 and 4, and no re-issue of a
       record in the cycle in which it is written.
     - ``+test=park`` (park candidates of all four groups in two cycles), RTL assertions of one park
       and one scoreboard write per cycle
   * - L3
     - The switch core leaves reset and sends its credit advertisement while the block's pools are still
       held in reset. The updates are lost and VC0 posted traffic never moves.
     - high
     - New output ``egr_cu_ready``, low while the pools are in reset, and the switch core sends updates
       only while it is high.
     - ``+test=resets`` (update offered while ``egr_cu_ready`` is low, core reset at minimum length with
       updates offered at once)
   * - B1
     - The loop was budgeted at 35 gate delays, but loaded LVT stages at SS and the loop's wire leave
       room for only about two dozen.
     - high
     - Arbiter in the middle of the channel, selection by rotating priority instead of by age, the
       scoreboard's head stamp and credits, the re-issue readiness and the zero flags registered a cycle
       ahead, and the next window and pool values prepared for every outcome. tlp_order Specification,
       section Budgets, derives the loop again.
     - routed setup at SS in Run 05: clean route and first timing sign-off and Run 06: rebuild with the
       scan port constraints
   * - B2
     - The grant lanes as an eight-stage chain muxed in the arbitration cycle take about 1,260 ps with
       derates.
     - high
     - The lanes are a tree joined at the arbiter. If placed timing still misses, the lanes get a
       register of their own and the empty-queue latency grows by one cycle, within the limit.
     - routed timing without a lane register in Run 06: rebuild with the scan port constraints,
       ``+test=latency`` at 4 cycles
   * - B3
     - With the platform's M6 straps, the grid fed on M7 at a 40 um pitch drops 26 to 38 mV against
       21 mV, and the macros alone draw 49 mA per rail.
     - high
     - Denser M6 straps, feed rows through both macro rows, channel buses on M4 first.
     - the M7 strap-share script on the routed block. Static drop has not been run at sign-off yet.
   * - O5
     - A completion enters an empty queue just after a posted write went to a bank. The posted head is
       unknown for two cycles and the completion needs seven cycles to egress.
     - medium
     - Banks are used only behind the flop entries, so window entry 0 is valid whenever a queue holds an
       entry, and the unknown head no longer exists.
     - RTL assertion on window entry 0 in every run, ``+test=latency`` (posted writes and completions
       into empty queues)
   * - L5
     - ``hresetn`` alone during a counter read leaves the core's acknowledge high, and the first read
       after the reset takes the stale acknowledge and returns the wrong counter.
     - medium
     - After ``hresetn`` and after an abort, the slave starts a core-domain request only once its
       synchronized acknowledge is low.
     - ``+test=resets`` (``hresetn`` in each cycle of a counter read, with a read in the first cycle
       after it)
   * - B4
     - Standard cells were estimated at 4,900 um2, which needs an unusually small cell. A usual mix gives
       about 6,100 um2, and the outline would start at 52%.
     - medium
     - The outline is derived again from the area and set by the first synthesis, then frozen at RTL
       freeze.
     - Run 01: first synthesis and the head window depth, Run 02: scan flops in the flow (47.1% at
       global placement with scan flops counted)
   * - B5
     - The register files' Liberty is typical only with about 50 ps of hold. At FF each macro input needs
       several hold buffers, thousands in all, and at SS these would add 80 to 135 ps to a read address
       taken from the loop.
     - medium
     - Write masks tied high, macro inputs driven from registers in the pin channels, no read address
       straight from the arbitration, hold buffers counted in the instance estimate.
     - Run 03: register file clock pins on the tree, hold at FF and setup at SS in Run 06: rebuild with
       the scan port constraints. The hold figures rest on the typical-only Liberty.
   * - B6
     - The hclk domain holds about 150 flops, so eight chains cannot all be balanced.
     - low
     - Chains 0 to 6 are balanced among themselves, and chain 7 holds the hclk domain.
     - scan shift simulation, chain balance in the floorplan and settings check
   * - second review, case 1
     - Each queue has its own ingress credits. With no posted credit the link layer could send a read
       before an older write, and the read would be stamped as older than the write.
     - high
     - Link-layer sending rule in tlp_order Specification. Within a VC a non-posted or completion header
       never passes an older posted header that waits for credit. The statement that non-posted headers
       never wait is corrected accordingly.
     - message model and its changed copy that lets a non-posted header pass, the rule in the
       testbench's link-layer model in every run, ``+test=holdback``
   * - second review, case 2
     - Four flop entries per queue cannot cover the bank read pipeline. The window runs dry, reads pass
       writes and the posted rate halves.
     - high
     - Eight flop entries per queue, which is two granted in the decision cycle, four in flight and two
       for the new reads.
     - pipeline model storage run, ``+test=workload`` (VC0 posted backlog of 100 at 2 grants per
       cycle)
   * - second review, case 3
     - The plan granted a selected record in the next cycle, which the scoreboard's registered read
       cannot do, and its rules let a record be chosen again while its read was under way.
     - high
     - The re-issue takes its real three cycles from selection to grant, and a record is marked in flight
       at selection, with no other record of its group selected until it has left.
     - pipeline model and its changed copy that selects a record twice, ``+test=park`` (every group
       full with all eight records re-issued), RTL assertion that no record is selected twice
   * - second review, case 4
     - ``HEAD_DEPTH`` 1 was allowed, but then a queue gives only one entry per cycle and a stream of
       writes misses the rate.
     - medium
     - ``HEAD_DEPTH`` is restricted to 2 or 3.
     - Run 01: first synthesis and the head window depth, ``+test=workload`` (VC0 posted backlog)
   * - pipeline model
     - A header reaches its queue while the queue's last bank entry is being read. By the planned rule it
       goes to a bank behind that entry, the flops drain, and window entry 0 is empty for two cycles
       while the queue holds an entry. In a posted queue a non-posted or completion head could pass the
       write in the bank.
     - high
     - While a bank read is in flight and the banks are empty, the header waits one cycle in the bank
       write-data registers and lands in the flops behind the read's data.
     - pipeline model storage run and its changed copy with the planned rule, RTL assertion on window
       entry 0 in every run, ``+test=workload`` (VC0 posted backlog), ``+test=latency`` (completions
       beside a posted backlog in the banks)
   * - reading, hold buffers
     - 8,653 of the 73,325 routed cells were hold buffers, most on scan inputs, as if the flow's 15 ps hold
       margin were too large for scan paths.
     - medium
     - The cause was the chain order, not the margin: chains stitched before the tree joined flops on
       different leaves in 6,403 of 10,061 hops. Chains are now ordered by leaf after the tree, which
       leaves 918 leaf changes. Every class of path keeps the 15 ps margin, since the SI hold check applies
       in every mode.
     - Run 16: scan chains ordered by clock leaf (3,282 hold buffers, hold +12.2 ps at FF), scan shift
       simulation of the routed netlist
   * - reading, equivalence
     - The placed netlist was proved against synthesis's own word-level copy of the RTL, so a fault in
       synthesis's front end would pass.
     - medium
     - The reference is the RTL read by a separate SystemVerilog front end. The earlier attempt was
       undecided because registers did not pair by name (synthesis appends the inferred flop kind) and
       then differed by their complement (the library flop stores the inverse). Both fixed.
     - ``make equivalence`` in CI (decides in about 10 s), ``make equivalence-bad`` (one gate changed,
       found)
   * - reading, mutants
     - Mutants 101 and 105 of the control draw survive, and "nothing the bench can see" was a claim.
     - low
     - 101 is proved equivalent to the RTL at every port. 105 is not killed by the new stray address
       phases in wait states; the formal checker proves it equal at the ports, without a bound, for
       steady clocks with hclk at 2.1 to 25.5 clk_core periods and resets at their minimum lengths.
       The proof showed that the core reset's minimum in hclk cycles needs a steady hclk, which section
       Resets now states.
     - ``make mutant-equivalence``, ``make mutant-equivalence-bad``, ``make mutant-105-proof`` and
       ``make mutant-105-proof-bad`` in CI, ``+test=regs`` (stray address phases); see tlp_order
       Specification, section Verification
   * - reading, back-to-back reads
     - The slave's wait for the previous acknowledge to fall was never exercised.
     - medium
     - Directed reads back to back at hclk of 2.1, 3.2 and 16 clk_core periods, with a check that each
       waits longer than a fresh read and returns its own register's value.
     - ``+test=regs``, coverage of all lines and branches
   * - reading, resets
     - Which run covers each reset case was not shown, and some cases had no run.
     - medium
     - A table in tlp_order Specification, section Verification, names the run of each case, and the
       missing cases were added: each reset alone in traffic and at its minimum from a random start,
       an access in the first cycle after each, and each reset in every cycle of a core read and a CTRL
       write. The sweeps found the minimum length of hresetn too short at fast hclk.
     - ``+test=resets`` (two random starts)
   * - reading, DRC markers
     - Markers of the deck's stock classes rose from 30,747 to 69,933 with the larger grid via arrays.
     - low
     - See Run 14: stock-class DRC markers.
     - Run 14: stock-class DRC markers
   * - reading, layout picture
     - The picture showed the grid over everything, and the east third of the core looked empty.
     - low
     - New pictures draw macros, cells and the reserved M7 stripes apart, and colour the placed block by
       unit. The east third holds as much cell area as the west on a third more rows; the ID tables,
       arbiter and egress landed away from their planned zones, as tlp_order Specification, section
       Floorplan, records.
     - ``runs/layout.png``, ``runs/layout_units.png``
   * - 1.1, handshake
     - With hclk under three clk_core periods, a read cut by a 2-cycle hresetn could leave the core's
       acknowledge on its way, and the next read then ended with the cut read's value. Release 1.0 asked
       for hresetn of 2 hclk or 12 clk_core cycles instead, which an AHB-Lite reset controller cannot know.
     - high
     - Release 1.1 makes the handshake two-phase. hresetn leaves the request level alone, so the next read
       waits for the cut read's answer, and the address changes only with a new request. Done as a
       functional ECO on release 1.0's routed layout (Run 21).
     - ``+test=resets`` (hresetn of 2 hclk in every cycle of a read at 2.1, 2.8, 3.2 and 16 clk_core
       periods, failing on release 1.0), ``make handshake-proof`` and ``make handshake-proof-bad``,
       ``make eco-mutants``
   * - 1.1, bench
     - Three weaknesses of release 1.0's bench: dropping the ERROR-in-reset term of the slave's decode,
       the first credit update after a core reset and a STATUS read after hresetn alone were covered only
       indirectly.
     - medium
     - A direct test for each, each seen failing on its own mutant (14, 15 and 16 of the mutants of the
       changed logic).
     - ``+test=resets``, ``make eco-mutants``
   * - 1.1, views
     - The hand-off views were built but not committed, so nothing showed that a rebuild gives the same
       views, and their models were nominal in clock-to-output and in the tree.
     - medium
     - The text views are committed under ``handoff/`` and compared by sign-off with the ones just built,
       and the integration notes give the derates that the chip top applies to the models.
     - sign-off's rebuilt check, ``make check-views-1.1``
   * - 1.1, timing ECO
     - The ECO stage triggered at zero slack, not at the flow's margins, and timed SS and FF only.
     - low
     - A new stage triggers at the margins and times SS, TT and FF (Run 20). The router's extraction reads
       hold up to 1 ps looser than sign-off's on the scan hops, so the stage's +15.03 ps at FF reads
       +14.5 ps at sign-off, which passes sign-off but lies 0.5 ps under the margin.
     - Run 20, Run 21
   * - 1.1, proof
     - The handshake proof holds for steady clocks. With hclk free to wander between 3 and 4 clk_core
       periods, a core reset that rises for only 2 clk_core cycles between two minimum-length pulses can
       let the core answer a withdrawn request.
     - low
     - No change: the specification requires steady clocks, under which the proof holds. It gives no
       minimum time for ``rst_core_n`` to stay high.
     - ``make handshake-proof``
   * - 1.1, build
     - The first ``make signoff`` of release 1.1 from a clean checkout stopped three times before sign-off:
       a release 1.1 target ``eco`` had joined release 1.0's margin ECO target of the same name, the ECO's
       final steps asked for constraints that only release 1.0's folder holds, and two queued handshake
       proofs ran out of a time budget that counted from the start of a run of all tasks.
     - medium
     - Release 1.1's layout is ``eco-final``, built from release 1.0's final database, which ``make final``
       builds when it is missing; the final steps take the routed constraints as done; each formal task is
       an SBY run of its own.
     - Run 23
   * - 1.1, bench
     - Release 1.1's testbench with clk_core at 1.111 ns fails both resets runs at cycle 819: a completion
       with ro passes an older posted write after ``hresetn`` has returned CTRL to ro_en set, and the
       testbench still forbids the pass. It noted a CTRL change when the task that made it returned, so
       the reset value one hclk cycle after CTRL took it, and a sequence's writes after the whole
       sequence. It gave a cleared relaxation six clk_core cycles from that point and a set one none, so
       its window did not follow the ratio of the clocks. Release 1.0's testbench has the same window.
     - medium
     - tlp_order Interface, section When CTRL acts in the core, states the bounds from the hclk edge at
       which CTRL changes, in clk_core edges. The testbench follows CTRL from the bus at every hclk edge,
       judges each grant against every value that CTRL held from the fourth to the third clk_core edge
       before it, and waits for a change until its latest point. The design is unchanged.
     - ``make check-bench-1.111`` and sign-off's bench at 1.25 ns, the ordering run's CTRL crossing
       phase at hclk of 2.1, 2.8, 3.2 and 16 clk_core periods, mutant 17 (ro_en two stages late) killed
       at both periods by ``make eco-mutants``, Run 24

Release 2.0, the 900 MHz grade
------------------------------

The plan of the 900 MHz grade was reviewed in one pass that read the requirements, the whole plan, release
1.0's worst paths and drop runs and the register files' model and Liberty, and looked for faults against the
budgets and at mode changes. G0 came from running release 1.1's testbench at the new period before the review.
The last rows are faults found while the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G0
     - Release 1.1's testbench at clk_core 1.111 ns fails both resets runs at cycle 819 on a correct
       design: its six-cycle CTRL window counts clk_core cycles, while the crossing takes an hclk cycle
       and two or three clk_core edges.
     - high
     - The interface states the crossing's latest point in hclk and clk_core edges, the testbench follows
       it, and that testbench is locked for the grade.
     - Run 24; ``make ci`` runs the whole testbench at 1.111 ns and at 1.25 ns (``check-bench-1.25``);
       mutant 17 (ro_en two stages late) killed at both periods by ``make handshake-mutants``
   * - G1
     - Register file clock gates put in as ordinary tree sinks: the clock step reconnects the macro pins to
       an ungated buffer, or an ICGx1 gives 156 ps of delay and 325 ps of slew at SS and clocks the macros
       after their flops, which costs about 140 ps more hold on some 1,360 macro inputs.
     - high
     - Two ICGx5 gates per register file, enabled by the registered ``ren`` and ``wen``, SE on
       ``scan_en``; the clock step keeps them as the macros' clock drivers, early on the tree, and stops
       if a macro clock pin is not alone on its own gate.
     - Run 27: macro lead over its input flops 14 to 30 ps at FF, into-macro hold +16.6 ps, 3,248 hold
       buffers against 3,604 ungated, gate slew 47 ps at TT
   * - G2
     - The drop was estimated at average activity. One queue streaming two in and two out clocks its banks
       every cycle, at the banks where the worst drop lies, and M7 has no room for a wider strap.
     - high
     - The power window is the testbench's steady phase; the drop is also run on the posted-drain window;
       margin comes from M5 and M6, not M7.
     - sign-off's ir check on the steady window (1.38%, Run 32) and ``make ir-drain`` on the posted-drain
       window (1.90%, Run 33), with release 1.1's grid
   * - G3
     - The budget of 0.95 ns left out the 5% data derate and about 100 ps of wire, which leave 20 to 23 LVT
       stages. The arbitration loop and every path under +139 ps at 800 MHz fail.
     - medium
     - Every failing endpoint listed before any change; counts decoded as tables; SLVT on the loop's cone
       first.
     - Run 25 (176 endpoints, four families), the RTL changes proved by ``make rtl-equivalence``, Run 28
   * - G4
     - A region for the egress registers adds 30 to 90 um of buffered wire after the arbiter to gain on an
       output path that keeps about 70 ps.
     - medium
     - No region on the egress registers; their outputs would be buffered toward the edge only if that
       path bound.
     - Run 28: the egress outputs keep +88.9 ps, no output buffer added
   * - G5
     - "The grade is then named by the clock it meets" would release a missed 900 MHz target as met.
     - medium
     - Removed: a missed target stays open with its best figure, and the grade is not signed off while it
       is open.
     - the README's table of targets and ``tb/pending``
   * - 2.0, pins
     - The pin placer chose pin places on each run from the netlist, so a new netlist moved 322 of the 384
       pins off release 1.1's places, which the chip top cannot take.
     - high
     - Every pin is placed from the committed pin order, with its layer and centre, and the placement step
       stops if a port has no row there.
     - Run 28, sign-off's frozen check of ports, pins, pin order and outline
   * - 2.0, gates on the tree
     - The 36 register file gates hung straight where the early buffers had hung landed on four tree nets,
       up to 14 on one, slowed the flops below them by about 20 ps at FF and took about 1,400 more hold
       buffers.
     - medium
     - One BUFx12f per pin channel drives its four gates from three tree stages above the nearby flops.
     - Run 27
   * - 2.0, table terms
     - The one-hot tables of the queue hold terms for operand pairs that never occur. Sign-off's mutant
       draw put two mutants in such terms, which no testbench can catch, and its own proof stayed
       undecided.
     - low
     - No change to the design: a proof bounds the return count below 3 and the staging input to 4, so
       neither term is ever set.
     - ``make queue-term-proof`` and its failing case
   * - 2.0, timer
     - The router's timer takes a gate's inputs that carry one signal as switching together, which read
       up to 25 ps worse than sign-off on single endpoints of release 1.1's layout.
     - low
     - The endpoint list turns that setting off, and then agrees with sign-off within 0.3 ps on every
       endpoint.
     - Run 25

Release 2.1, spare cells and metal-only ECOs
--------------------------------------------

The plan of release 2.1 was reviewed in one pass that read the requirements, the whole plan, release 2.0's run
records, flow scripts, sign-off configuration and floorplan check, and the kit's cell LEF and Liberty, and
looked for faults in ordinary operation, at limits and mode changes, and against the budgets. The delays in S2
are Liberty table lookups with estimated wire, not timing runs. The last rows are faults found while the
release was built.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Spare flops stitched into the chains with SE on a tie cell. Tied low, each spare loads its tied D
       during shift and every clk_core chain shifts a constant; tied high, a spare that a fix takes keeps
       loading SI in functional mode. About 230 SE pins would not trace to scan_en.
     - high
     - Only D is tied. SE joins the scan_en tree, and the spares are stitched before the chains are
       balanced.
     - the floorplan and scan settings check and the scan shift simulation on the placed and routed
       netlists (Runs 35 and 38)
   * - S2
     - xp spares are too weak for a fix on the east half's paths, which keep 35 to 55 ps at SS: an LVT
       NAND2xp5 7 um away costs about 38 ps a replaced gate, a NOR2xp33 about 72 ps, and a metal-only fix
       cannot resize. A sticky status bit alone as the qualification would pass on slack-rich paths.
     - high
     - Logic spares x1 or stronger, SLVT in the east half; the qualification adds a change on the
       arbitration loop (Q1).
     - Q1's setup at SS judged by sign-off: -100.7 ps, a miss on the loop (Run 39)
   * - S3
     - The router's incremental mode reroutes whole nets up to M7 and moves neighbours and clock trunks,
       so V4 to M7 change and a moved clock wire shifts latency elsewhere. Tying a replaced gate's inputs
       off reroutes its input nets too.
     - high
     - The changed connections are routed in a separate session from the DEF with every other wire fixed
       as special wiring and M2 to M4 allowed, then spliced in; a replaced gate's inputs stay on their
       nets unless those lie on M4 and below.
     - the qualification's frozen check with V4 to M7 held, its rerouted count against the stage's, and
       the GDS comparison (Runs 37, 39 and 40; Q2 passes all three in Run 40)
   * - S4
     - Every spare flop on clk_core: a fix that adds an hclk register in the AHB slave or the core
       registers' bus side would fail equivalence, or move a clock pin to an hclk leaf and put an hclk flop
       in a clk_core chain.
     - medium
     - The clusters over the AHB slave and the core registers' bus side have hclk spare flops in the hclk
       chain, and the stage takes a spare flop of the changed register's clock.
     - the spare-cell list with each flop's clock, the chain items of the floorplan check (Run 35), Q2's
       register on its RTL clock (Run 37)
   * - S5
     - The grid gives about 115 clusters, 1,850 cells and 230 flops, not 70 to 90 clusters; the
       utilization basis was misstated.
     - low
     - Budgets restated from the grid, utilization on sign-off's basis.
     - the spare report's figures and the README's table against release 2.0 (Runs 35 and 38)
   * - 2.1, M1 in the mask aim
     - The GDS comparison of the metal-only stage allowed M1 with V1 to M4, so a fix whose router patched
       pin access on M1 passed the comparison though it would cost the M1 mask.
     - medium
     - The comparison allows V1 to M4 only. The routing session reads cell views whose M1 pin rectangles
       keep only the heights where a VIA12's cover stays inside, and a check finds a new via whose cover
       leaves its pin, which the next attempt avoids. Q1's and Q2's GDS now pass on V1 to M4.
     - Runs 37 and 39
   * - 2.1, restructured loop change
     - Synthesis of Q1's RTL restructures the arbitration cones around the new term, so matching it on
       metal took 50 spares on 114 nets, whose routing did not converge, and cut nets chosen on random
       patterns gave a result that the equivalence check refused.
     - high
     - The stage proves a plan on the routed netlist before any wiring (``make metal-eco-precheck``). The
       signals that a patch assigns anew are kept as nets in syntheses before and after it; their routed old
       nets take proved functions of their old value and nets of their old cone (Q1: seven nets, 16
       spares). Q1 then misses setup at SS by 100.7 ps: the loop has no room for two spare gates (open).
     - Runs 37 and 39
   * - 2.1, equal on random values only
     - In Q1's changed netlist the new order_pass bit has the value of ``!behind`` on all 4,096 random
       patterns, since the new term's inputs seldom meet, so a plan that cut the cone there was wrong.
     - high
     - Random values only propose candidates; every equality of the kept-signal plan is proved by the
       solver, and a candidate function is refined on its counterexamples.
     - Run 39
   * - 2.1, slew on a long new branch
     - A 77 um branch on an OA332x1 gave 332 ps at SS against 320, and the stage cannot resize.
     - medium
     - New sink pins farther than 40 um from their net's kept pins take the nearest free spare buffer.
     - Q2's electrical check (Run 39)
   * - 2.1, pads that the cut leaves
     - Cutting a tie net at a spare's pin left a VIA23 with nothing on M3, and via stacks whose M2 pad fell
       below the minimum area.
     - medium
     - A via with an empty cover is pruned, and a via-only pad takes back a short piece of the removed wire.
     - Q2's rule check (Run 39)
   * - 2.1, rules the routing session does not see
     - The routing session's router passes geometry that the spliced layout's rule check and sign-off mark:
       on Q2, a corner spacing between two new branches at neighbouring inputs of one gate.
     - medium
     - Each marker is blocked on its layer for the next attempt, and repair rounds route the faulty
       branches alone with the clean ones held. Since the router sets a via on a pin without regard to a
       blocked box, a new via on a pin at a marker also takes that place out of the pin in a session-only
       copy of the instance's view, where an M2 track stays on the pin, and a session whose router then
       finds no access point runs again without those places.
     - Run 39; Q2's sign-off routing and DRC checks pass in Run 40
   * - 2.1, faults counted against the session's own shapes
     - The stage ranked attempts by the router's violations first, and counted violations of a branch against
       the session's blocked boxes and against its own net's kept wiring, which the spliced layout does not
       have as faults. Two clean Q2 attempts of Run 39 lost to one with a corner spacing, and 21 of 36
       violations of a Q1 attempt were of that kind. A branch via on its net's own via was a cut short once
       spliced.
     - medium
     - ``scripts/metal_eco_router_report.py`` sets those violations aside (seen to keep and to fail on its
       bad inputs), and the splice leaves out a branch via equal to a kept one.
     - ``make check-cases``; Run 40
   * - 2.1, hook frame
     - The spare script and the chain stitching ran in one frame of the flow's hook, and the stitching
       stopped on a variable name that the spare script had set.
     - low
     - Each script of the hook runs in a frame of its own.
     - Run 35
   * - 2.1, proof of the placed netlist
     - The equivalence checker refuses the spare flops, which have no partner in the RTL, and stops
       without an answer.
     - medium
     - The netlist's copy for the proof puts a constant in place of each spare flop, whose output reaches
       only its neighbour's scan input, deselected with scan_en low.
     - ``make equivalence`` in CI, Run 35
   * - 2.1, clock inverter on a chain
     - Timing repair put a CKINVDCx20 on a flop output that feeds its chain successor, and the floorplan
       check's chain trace, which passed only BUF and INV cells, reported chain 1 cut after 265 flops.
     - low
     - The trace passes the kit's clock inverters too.
     - Run 35

Corrections after release 2.1
-----------------------------

These faults were found in release 2.1's behaviour and targets after its release, by working cases through
the RTL, the constraints and the floorplan check against the requirements. Each fix went into one new layout
(Run 41). C6 and C7 were found later, in the makefiles and the tests, and leave the layout as it is.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1, ready at reset
     - ``ing_ready`` was a register loaded from the ingress region's reset, so it fell one clk_core edge
       after the region entered reset. A beat with ``ing_valid[0]`` high at that edge was taken and
       dropped under the reset, and on release the ingress refused beats for one cycle while its logic was
       out of reset.
     - medium
     - ``ing_ready`` is the inverted region reset, as ``egr_cu_ready`` is, so both change at one edge.
     - every testbench run checks that both readies change at one edge
   * - C2, refill
     - A queue holding seven flop entries when its credit came, then fed two headers a cycle, sent its
       first stream pair to a bank, because room was judged from the registered count, which still held
       the two entries granted in that cycle. The bank round trip brought the pair to the window a cycle
       after the seven ahead had left, and one grant slot was lost (also from nine and eleven entries).
     - medium
     - Every routing and fetch decision is prepared for none, one and two entries leaving, and the
       queue's pop count picks the outcome at the end of the cycle. The queue's logic grows, and the
       placed block's utilization goes from 47.8% to 49.2%, past the floorplan check's band (listed
       in ``tb/pending``).
     - ``+test=latency`` streams into every queue from depths 2 to 12; queue term proofs; pipeline model
   * - C3, scan_en
     - The shift mode held ``scan_en`` at 1 by case analysis, so its 1.8 ns input delays started no path,
       and its tree to every SE pin had no setup or hold check in any scene, nor at the chip top through
       the hand-off constraints.
     - medium
     - The shift mode leaves ``scan_en`` free and times its tree from clk_core to the SE pin of every
       clk_core register and clock gate. The 68 SE pins of the hclk registers keep the case analysis and
       are not timed: from either clock the other domain's pins form a crossing, which sign-off bounds by
       one core period, and no such bound can hold a 1.8 ns input delay (listed in the README).
     - sign-off's slack check in the shift mode at SS, TT and FF (Run 41)
   * - C4, feed pitch
     - The feed points stand 43.008 um apart in x, while the requirements give a 40 um pitch. The
       floorplan check passed any gap from 36 to 44 um.
     - low
     - None possible with the chip top's stripes: five columns at an exact 40 um pitch take stripe phases
       that span 57 of the 84 tracks of a period, more than the 56 free ones. The check judges the pitch
       exactly and reports the miss as listed in ``tb/pending``.
     - floorplan check (OPEN on both rails)
   * - C5, bank path at one a cycle
     - After a backlog of nine or more entries, a stream of one header a cycle keeps the queue writing one
       bank entry in every cycle in which it fetches one, so every header goes through a bank and is taken
       at e + 7, three edges later than a direct write, until the stream pauses. Release 2.1 behaves the
       same, and from a backlog of eight too.
     - low
     - None in the RTL: the rate holds and the requirements bound the latency from an empty queue alone.
       tlp_order Interface, section Grants, states the latency of each path.
     - a queue-level and a port-level probe outside the testbench (Run 41)
   * - C6, parallel sign-off
     - ``make -j3 signoff`` from a clean checkout stopped at once: the layout checks and the views read
       ``6_final.odb`` and other files that only a stage's recipe wrote, with no rule for them.
     - low
     - Each such file has a rule that waits for its stage, and the flow's makefile runs with ``-j1``.
       No design file changes.
     - ``make check-make`` in CI; ``make -j3 signoff`` on a clean clone (Run 42)
   * - C7, re-issue priority
     - No test judged the rotation of the re-issue selection over the groups. An arbiter whose priority
       stays at group 0 passes every testbench run.
     - low
     - A directed test at the ports meets records of two groups in one cycle after each group was chosen
       last. The RTL does not change.
     - ``make directed`` and ``make directed-bad`` in CI

Proposals not taken
-------------------

- Marking settled entries and ranking them oldest for lane choice, which the first review proposed
  against O1. The posted sequence makes it unneeded, and lanes no longer go by age.
- A registered age matrix of all sixteen heads, proposed against B1. With rotating priority only the
  posted-against-other comparisons remain. They compare registered stamps within the cycle.
