Run 11: grid within the M7 quarter
==================================

``m7_strap_share.py`` counts a track as taken when a minimum-width wire on it
would come within the layer's minimum spacing (32 nm) of a strap. The LEF's
spacing table asks 72 nm next to any M7 wire wider than 33 nm, so a signal
track is lost one track further out on each side of a strap, and the two
tracks inside the 160 nm slot between the 0.544 um strap and its 0.16 um
companion of Runs 09 and 10 cannot carry a signal at all. Counted with the
strap's own spacing, the share was:

========================== ==================== ======================
Layout                     m7_strap_share.py    with the 72 nm spacing
========================== ==================== ======================
Run 07, one 0.544 um strap 17.9%                19.6%
Runs 09 and 10, with pair  21.4%                28.6%
Run 11, one 0.544 um strap 16.1%                19.6%
========================== ==================== ======================

The companion straps break the quarter and have been taken out. One 0.544 um
strap a gap is the most that M7 can take, since the 0.544 um strap is the
widest M7 and a second strap of useful width would need more than the three
tracks left. The other changes of Runs 09 and 10 stay: wide M6 over the
register file rows, V6 cuts at 80 nm, M5 at 1.2 um over the banks and
0.408 um M5 straps in the core.

The layout was rebuilt from the floorplan to GDS (1 minute 56 seconds) and
judged in one signoff run with ``--only power,ir,grid,routing,drc,slack``:

.. code-block:: text

    PASS  grid         7 of 7 items passed, 70 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  drc          3 of 3 items passed, 413 s
    PASS  power        4 of 4 items passed, 514 s
    OPEN  ir           0 of 2 items passed, 699 s
            fail drop/VDD: 3.6911 % (at most 3), 25.8 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile
            fail drop/VSS: 3.6359 % (at most 3), 25.5 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile
    figures: wire_length_um=5.306e+05 power_mw=128.97 period_ns=1.25 setup_slack_ns=0.09427 hold_slack_ns=0.011311

============================== =========== =========== ===========
Figure                         Run 07      Run 10      Run 11
============================== =========== =========== ===========
VDD drop, mV (%)               39.5 (5.64) 25.0 (3.57) 25.8 (3.69)
VSS drop, mV (%)               38.5 (5.50) 24.5 (3.50) 25.5 (3.64)
M7 share, with 72 nm spacing   19.6%       28.6%       19.6%
setup slack func SS, ps        +52.9                   +94.3
hold slack func FF, ps         +11.5                   +11.3
GRT overflow, gcell edges      22          21          21
router violations, DRC markers 0, 0        0, 0        0, 0
total power, mW                128.8       128.9       129.0
============================== =========== =========== ===========

The drop now builds up in three parts of about the same weight. Cells under a
feed point of a register file row drop 12 mV, the cells midway between the
feed rows of that column 21 mV, and the worst bank 5 mV more than the cells in
its pin channel. Every further step is small at this power: the M7 width is at
its limit, the M6 over the rows is at its widest, and the 0.408 um M5 took
1.6 mV off in Run 10.

Drop at the specification's power
---------------------------------

The specification gives the register files 34.4 mW in all, where sign-off
counts 114.2 mW (79.8 mW from their placeholder Liberty and the 34.4 mW added
on top). The static solution is linear in the currents, so the register
files' part of the drop scales by 34.4 / 114.2 = 0.301 and the logic's part
(14.8 mW) stays. Scaled with the total power, (14.8 + 34.4) / 129.0 = 0.381,
the worst drop would be 9.8 mV (1.41%) on VDD and 9.7 mV (1.39%) on VSS. The
logic's own part at the worst bank cannot be read from one run. Taken as large
as the whole drop in the middle of the block (at most 12 mV at y = 50 to 80 um,
where the logic is densest and the register files' current adds to it), the
worst drop would be 0.301 · 25.8 + 0.699 · 12 = 16.2 mV (2.31%) on VDD and
16.1 mV (2.30%) on VSS. Both estimates lie under the 3% limit. They rest on
the register files' typical-only models and on one voltage map, and were not
run through sign-off at that power.

The deck's stock marker classes hold 69,933 markers (30,747 in Run 07), most
of them in V5.M6.AUX.2, V6.M7.AUX.2, V4.M5.AUX.2 and V2.M3.AUX.2 from the
larger via arrays. Those classes are not judged. LVS, antennas and the other
checks of a whole sign-off were not run on this layout.
