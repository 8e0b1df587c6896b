Run 30: release 1.1's footprint as the start of the frozen check
==================================================================

Release 2.0 replaces release 1.1 at the chip top, so sign-off's frozen check keeps ``ports``, ``pins``,
``pin_order`` and ``outline`` against release 1.1's routed layout (``signoff/tlp_order.frozen.toml``). Its
start is ``signoff/tlp_order_1_1_footprint.def``, an extract of release 1.1's final DEF written by
``scripts/footprint.py`` (``make footprint``). A clean checkout can judge the footprint from it without
rebuilding release 1.1.

The extract
-----------

The extract holds the die area, the three rows that bound the core, the 18 register files with their places,
and all 386 pins with their nets (VDD and VSS with their 20 M7 straps each). Its PINS section is the same,
line for line, as the router's DEF. The first extract had no components, and the frozen check stopped on it:

.. code-block:: text

    ERROR frozen       0 of 1 items passed, 40 s
            error run: build/.../frozen/start.v holds no cell in tlp_order

So the register files stand in the extract too. They are the cells that release 2.0 keeps in place, and
nothing else of the layout enters the check.

``make footprint-check`` writes the extract again from release 1.1's final DEF as ``make release-1.1``
rebuilds it and compares it with the committed file line for line. On the rebuild of this round and on the
earlier rebuild of the same commit (both DEFs md5 ``e1d7c4a68a7bbc1944d4f70f6d31667c``, as in Run 23):

.. code-block:: text

    footprint: die 216.594 x 135.540 um, core (1.728 1.080) (214.866 134.460) um, 386 ports, 2 of them supplies, 18 macros
    footprint: PASS, signoff/tlp_order_1_1_footprint.def is the extract of .../tlp_order_final.def, 2006 lines

On a DEF whose ``clk_core`` pin lies one track east (``tests/cases/footprint_pin_moved.def``) it fails:

.. code-block:: text

    footprint: line 17: tests/cases/footprint_two_pins.def has '+ PLACED ( 99660 135498 ) N ;', the DEF gives '+ PLACED ( 99708 135498 ) N ;'
    footprint: FAIL, 1 of 27 lines of tests/cases/footprint_two_pins.def differ from tests/cases/footprint_pin_moved.def

The frozen check on the first release 2.0 layout
------------------------------------------------

``signoff run --only frozen`` on the flow's first release 2.0 layout (release 1.1's RTL at 1.111 ns):

.. code-block:: text

    FAIL  frozen       2 of 4 items passed, 63 s
            fail pins: 333 changes: egr_cu_data[0] (was M4 216.51 69.12 216.594 69.144, is M4 216.51 74.976 216.594 75.0), ...
            fail pin_order: 304 changes: egr_cu_data[0] (was right edge after egr_cu_ready, is right edge after egr_cu_data[1]), ...

Ports and outline are kept. The pins are not, because the flow's pin script gives each group only its edge
and range, and the pin placer then orders the pins after the new placement. 333 of the 384 signal pins moved
(west, east and north alike), and ``footprint.py --check`` finds the same 333 lines on that layout. The pins
must be placed at release 1.1's positions, for example from the extract, before the footprint can pass. The
supply pins (the M7 straps) were unchanged. The layout of Run 29, built in the same flow with the new grid,
fails the same two items with the same 333 and 304 changes.

The flow now places every pin from the committed pin order, release 1.1's (Run 28), and the frozen check
judges the grade's layout in every whole sign-off run.
