Run 41: release 2.1 corrected in one new layout
===============================================

Four faults of release 2.1 were mended and built into one new layout from the committed sources: the
ingress ready at reset, the queue's refill as a stream passes into its banks, the timing of ``scan_en``, and
the floorplan check's tolerance on the feed point pitch. ``make final`` on 8 threads built the layout of
commit 757e67b from an empty build folder in 5 min to the routed database, and the timing ECO ran again
with the shift constraints of 6b53a0f (4 min 45 s, the same final DEF, md5 ``ba46ec5b``), and ``make -j3 signoff SIGNOFF_ARGS=--record`` judged it (59 min). Two whole runs failed the crossing
check on the core reset in the shift mode, and the third, after the shift mode held the reset high (commit
cf7f7cc, the timing ECO again giving the same final DEF), passed. Power and drop rest on the register files'
typical-only models and are estimates.

The faults
----------

- ``ing_ready`` was a register loaded from the ingress region's reset, so it fell one edge after the
  region entered reset and rose one edge after it left. The locked testbench now checks in every run that
  ``ing_ready`` and ``egr_cu_ready`` change at one edge, and on the RTL of 070e144 every run failed that
  check (the latency run's log: ``ing_ready 0 and egr_cu_ready 1 differ`` at cycle 22, and so on at each
  reset).
- A queue judged room for a beat and for its bank reads from the registered flop count, which still held
  the entries granted in the same cycle. The latency run's streams of two headers a cycle into queues of 2
  to 12 entries left 24 headers late on the RTL of 070e144, at depths 7, 9 and 11.
- The shift mode held ``scan_en`` at 1, so no scene timed its tree.
- The floorplan check passed any feed column gap from 36 to 44 um.

What changed
------------

- RTL (757e67b). ``ing_ready`` is the inverted region reset. Each routing and fetch decision of the queue
  is made for none, one and two entries leaving, from registers, and the pop count selects the outcome in
  the last gate level, beside the window's own selection. The locked testbench passes all twelve runs, with
  no stream header late.
- Shift constraints (014c2bc, 6b53a0f). A first version timed ``scan_en`` from both clocks and bounded the
  cross pairings by the shift period; the timing ECO then read setup -1,632.6 ps at SS on all 10,628 SE pins
  until those pairings were taken out of the crossing bound, and sign-off's sdc check failed the 10 ns
  bound against its 1.111 ns limit on the longest ``set_max_delay``. False paths on the pairings failed the
  constrained check, which keeps a bound on every crossing. The committed version times ``scan_en`` from
  clk_core into every clk_core SE pin and holds the 68 hclk registers' SE pins at 1.
- Core reset in shift (f64f825, cf7f7cc). With ``scan_en`` free, the crossing check found the core reset's
  path into its synchronizer in the shift mode, first as unlisted, and then, with the entry naming both
  modes, as a synchronizer whose first stage feeds nothing in that mode. The shift mode now holds
  ``rst_core_n`` at 1, as the tester does and the Specification's Scan section states, and the entry names the
  functional mode alone again.
- Floorplan check (966bb87). The pitch is judged exactly, and the 43.008 um columns are listed as a miss on
  the check's command line, with the placed block's utilization (below).

The layout
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (Runs 35, 36, 38)
     - Corrected layout (this run)
   * - synthesized cells (``synth_cells``)
     - 59,898
     - 62,881
   * - utilization at global placement, without spares (floorplan check)
     - 47.8% (the RTL of 070e144, built again here)
     - 49.2%
   * - setup slack, func at SS
     - +31.8 ps
     - +29.3 ps
   * - hold slack at FF
     - +15.1 ps
     - +15.1 ps
   * - shift mode, worst setup at the ports at SS
     - 
     - +908.6 ps
   * - hold buffers
     - 4,141
     - 3,919
   * - instances without fill and taps, routed
     - 72,688
     - 74,929
   * - cell area (sign-off)
     - 10,381 um2
     - 10,793 um2
   * - SLVT share
     - 7.9%
     - 6.5%
   * - power, steady window (estimate)
     - 54.48 mW
     - 55.17 mW

The queue's room test for each pop count costs about 3,000 cells and 360 um2 at synthesis, most of it in the
sizing that the synthesis gives the arbitration loop's ends, which now also drive the bank pointers, counts
and staging slot loads. Trials that shared the decoded sums between pop counts or built the bank pointers
from one selected count saved at most 40 um2, within the spread that small changes give, and one moved the
synthesis's worst path onto the bank count, so the committed form keeps every selection in the last gate
level. The placed block's utilization rose from 47.8% to 49.2%, past the floorplan check's band of 46% plus
2 points. The outline is frozen with the footprint, so the figure is listed as a miss.

