Run 10: wide M5 straps
======================

After Run 09 the drop still peaked between the feed rows. Along the VDD feed
column at x = 19.6 um it rose from 14 mV at the feed point to 22 mV at
y = 20 um, and the I·R along the first 13 um of M7 north of the feed point was
still 21.5 mV. The current reaches the rows north and south, along M7 and M5.
The core's M5 straps were 0.12 um wide every 5.4 um, 21 ohm a square for each
rail against 6 to 8 for M7.

The core's M5 straps are now 0.408 um wide at the same pitch, which matches M7
at about 6 ohm a square. Their via stacks down to the M2 rails keep three
columns (``add_pdn_connect -max_columns 3``), so that their M3 landings grow
only from 80 to 132 nm and their M4 landings from 104 to 162 nm.

.. code-block:: text

    fail drop/VDD: 3.5667 % (at most 3), 25 mV at g_queue[0].u_queue.bank[0].u_sram.u_regfile
    fail drop/VSS: 3.5047 % (at most 3), 24.5 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile

============================== =========== ===========
Figure                         Run 09      Run 10
============================== =========== ===========
VDD drop, mV (%)               26.6 (3.81) 25.0 (3.57)
VSS drop, mV (%)               26.7 (3.81) 24.5 (3.50)
M5 signal wire length, um      88,886      85,379
GRT overflow, gcell edges      17          21
router violations, DRC markers 0, 0        0, 0
flow setup slack, ps           +102        +25
============================== =========== ===========

The wide straps took 1.6 mV off VDD. Grid, routing and DRC passed again. The
stock marker classes rose to 73,487, now also in V2.M3.AUX.2 from the wider
via stacks, and are not judged. The sign-off slack run of this layout was
stopped unfinished, since Run 11 replaced the layout.
