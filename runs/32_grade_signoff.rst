Run 32: first whole sign-off of release 2.0 at 1.111 ns
=======================================================

The grade's RTL (the staging tables and stepped counts, proved equal to release 1.1's RTL with the register
file gates), the register file gates of Run 27 and the flow of Run 28 came together in one build, which
``make final`` laid out in 6 min on 8 threads (commit 83343e3's sources). ``make -j3 signoff`` then ran the own
layout checks, the proofs and the views, and a whole signoff run judged the layout. Figures of power, drop and
the register files' own timing rest on their typical-only models and are estimates.

The first whole run
-------------------

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 208 s
    PASS  slack        36 of 36 items passed, 346 s
    PASS  routing      6 of 6 items passed, 604 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  drc          3 of 3 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 786 s
    PASS  power        4 of 4 items passed, 822 s
    PASS  clocks       16 of 16 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1012 s
            drop/VDD 1.3843 % (at most 3), 9.69 mV at clkbuf_regfile_3 (46.224, 26.73)
            drop/VSS 1.3691 % (at most 3), 9.58 mV at clkbuf_leaf_184_clk_core (93.15, 121.5)
    FAIL  rebuilt      1 of 12 items passed, 1 s
    FAIL  record       13 of 24 items passed, 0 s
    SIGNOFF FAIL tlp_order (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

Only two checks failed, both on files that follow a layout: ``rebuilt`` compared release 1.1's committed
hand-off views with release 2.0's, and ``record`` compared release 1.1's recorded figures with the grade's.
The frozen check kept every port, pin, pin place and the outline of release 1.1 (0 changes in each).

The first ``make signoff`` stopped twice before the signoff run, on faults of the make flow: release 1.0's RTL
folder was named after the include that used it as a prerequisite, and the testbench on release 1.0's RTL took
the current file list, which names the new gate wrapper. Both were fixed in the Makefile. It stopped a third
time on ``check-views``: the models read the setup of the AHB address inputs up to 16.4 ps tighter than
sign-off (8 of 1,312 slacks), on the safe side, like their hold in release 1.1. The comparison now lists that
deviation with a bound of 17 ps, and ``make check-views`` then passed.

The RTL changes at placement
----------------------------

Before the RTL changes of the grade, the staging tables and the stepped counts, were taken, their effect was
measured at placement at SS with estimated wires, ideal clocks, scan flops, clock gates, derates and
uncertainty, on builds without the register file gates (``3_place.odb``, one laypnr session, the router's
joint switching of equal inputs turned off as in Run 25). Placed timing lies within 5% of the period (55.6
ps) in both, and the changes took the staging family's full adders off its worst path:

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Release 1.1's RTL
     - Grade's RTL
   * - worst slack, failing endpoints
     - +8.8 ps, 0
     - +23.3 ps, 0
   * - endpoints under +100 ps
     - 148
     - 128
   * - staging bookkeeping, worst
     - +11.7 ps
     - +23.3 ps
   * - arbitration loop, worst (RTL unchanged)
     - +8.8 ps
     - +46.4 ps
   * - credit update, worst (RTL unchanged)
     - +44.1 ps
     - +60.0 ps
   * - ingress held count, worst
     - +60.7 ps
     - +148.8 ps
   * - synthesized cells, SLVT
     - 58,462, 6.3%
     - 59,716, 5.0%

Logic that the changes did not touch moved by 30 to 100 ps between builds, so the figures of the unchanged
families show the spread of the flow rather than an effect of the changes.

Worst paths by class after routing
----------------------------------

``make worst-paths`` on the routed layout of this run with sign-off's SPEF (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup path at SS
     - Cells
     - Slack
   * - register to register
     - queue 5's ``stage_count[1]`` to ``stage_read[0]``
     - 23 + 0 buf
     - +33.6 ps
   * - input to register
     - ``ing_valid[1]`` to ``u_ingress.port_desc[93]``
     - 1 + 4 buf
     - +224.6 ps
   * - register to output
     - ``egr_lane1[14]``'s register to its port
     - 1 + 1 buf
     - +107.9 ps
   * - into a register file
     - queue 1's ``bank_wdata[59]`` to bank 0's ``wdata_in[59]``
     - 1 + 6 buf
     - +626.3 ps
   * - out of a register file
     - queue 4's bank 0 ``rdata_out[55]`` to ``window_entry[55]``
     - 10 + 0 buf
     - +299.6 ps

The worst hold path at FF is an ID table's scan hop, +15.1 ps. The staging bookkeeping still holds the worst
setup path, now with no full adder on it. The ingress input path, which spent 196 ps in hold buffers in
release 1.0, keeps +224.6 ps with four buffers.

Release 1.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (Runs 23, 31)
     - Release 2.0 (this run)
   * - clk_core period
     - 1.25 ns
     - 1.111 ns
   * - setup slack, func at SS
     - +66.1 ps
     - +34.2 ps
   * - hold slack, FF
     - +14.5 ps
     - +15.1 ps
   * - power in the steady window (estimate)
     - 94.51 mW (whole workload)
     - 53.95 mW
   * - static drop, steady window (estimate)
     - 2.61%
     - 1.38% VDD, 1.37% VSS
   * - SLVT share of instances
     - 2.6%
     - 3.7%
   * - instances without fill and taps, routed
     - 68,491
     - 71,317
   * - hold buffers, routed
     - 3,670
     - 4,430
   * - synthesized cells
     - 58,160
     - 59,898
   * - cell area, die area
     - 9,927 um2, 29,357 um2
     - 10,205 um2, 29,357 um2
   * - clock skew, port skew, clock slew at TT
     - 23.8 ps port skew
     - 53.9 ps, 23.0 ps, 30.5 ps
   * - M7 strap share of the free tracks
     - 19.6%
     - 19.6%
   * - utilization without fill and taps
     -
     - 49.8%

The block holds 760 more hold buffers than release 1.1. Moving the padding off paths with little setup slack
(Run 28) puts it on the short branches, which are more numerous.

Not run here: the posted-drain window's drop (``make ir-drain``), which follows in its own run.
