Run 09: static drop in the register file rows
=============================================

Run 07 failed static drop on both rails. This run reads where that drop builds
up and strengthens the grid over the two register file rows.

Where the drop builds up
------------------------

The voltage map of Run 07 (``ir/VDD.voltage.csv``, at the cells' M1 pins)
shows that most of the drop lies between the feed points and the register file
rows, not inside the register files:

==================================================== ========
Place (VDD)                                          Drop, mV
==================================================== ========
cells under a feed point of the middle rows (y 47.8) 8 to 9
cells under a feed point of the south row (y 7.8)    17 to 18
cells on that feed column at y = 20 um               32
cells in the pin channel beside the worst bank       31 to 32
worst bank, ``g_queue[3]`` bank 0                    39.5
==================================================== ========

The current map (``ir/VDD.current.csv``) gives the cause. Each feed point in
a register file row takes 10 to 15 mA. The M7 strap under it carries that
current north into the row, and its I·R summed over the first 13 um north of
the point at (19.424, 7.760) is 29 mV (0.74 ohm/um at 0.544 um). The six-cut V6
array next to that point carries 4.3 mA, which costs 5.8 mV. M6 carries under
1 mA a strap at the register files, so the rows were fed along M7 and M5 from
the feed rows and spread sideways on M6 only near the feed points. Inside a
bank, the two-cut V5 arrays between M6 and the M5 straps carry up to 0.74 mA
(4.4 mV), and V4 and M5 add 1 to 2 mV each, about 7 mV in all.

Changes
-------

- M6 straps 0.544 um wide, the widest M6 of the technology, over both register
  file rows and 3 um beyond them (up to y = 32.5 um and from y = 104.1 um). The
  central channel keeps the 0.288 um straps for the grant lanes.
- V6 cuts at 80 nm both ways: 49 cuts where a wide M6 strap crosses M7, 21 over
  the narrow ones, against 6 before. The cut spacing is 48 nm (45 nm needed).
- M5 straps over the banks at a pitch of 1.2 um instead of 2.4 um. The
  scoreboard's straps start 0.42 um into the macro, so that the last one still
  lands on its M4 rails.
- Each M7 strap centred on a track, and a 0.16 um strap of the same rail
  160 nm east of it. Run 11 takes that second strap out again.

Results
-------

The layout was rebuilt from the floorplan to GDS (2 minutes 3 seconds) and
judged with ``signoff run --only power,ir,grid,routing,drc``:

.. code-block:: text

    PASS  grid         7 of 7 items passed, 86 s
    PASS  drc          3 of 3 items passed, 477 s
    PASS  routing      6 of 6 items passed, 504 s
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.8051 % (at most 3), 26.6 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile
            fail drop/VSS: 3.81 % (at most 3), 26.7 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile

==================================== =========== ===========
Figure                               Run 07      Run 09
==================================== =========== ===========
VDD drop, mV (%)                     39.5 (5.64) 26.6 (3.81)
VSS drop, mV (%)                     38.5 (5.50) 26.7 (3.81)
cells under the south feed point, mV 17 to 18    11
total power, mW                      128.8       128.9
M7 share, m7_strap_share.py          17.9%       21.4%
GRT overflow, gcell edges            22          17
router violations, DRC markers       0, 0        0, 0
flow setup / hold slack, ps          +43 / +12   +102 / +10
==================================== =========== ===========

The deck's stock marker classes rose from 30,747 to 50,119 markers, nearly all
in V5.M6.AUX.2 and V6.M7.AUX.2 from the larger via arrays. Those classes are
not judged. Slack was not run through sign-off here.