Whole sign-off
--------------

The run of ``make -j3 signoff`` passed 29 checks and failed the crossing check:

.. code-block:: text

    FAIL  crossings    7 of 8 items passed, 213 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
            u_reset_sync.u_sync.stage[0] (clk_core)

The second whole run, with the entry naming both modes, failed it again:

.. code-block:: text

    FAIL  crossings    7 of 8 items passed, 204 s
            fail reset/rst_core_n: in mode shift, rst_core_n to u_reset_sync.u_sync.stage[0]: stage 1 of 2
            (u_reset_sync.u_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and
            feeds nothing

The third, on the tree of commit 2d51ee6 (20 min 12 s, with ``--record``, which renewed
``runs/signoff.csv``):

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  crossings    8 of 8 items passed, 238 s
    PASS  frozen       4 of 4 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  slack        36 of 36 items passed, 367 s
    PASS  routing      6 of 6 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  drc          3 of 3 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  constrained  19 of 19 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1195 s
            drop/VDD 1.3933 % (at most 3), 9.75 mV at clkbuf_regfile_3 (46.224, 27.27)
            drop/VSS 1.5357 % (at most 3), 10.8 mV at _081195_ (93.258, 19.98)
    SIGNOFF PASS tlp_order: 30 passed; not applicable: antenna, levels, faults, record

The slack check's worst paths: setup +29.3 ps at func SS, from ``g_queue[2].u_queue.enq_count[0]`` to
``u_counters.g_counter[8].value[31]``, hold +15.1 ps at FF into the scoreboard register file's read enable,
and setup +908.6 ps in shift at SS on a crossing path bounded by one core period. The clock check reads a
port skew of 26.6 ps at SS against 55.6 ps and a clock slew of 28.9 ps at TT against 60 ps. The frozen check
against release 1.1's footprint found no change in ports, pins, pin order or outline.

``make ir-drain`` on the posted-drain window (the same final DEF):

.. code-block:: text

    PASS  power        4 of 4 items passed, 456 s
    PASS  ir           2 of 2 items passed, 732 s
            drop/VDD 1.888 % (at most 3), 13.2 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
            drop/VSS 1.7123 % (at most 3), 12 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
    figures: power_mw=51.546

The own checks of ``make signoff`` passed: the floorplan and scan settings (OPEN on the feed point pitch of
both rails, every other item passing; 10,343 scan flops in 8 chains of 1,467 to 1,468 and 68 flops, every SE
pin on ``scan_en``), the M7 strap share (19.6%), the SLVT share (6.5%), the spare report (115 clusters,
11.3 um and 11.2 um against 15 um), no shape above M7, the scan shift through all eight chains and the
four-state reset simulation on the routed netlist, the handshake proofs, the queue term bounds at both
depths and the handshake mutants at both periods. ``make counter-gate-proof``, added while the run went on,
passed by itself in 36 s, and its bad case failed as it must. ``make check-views`` passed (19 min): 1,312 model slacks
within 2 ps or 1% of sign-off's or a known deviation, and 3,044 slacks of the hand-off netlist, SPEF and
stand-alone constraints within 0.5 ps.

Probes outside the testbench
----------------------------

A queue-level probe (``tlp_queue`` alone, random traffic within its port rules, a reference FIFO checking
every popped entry, 4 seeds of 200,000 cycles each at depths 2 and 3) counted the cycles in which a queue
of two or more entries had no window entry 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - entry 1 missing, traffic of 2 to 9 entries
     - entry 1 missing, stream-like traffic
     - entry 0 missing, order errors
   * - 070e144
     - 0.24% of cycles
     - 1.92%
     - 0, 0
   * - 757e67b
     - 0.009%
     - 0.087%
     - 0, 0

What remains late is one path found by the same probe and by a port-level probe of the whole block: after a
backlog of nine or more entries, a stream of one header a cycle keeps writing one bank entry in every cycle
in which the queue fetches one, so every header goes through a bank and is taken at e + 7 until the stream
pauses (28 of 30 stream headers over the two-ahead bound from a backlog of 9; release 2.1 behaves the same,
and from a backlog of 8 too). The rate holds, and the requirements bound the latency from an empty queue
only. tlp_order Interface, section Grants, states the latency of each path, and the testbench's stream check
covers two headers a cycle alone. The probes are not part of the project.

Not run
-------

The metal-only ECO stage and its qualification changes were not run on this layout; they stand for release
2.1's layout at the commits of Run 40. The pipeline model's broken copies were not run again under the new
room rule.
