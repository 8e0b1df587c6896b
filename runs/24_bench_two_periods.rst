Run 24: release 1.1's testbench at clk_core 1.25 and 1.111 ns
==============================================================

Release 1.1's testbench was run with clk_core at 1.111 ns, the period of the planned 900 MHz grade, on
release 1.1's RTL. It failed on a correct design, the cause lay in the testbench, and the testbench was
corrected. The RTL, the layout and the sign-off configuration are unchanged. Figures from the register
files' typical-only models (power, drop) are estimates.

The failing case
----------------

``make check-bench-1.111`` copies the design description with clk_core at 1.111 ns and runs signoff's design
and bench checks on it. On the testbench of commit 635df3c, 14 of 16 bench items passed, and both resets
runs failed in the phase "bus reset alone in traffic, with transfers back to back from the first cycle
after it":

.. code-block:: text

    FAIL  bench        14 of 16 items passed, 71 s
    ERROR resets cycle 819: completion0 tag 1358 (type 7 vc 0 ro 1 ido 0 bucket 2 credits 7 stamp 167)
          passes older posted posted0 tag 1356 (type 0 vc 0 ro 1 ido 0 bucket 2 credits 7 stamp 166)

A trace of the run shows the order of events. A CTRL write cleared ro_en. ``hresetn`` then fell just after
an hclk edge, and CTRL returned to 0x0000_0007 at the next edge, 906.370 ns. The core's ro_en followed at the
second clk_core edge after it, the arbiter let a completion with ro pass a posted write, and the testbench
saw that grant at the fourth clk_core edge, 910.172 ns. The testbench noted the reset value only after it
released ``hresetn``, at 910.470 ns, so it still forbade the pass. With clk_core at 1.25 ns, the same fourth
edge came after that point in the committed runs.

Cause
-----

The testbench noted a CTRL change when the task that made it returned, not at the hclk edge at which CTRL
changed: for ``hresetn`` one hclk cycle late, and for the writes of a pipelined sequence only after the whole
sequence. It allowed the old value of a cleared relaxation for six clk_core cycles from that point and gave a
set relaxation no window. The crossing takes one hclk cycle and two or three clk_core edges, so a window
counted in clk_core cycles from the wrong point does not follow the ratio of the clocks. The design's
crossing is as the specification has it: one two-stage synchronizer per bit.

Fix
---

tlp_order Interface, section When CTRL acts in the core, now gives the bounds: after the hclk edge at which
CTRL changes, the core acts on the new value from the second or third clk_core edge, and grants on
``egr_*`` follow the old value up to the second edge, either at the third, and the new one from the fourth.
tlp_order Specification, section Clocks and crossings, gives the same in time: at the latest one hclk cycle
and 3 clk_core cycles after the write's address phase in the core, 5.1 to 19 clk_core cycles over the
specified hclk periods.

The testbench (``eco/bench.patch``, commits 7032704 and 72679ad):

- follows CTRL from the bus at every hclk edge, a write at the edge that ends its data phase and the reset
  value at every edge with ``hresetn`` low, and keeps the time of each change;
- judges each grant against every value that CTRL held from the fourth to the third clk_core edge before the
  edge at which it sees the grant, which is the bound above in its own count;
- waits after a CTRL change until the fifth clk_core edge after it, not six clk_core cycles from a task's
  return;
- turns each of ro_en, ido_en, park_en, cnt_clear and err_clear on and off at hclk of 2.1, 2.8, 3.2 and 16
  clk_core periods, four phases each, at the end of the ordering run, and judges both bounds (tlp_order
  Specification, section CTRL crossing);
- prints ``FIGURE posted_drain_start_ns`` and ``posted_drain_end_ns``, the grants of the first and last
  header of the posted drain, in which queue 0's banks are read every cycle;
