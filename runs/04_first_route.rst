Run 04: first detailed route
============================

The first route reached detailed routing in 30 seconds with an overflow of 24
tracks at global route (24 gcell edges over the adjusted capacity, all with free
tracks). The router cleared every signal violation by its fifth round, and its
final check then found 1,189 violations that it could not repair:

.. code-block:: text

    Violations left: 1168 Cut Spacing on V6, 7 Metal Spacing on M1, 7 Metal Spacing on M2, 7 Metal Spacing on M3.

All 1,168 V6 markers lay inside the two register file rows, on VDD and VSS
alone, in pairs 8 nm tall. Both the core grid and the register file grid
joined M6 to M7 at each crossing over a register file, and the second via
array stood 40 nm off the first. The register file grid no longer joins M6 to
M7, since the core grid's straps cross the register files anyway.

The 21 metal markers lay between bank pairs that stood back to back 10 nm
apart (for example at x = 35.522 um, between ``g_queue[6]`` bank 1 and
``g_queue[0]`` bank 0), where the banks' own M1 to M3 obstructions broke the
spacing. Neighbouring pairs now stand 0.216 um apart, which moved the
scoreboard 0.9 um east and left 47.8 um of rows east of it.

===================== =========== ==========
Figure                First route Second
===================== =========== ==========
Router violations     1,189       0
GRT overflow, tracks  24          24
Setup WNS, ns         +0.014      +0.051
Hold WNS, ns          +0.015      +0.015
===================== =========== ==========

Slacks are those of the flow at global route with its estimated parasitics.
