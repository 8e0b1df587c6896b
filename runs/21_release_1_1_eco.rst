Run 21: release 1.1 as a functional ECO on release 1.0's routed layout
======================================================================

Release 1.1 changes the read handshake between the AHB slave and the core registers, so that a read that a
2-cycle hresetn cuts can no longer hand its value to the next read (tlp_order Specification, sections Clocks and
crossings and Resets). The change is made the way a routed block is changed: on release 1.0's routed database,
with every start cell kept in place, and judged by sign-off against that database.

The start
---------

The start is release 1.0's final database, rebuilt by ``make final`` from the frozen sources. rtl/, the flow's
scripts and settings and release 1.0's sign-off configuration are the same as at the release commit 88a94cb, and
the rebuild is exact: its final DEF has the same checksum (md5 ``bd174d34cff56e87140aec2345dc387a``) in two
clean builds, and a whole ``make signoff`` (now ``make signoff-1.0``) on a fresh clone of commit 86fe3f6, whose
sources are those of the release commit, gave SIGNOFF PASS with 28 checks and release 1.0's figures (setup +66.1 ps, hold +13.3 ps, 94.5 mW). A rebuild was chosen over a committed DEF because the
routed DEF is 89 MB, and the rebuild also shows every time that release 1.0 still builds as it did.

The stages
----------

``make eco-final`` runs them in order (``tools/eco_1_1.mk``):

1. ``eco-sources`` applies ``eco/bench.patch`` and ``eco/rtl.patch`` to a copy under ``build/eco/src``.
2. ``eco-synth`` synthesizes the copy with release 1.0's script and settings: 58,160 cells.
3. ``eco-plan`` (``scripts/eco_patch.py``) compares the new netlist with the routed one at every register,
   clock-gate, macro and output-port input, on 4,096 patterns whose blocks draw ports and registers with their
   own chance of a one, corners included. 91 inputs differ. It copies only their cones from the new netlist, cut
   at routed nets of equal value, with input ports taken behind their input buffers.
4. ``eco-functional`` (``eco/functional.tcl``) adds the cells, makes each new register a scan flop on the clock
   leaf, enable net and chain of a neighbouring register of its clock, gives the nine registers whose synthesised
   name changed with their reset or state code their new names, sweeps the logic that drives nothing, removes the
   register that the shorter core state code leaves out and joins its chain around it, moves the nearest movable
   flop of the longest core chain into that gap so that the core chains stay at 1,436 flops each, legalizes the
   new cells with every start cell locked, puts back the fill that no new cell covers, and routes only the
   touched nets. Each round then proves the patched netlist against the changed RTL with the equivalence checker
   (``make equivalence`` on the round's database); a cut that the proof refuses is avoided in the next round.
   The first build's round 1 had taken the output of a NOR gate for hresetn, which random values had not told
   apart; the proof found it, and input ports now go by structure. The current build proves in round 1.
5. The margin timing ECO (``flow/eco_timing.tcl``, Run 20) times func and shift at SS, TT and FF. The patch left
   47 ends under the 15 ps hold margin at FF (6.95 ps worst) and 99 pins over the slew limit, where the copied
   cones drive 32 data muxes from one enable. Two rounds added 64 buffers, resized two cells and rerouted 131
   nets, and reached +15.03 ps in the stage's own timing.
6. ``eco-final`` writes the GDS, the DEF that sign-off reads and the pictures. ``eco-frozen`` writes the frozen
   table of ``signoff/tlp_order_1_1.toml`` from the two stages' change lists, and ``eco-verify`` compares the
   final netlist with the new synthesis once more on random values (none of 10,381 inputs differ; on release
   1.0's netlist, ``eco-verify-bad``, 91 differ).

The change
----------

Sign-off's frozen check against release 1.0's routed DEF (Run 22):

============== =======
Figure         Value
============== =======
cells_added    322
cells_removed  236
cells_resized  1
cells_moved    0
nets_rerouted  988
============== =======

The frozen table keeps ports, pins, pin order, outline, placement and the clock tree, and lists only the ECO's
cells: the 227 cells of the old handshake that the change removed and the 8 new registers, which join the hclk
tree. The renamed registers keep their cells and places, and sign-off pairs them without an entry. Fill that
gave way to new cells is neither counted nor listed. The stages' own change lists, by unit
(``scripts/eco_units.py``; a removed cell or a touched net counts for the unit of the first register that it
feeds, and new nets for the unit of the register that needed them):

================== ======= ========= ========= =============
Unit               added   removed   renamed   nets rerouted
================== ======= ========= ========= =============
u_ahb_slave        105     72        8         208
u_core_regs        144     155       1         383
u_grant_path       0       0         0         58
u_counters         0       0         0         6
other units        0       0         0         4
top level          0       0         0         68
clock tree         0       0         0         2
scan enable tree   0       0         0         2
timing repair      64      0         0         0
fill               825     267       0         0
all                1,138   494       9         731
================== ======= ========= ========= =============

The nets outside the two changed units are cut points: counters, STATUS bits and port nets that gained a load
in a new cone. Sign-off counts 988 rerouted nets against the stages' 731, since it also counts nets whose wires
the router moved to make room.

.. image:: layout_changes.png
   :width: 640
   :alt: The routed block with the ECO's new cells marked: most sit beside the AHB pins on the north edge, where
         the slave and the core registers are placed

What was checked here
---------------------

On this build: the equivalence proof of the patched database against the changed RTL (EQUIVALENT), the random
comparison against the new synthesis, the floorplan and scan settings (chains 0 to 6 at 1,436 flops, chain 7 at
62), the M7 strap share (19.6%), the SLVT share (2.6%), no shape above M7, the scan shift through all eight
chains, and the four-state reset simulation of the final and the synthesised netlist. A whole sign-off is Run 22.