- parks a posted write of each VC at each of the eight stamps below every power of two, with a read and a
  completion one stamp past it, in the park run. Sign-off's mutant draw had lost mutant 100, an inverted term
  of the stamp comparison behind a parked write of VC1, which only the random run with seed 1 had caught
  before its timing moved with the new waits. The ten single-term inversions of that comparison that change
  its result were each tried on queue 4 and all fail the park run, and sign-off's draw catches mutant 100
  with it.

Windows that span the two clocks
--------------------------------

Every wait or window of the testbench that spans the two clocks was read at hclk of 2.1 to 16 clk_core
periods and both clk_core periods.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Window
     - Finding
   * - relaxations against CTRL, the waits after a CTRL write, CTRL noted after ``hresetn`` and after a
       pipelined sequence
     - wrong, as described above, and changed
   * - wait states and lookup edge of core reads, the read limit of 16 hclk cycles, the counter that counts
       every cycle against its lookup edge
     - right: predicted from the recorded times of both clocks' edges, with 2 ps for edges too close to
       call, and the limit is stated in hclk cycles
   * - counter and ERROR reads after traffic, cnt_clear and err_clear in the regs and credit runs
     - right once the waits after the CTRL writes follow the crossing; the event side is in clk_core alone
   * - outputs low after ``rst_core_n`` falls (7 edges), ``ing_ready`` and ``egr_cu_ready`` high after it
       rises (8 edges), the first update after reset
     - right: clk_core alone
   * - minimum lengths of both resets, the places of each reset in a read or a CTRL write in the sweeps,
       STATUS around a core reset's release
     - right: ``rst_core_n`` at the longer of 16 clk_core and 4 hclk periods, recomputed with the hclk
       period, ``hresetn`` in whole hclk cycles, offsets converted with both periods
   * - a STATUS read during a core reset in traffic
     - right at both clk_core periods: the address phase comes after the core's internal reset

Runs
----

Release 1.1's RTL with the new testbench, each run alone (seconds are wall time on a busy machine):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - cycles at 1.25 ns
     - seconds
     - cycles at 1.111 ns
     - seconds
   * - workload
     - 6,375
     - 0.30
     - 6,376
     - 0.19
   * - latency
     - 768
     - 0.04
     - 768
     - 0.03
   * - ordering
     - 24,153
     - 0.92
     - 24,149
     - 0.59
   * - park
     - 15,237
     - 0.60
     - 15,394
     - 0.66
   * - credit
     - 11,274
     - 0.35
     - 11,307
     - 0.31
   * - holdback
     - 6,794
     - 0.22
     - 6,800
     - 0.32
   * - regs
     - 13,215
     - 0.42
     - 13,964
     - 0.48
   * - resets, apart
     - 46,273
     - 1.42
     - 51,175
     - 1.92
   * - resets, together
     - 46,273
     - 1.46
     - 51,175
     - 1.20
   * - faults
     - 3,470
     - 0.11
     - 3,654
     - 0.10
   * - random, seed 1
     - 7,729
     - 0.27
     - 8,257
     - 0.47
   * - random, seed 2
     - 7,667
     - 0.26
     - 7,231
     - 0.38
   * - all twelve
     -
     - 6.4
     -
     - 6.6

All twelve pass at both periods. The ordering run grew by about 21,000 cycles and the park run by about
9,300. The workload's stimulus is unchanged up to its steady phase, and its figures are the same.

The CTRL crossing phase printed, at both periods and every hclk period:

.. code-block:: text

    hclk at 2.10 clk_core periods: first passes at e4 to e4, last ones at e3 to e3, 24 counter and ERROR reads bounded
    hclk at 16.00 clk_core periods: first passes at e4 to e4, last ones at e3 to e3, 24 counter and ERROR reads bounded

Mutants of the crossing
-----------------------

Copies of the RTL with one bit's synchronizer lengthened were run through all twelve runs at both periods.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - 1.25 ns
     - 1.111 ns
   * - four stages on ro_en, ido_en, park_en, cnt_clear or err_clear, each alone
     - fails, in the ordering run
     - fails, in the ordering run
   * - three stages on any one of them
     - passes
     - passes
   * - one stage on ro_en
     - fails, pass missing before the earliest point
     - fails, the same

