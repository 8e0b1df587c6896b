Run 29: static drop in two power windows, and M5 and M6 over the register file rows
===================================================================================

Sign-off's power window is now the testbench's steady full-rate phase, from ``FIGURE workload_start_ns`` to
``FIGURE workload_end_ns`` of the workload run (3384.9 to 6720.9 ns at 1.111 ns, 3,003 cycles). The
``[power]`` table of ``signoff/tlp_order.toml`` names the run and the two figures beside the locked register
file power. ``make ir-drain`` copies the configuration with the posted-drain window (``posted_drain_start_ns``
to ``posted_drain_end_ns``, 7001.7 to 7056.2 ns, in which queue 0's banks are read every cycle) and runs the
power and ir checks of that copy into ``build/signoff_ir_drain``.

Every layout of this run has ungated register file clocks. Each register file then takes 4.97 mW of Liberty
power in every window, 6.97 mW with the specified 2.0 mW added (6.17 mW for the 32x46), so both windows give
nearly the same drop. Power and drop rest on the register files' typical-only models and are estimates.

Drop on release 1.1's layout at 1.111 ns
----------------------------------------

Release 1.1's routed layout (final DEF md5 ``e1d7c4a68a7bbc1944d4f70f6d31667c``, the same in both rebuilds of
commit eb90cff) was judged with ``signoff run --only power,ir`` on a copy of the configuration whose
``[files]`` name it:

.. code-block:: text

    steady   fail drop/VDD: 4.0131 % (at most 3), 28.1 mV at g_queue[3].u_queue.bank[0].u_sram.u_regfile (39.928, 15.024)
             fail drop/VSS: 3.9556 % (at most 3), 27.7 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile (5.908, 15.024)
             figures: power_mw=140.76
    drain    fail drop/VDD: 3.959 % (at most 3), 27.7 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
             fail drop/VSS: 3.8939 % (at most 3), 27.3 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile (5.908, 15.024)
             figures: power_mw=134.53

Both macro rows are nearly equal. In the steady window ``g_queue[0]`` bank 0 (north) reads 28.1 mV on VDD
like ``g_queue[3]`` bank 0 (south), and the banks at the west ends of both rows follow within 1.2 mV.

Where the drop builds up
------------------------

The voltage map of the steady run gives about 13 mV at the cells under a feed point of a macro row, 8 mV under
one of the middle rows and 4 to 5 mV under the east column, where few register files stand. The current map
shows why. A feed point of a macro row delivers about 17 mA, 12 mA of it through 0.47 um of its M7 strap to
the nearest VDD M6 strap (4 mV). From there the current runs sideways on M6 to the banks between the feed
columns: 10.5 mA on M6 cross x = 25 um over the south row, 6.9 mA reach ``g_queue[3]`` bank 0 from the east.
Within the rows M5 and M7 carry only a few mA north and south. Sideways M6 and the spreading at the feed points
make most of the drop, and both fall with more M6 straps over the rows.

Changes
-------

The M7 straps, the chip top's stripes and the feed points stay as in release 1.1. ``power_sources.py`` gives
the same points on the new layouts, and the M7 wires and blockages are equal to release 1.1's.

1. The M6 straps over both register file rows and 3 um beyond keep their 0.544 um width, the widest M6, at a
   pitch of 1.8 um instead of 2.7 um (up to y = 32.08 um and from y = 104.08 um). The central channel keeps
   0.288 um straps at 2.7 um.
2. The register files' own M5 straps are 0.312 um wide instead of 0.12 um, at the same 1.2 um pitch. The next
   valid M5 width below it is 0.216 um. A 0.24 um strap was refused by the grid generator (PDN-0114).

Each change was built in the work tree with ``make final NUM_CORES=4`` (5 min 24 s and 3 min 58 s) from
release 1.1's RTL at 1.111 ns without register file gating, and judged in both windows:

.. code-block:: text

    1, steady  fail drop/VDD: 3.2569 % (at most 3), 22.8 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
               fail drop/VSS: 3.2621 % (at most 3), 22.8 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile (5.908, 15.024)
    1, drain   fail drop/VDD: 3.2056 % (at most 3), 22.4 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile (39.928, 120.336)
               fail drop/VSS: 3.2021 % (at most 3), 22.4 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile (5.908, 15.024)
    1+2, steady fail drop/VDD: 3.108 % (at most 3), 21.8 mV at clkbuf_regfile_14 (12.528, 26.73)
                fail drop/VSS: 3.0681 % (at most 3), 21.5 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile (5.908, 15.024)
    1+2, drain  fail drop/VDD: 3.0303 % (at most 3), 21.2 mV at clkbuf_regfile_14 (12.528, 26.73)
                fail drop/VSS: 3.01 % (at most 3), 21.1 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile (5.908, 15.024)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's layout
     - Change 1
     - Changes 1 and 2
   * - VDD drop, steady / drain, mV (%)
     - 28.1 (4.01) / 27.7 (3.96)
     - 22.8 (3.26) / 22.4 (3.21)
     - 21.8 (3.11) / 21.2 (3.03)
   * - VSS drop, steady / drain, mV (%)
     - 27.7 (3.96) / 27.3 (3.89)
     - 22.8 (3.26) / 22.4 (3.20)
     - 21.5 (3.07) / 21.1 (3.01)
   * - worst bank, VDD / VSS, steady, mV
     - 28.1 / 27.7
     - 22.8 / 22.8
     - 21.4 / 21.5
   * - cells under a south feed point, VDD, mV
     - 13.5
     - 10.0
     - 9.8
   * - power, steady / drain, mW
     - 140.76 / 134.53
     - 141.0 / 134.48
     - 140.98 / 134.49
   * - M6 / M5 routing resource, global router
     - 320,906 / 603,669 (the flow's first layout of release 2.0)
     - 251,972 / 603,100
     - 251,972 / 575,377
   * - signal wire, all / M5 / M6, um
     - 535,586 / 88,910 / 73,265 (same layout)
     - 541,474 / 90,514 / 64,978
     - 549,473 / 92,521 / 62,775
   * - router violations
     - 0
     - 0
     - 0
   * - flow setup at func SS, ps
     - +29.2 (same layout)
     - +26.6
     - +34.4
   * - M7 strap share, ``m7_strap_share.py``
     - 19.6%
     - 19.6%
     - 19.6%

The routing columns of the first column come from the flow's first release 2.0 layout, which has release 1.1's
grid. The denser M6 takes a fifth of the M6 resource and the wider M5 over the banks 5% of the M5 resource.
Both layouts routed with no violation. The flow's slack is its own estimate and was not run through sign-off.

Open after this run
-------------------

Without gating, both windows still pass 3%, by 0.1 to 0.8 mV. In the drain window the worst bank is
``g_queue[0]`` bank 0 on VDD (21.1 mV) and ``g_queue[7]`` bank 0 on VSS (21.1 mV). The plan's figures for the block with gated
register files are about 65 mW and 1.8% in the steady window. The posted-drain window must be run again on
the gated layout (``make ir-drain``), since there queue 0's banks keep their full 6.97 mW while their
neighbours fall to about 2.7 mW, and its figure stands beside sign-off's in the README. Another 1 to 2 mV is
left in the pin channels at the top of the south row (``clkbuf_regfile_14`` at y = 26.7 um, 19 um from the
feed row), which a denser M6 would not reach.

An attempt to judge the flow's release 2.0 layout in the same session read a layout that was rebuilt while
the run went on, with gated register files but the work tree's sources, and is not counted. In it every
register file showed no internal power in the steady window (36.72 mW of register file power, the specified
figure and leakage alone), which has to be checked with the gating's own sources. DRC, LVS, antennas and
slack were not run on this run's layouts.

What was taken into the flow
----------------------------

The register file gates of Run 27 landed after this run, and with them the drop falls well under the
planned 1.8%, so the two grid changes were not taken into ``flow/power_grid.tcl``: the grid stays release
1.1's, whose M5 and M6 resource the routing keeps. The power window, ``make ir-drain`` and the frozen
check's start (Run 30) were taken. The gated block's drop in both windows is judged on the grade's layout by
the next whole sign-off run and by ``make ir-drain``.