Four stages act one clk_core cycle past the latest point. Three stages act at the third edge, as a
two-stage synchronizer whose first stage takes the value one edge late, which the bounds allow. The
testbench with only the new model and waits, without the crossing phase, let four stages on ro_en pass at
both periods, and the testbench of commit 635df3c let mutant 17 survive at 1.25 ns. Mutant 17 of
``tests/eco_mutants`` keeps the four-stage case for ro_en, and ``make eco-mutants`` now runs every
handshake mutant at both periods.

.. code-block:: text

    eco_mutants: 17 mutants, 12 runs each, clk_core at 1.25 ns, 1.111 ns
    eco_mutants: unmutated copy passes 12 runs at each period in 107 s
    eco_mutants: 17_ro_en_two_stages_late: killed at 1.25 ns by '+test=ordering' (ERROR ordering cycle 2929: ...)
    eco_mutants: 17_ro_en_two_stages_late: killed at 1.111 ns by '+test=ordering' (ERROR ordering cycle 2936: ...)
    eco_mutants: 15 killed at every period, 0 killed at some, 2 survived, 0 failed to build, of 17
    eco_mutants: PASS

Sign-off
--------

Sign-off judged release 1.1's build of Run 23 (commit eb90cff's layout; the RTL and the layout scripts are
unchanged) with the new testbench. First a run of the checks that the testbench touches, with ``--record``
(``signoff run signoff/tlp_order_1_1.toml --only bench,coverage,mutants,gatesim --record``), added the two
new posted-drain figures to ``runs/signoff.csv``; every other recorded figure stayed as it was (commit
24b95fd). Then a whole run of ``signoff/tlp_order_1_1.toml`` on the same build, with its own output folder:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      12 of 12 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        lines 653 of 653, branches 200 of 200
    PASS  mutants      2 of 2 items passed        all 30 of 30, control 19 of 20 (101 proved equivalent at the ports)
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  power        4 of 4 items passed        94.51 mW on the run test=workload (estimate)
    PASS  ir           2 of 2 items passed        2.608 % VDD, 2.5653 % VSS (estimate)
    PASS  record       24 of 24 items passed
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults

Signoff's release run on the same build (``signoff run signoff/tlp_order_1_1.toml --release``, run alone
after the whole run): SIGNOFF PASS, 31 checks, record 24 of 24. ``make ci`` on a clean clone of commit
e6e0ee1 with an empty home folder passed in 11 minutes 43 seconds, ``check-bench-1.111`` included.

The first run of the touched checks, on the testbench of commit 7032704 without the stamp sweep of the park
run, had control mutants at 18 of 20: mutant 100, caught before by the random run with seed 1, survived
once the new waits moved that run's traffic. With the stamp sweep the park run catches it. The figures of
power and drop did not move, since the workload run's traffic is unchanged up to its steady phase's end.
``make check-bench-1.111`` on the final testbench:

.. code-block:: text

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: ... bench_posted_drain_start_ns=7001.7 bench_posted_drain_end_ns=7056.2 ... bench_cycles=6376

Release 1.0's testbench
-----------------------

Release 1.0's testbench in ``tb/`` has the same window. On release 1.0's RTL it passes all twelve runs with
clk_core at 1.25 ns and fails both resets runs with clk_core at 1.111 ns, at cycle 819 with the same message.
It is left as released.

Not run
-------

Two whole signoff runs started side by side were stopped by the machine for lack of memory and were run
again one after the other; the README's note on ``make -j`` does not cover that.

The layout was not rebuilt: the RTL and the layout scripts are unchanged, and sign-off judged the build of
Run 23 (commit eb90cff). Nothing of the 900 MHz grade was synthesized or laid out.
