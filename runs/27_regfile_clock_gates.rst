Run 27: register file clock gates
=================================

The register files' Liberty puts 1.345 pJ on each edge of each clock pin, whether or not the port reads
or writes. Release 1.1 clocked all 36 rclk and wclk pins every cycle, about 87 mW at 900 MHz. Each port
now has a clock gate of its own (ICGx5_ASAP7_75t_L behind ``tlp_macro_clock_gate``, inside the macro
wrappers), enabled by the registered ``ren`` or ``wen`` that already drives the macro's pins, with SE on
``scan_en``. The clock steps keep the gates as the macros' clock drivers in place of release 1.1's
BUFx12 per register file.

All layouts below were built with ``make synth`` and ``make route NUM_CORES=4`` at clk_core 1.111 ns
from this commit: the base layout with release 1.1's RTL and clock scripts, then the gated RTL with two
versions of the clock step. Their timing comes from the router's own extraction with the functional
constraints, one session a corner. Release 1.1's routed layout (Run 23) was timed the same way with its
own parasitics. None of these is a sign-off figure.

Function
--------

``signoff run signoff/tlp_order.toml --only design,bench,coverage,mutants``:

.. code-block:: text

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 311 s
            note: survivor 101 (control): rtl/tlp_counters.sv:45: u_core_regs.rst stuck at 1 in 'rst || cnt_clear', in the logic of u_counters.g_counter[31].u_gate.enable
    figures: bench_ingress_per_cycle=2 bench_grants_per_cycle=2 bench_posted_drain_grants_per_cycle=2 bench_empty_latency_cycles=4

The twelve bench runs also pass on the synthesized netlist in the simulator, with the kit's cell models
and the own models of the gates and register files. The run ``+test=resets +start=apart`` passes from a
random start state, as the bench runs it. From an all-unknown start it fails on the first STATUS read,
and it fails in the same way on the base layout's netlist, which has no register file gates. The placed
netlist is proved equal to the RTL (``make equivalence``, exit 0, 18 boxes compared at their pins), the
four-state reset simulation of the synthesized netlist passes, and the scan shift simulation of the
placed netlist passes through all eight chains.

Gates straight on the tree
--------------------------

The first clock step took the gates off clk_core before the tree was built and then hung each gate's CLK
pin where the BUFx12's input had hung, on the net above the nearest leaf driver's input. The 36 gates
landed on four nets at the fourth level of the tree, up to 14 on one net, with wires to pin channels in
both macro rows:

.. code-block:: text

    clock_repair: 36 register file clock gates on 4 nets of the tree

Each gate's clock pin loads 2.1 fF against 1.2 fF for a BUFx12, and the tree had been balanced without
them. At FF after the tree (4_cts.odb) the flops outside the gated branches had a median latency of
164.6 ps with the gates on, and 144.5 ps in the same database with the gates taken off again. The flops
behind the ICGx1 gates stayed at 146 ps. Hold repair then
padded the paths between the two groups, such as staging slot to window entry, and the routed block held
4,675 hold buffers. The gate clock pins on those nets saw 94 ps of slew at TT.

Fix
---

Each pin channel (the two banks of a queue, or the two scoreboard macros) now has one BUFx12f that
drives its four gates and takes its input from the net three stages above the flops nearest to the
channel. The tree nets carry nine buffer pins instead of 36 gate pins, and a buffer and a gate together
take about as long as the tree stage and the BUFx12 that they replace. The gates stand within 3.1 um of
their clock pins. ``clock_repair.tcl`` checks before and after repair that every register file clock pin
is alone on the output of its own gate, and that the gate's clock climbs through buffers to the clk_core
port. It stopped on a scratch run that moved one rclk pin to a leaf net, and ``clock_tree.tcl`` stopped on
the base layout's placement, where the pins hang on clk_core directly:

.. code-block:: text

    clock_repair: 36 register file clock gates behind 9 channel buffers
    clock_repair: every register file clock pin is on its own gate on the clk_core tree

    clock_repair: g_queue\[0\].u_queue.bank\[0\].u_sram.u_regfile/rclk is on clknet_leaf_0_clk_core, not alone on the output of g_queue\[0\].u_queue.bank\[0\].u_sram.u_read_gate.u_icg
    clock_tree: g_queue\[0\].u_queue.bank\[0\].u_sram.u_regfile/rclk is on clk_core, which no clock gate drives

Results
-------

Lead is the mean clock arrival of the flops that drive a macro's inputs less the arrival at its clock
pin. Hold buffers are the cells that hold repair named, counted in the routed database.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure, routed unless noted
     - Release 1.1 (Run 23, 1.25 ns)
     - Base at 1.111 ns
     - Gates on the tree
     - Channel buffers
   * - hold buffers after the tree (4_cts)
     -
     - 3,083
     - 3,259
     - 2,456
   * - hold buffers, routed
     - 3,670
     - 3,604
     - 4,675
     - 3,248
   * - of which at register file inputs
     - 311
     - 372
     - 304
     - 234
   * - of which at flop D pins
     - 610
     - 290
     - 1,033
     - 426
   * - macro lead over input flops at FF, after the tree
     -
     - -3.9 to 25.8 ps
     - -1.4 to 28.1 ps
     - 11.4 to 28.3 ps
   * - macro lead over input flops at FF
     - 7.4 to 21.9 ps
     - -1.2 to 26.6 ps
     - 4.2 to 29.4 ps
     - 13.8 to 29.8 ps
   * - macro lead over input flops at SS
     - 18.2 to 35.8 ps
     - 5.3 to 35.2 ps
     - 18.1 to 44.9 ps
     - 24.8 to 46.6 ps
   * - worst hold slack into a register file at FF
     - +15.4 ps
     - +14.7 ps
     - +11.0 ps
     - +16.6 ps
   * - clk_core flop latency at FF, median free and gated
     -
     - 137.6, 139.7 ps
     - 159.4, 141.6 ps
     - 147.1, 144.1 ps
   * - slew at gate outputs, SS and TT
     -
     -
     - 71.1, 47.5 ps
     - 70.3, 46.8 ps
   * - slew at register file clock pins, TT
     - 36.3 ps
     - 36.4 ps
     - 35.9 ps
     - 35.6 ps
   * - slew at gate clock pins, TT
     -
     -
     - 94.1 ps
     - 21.8 ps
   * - setup and hold slack, SS and FF
     -
     - +29.2, +9.2 ps
     - +34.0, +11.0 ps
     - +34.5, +12.0 ps
   * - instances without fill and taps
     -
     - 68,166
     - 69,739
     - 68,469

Every register file pin at FF in the channel buffer layout, with the flops that drive its inputs:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 18 12 12

   * - Register file
     - rclk, wclk ps
     - flops
     - flop arrival, mean and range ps
     - lead ps
     - input hold ps
   * - queue 0 bank 0
     - 131.7, 131.9
     - 78
     - 149.3, 144.2 to 152.8
     - 17.4
     - +23.3
   * - queue 0 bank 1
     - 133.4, 133.5
     - 78
     - 147.7, 143.8 to 151.0
     - 14.2
     - +25.1
   * - queue 1 bank 0
     - 122.3, 122.5
     - 78
     - 146.9, 143.8 to 150.5
     - 24.4
     - +20.6
   * - queue 1 bank 1
     - 122.1, 122.2
     - 78
     - 147.3, 143.9 to 150.8
     - 25.1
     - +20.3
   * - queue 2 bank 0
     - 123.4, 123.7
     - 78
     - 146.5, 138.8 to 154.4
     - 22.8
     - +23.7
   * - queue 2 bank 1
     - 123.2, 123.2
     - 78
     - 144.7, 138.9 to 154.4
     - 21.5
     - +24.6
   * - queue 3 bank 0
     - 127.2, 127.3
     - 78
     - 149.8, 144.7 to 157.0
     - 22.5
     - +20.7
   * - queue 3 bank 1
     - 128.8, 128.9
     - 78
     - 149.4, 144.6 to 150.3
     - 20.5
     - +22.4
   * - queue 4 bank 0
     - 122.3, 122.4
     - 78
     - 151.5, 147.6 to 154.7
     - 29.1
     - +19.5
   * - queue 4 bank 1
     - 121.6, 122.3
     - 78
     - 151.4, 147.4 to 154.7
     - 29.1
     - +21.9
   * - queue 5 bank 0
     - 119.5, 119.8
     - 78
     - 143.6, 141.6 to 156.6
     - 23.8
     - +17.0
   * - queue 5 bank 1
     - 119.8, 119.8
     - 78
     - 143.5, 141.7 to 151.3
     - 23.7
     - +16.6
   * - queue 6 bank 0
     - 128.7, 128.8
     - 78
     - 148.1, 141.3 to 154.3
     - 19.3
     - +24.0
   * - queue 6 bank 1
     - 134.4, 134.4
     - 78
     - 148.2, 141.3 to 154.4
     - 13.8
     - +25.0
   * - queue 7 bank 0
     - 123.5, 123.4
     - 78
     - 151.9, 144.6 to 154.8
     - 28.4
     - +26.4
   * - queue 7 bank 1
     - 130.7, 130.4
     - 78
     - 151.8, 144.6 to 154.9
     - 21.1
     - +26.6
   * - scoreboard sb_hi
     - 117.2, 117.2
     - 38
     - 145.7, 134.8 to 154.0
     - 28.5
     - +17.3
   * - scoreboard sb_lo
     - 117.5, 117.6
     - 58
     - 143.8, 134.8 to 148.9
     - 26.2
     - +17.8

The register files are clocked one stage ahead of their neighbours, as in release 1.1, and that stage is
14 to 30 ps at FF. Release 1.1's own layout shows 7 to 22 ps. The gates
cost 77 fewer hold buffers at the macro inputs than release 1.1, and 356 fewer in all than the base
layout at the same period.

Activity
--------

A harness around the testbench counted each gated clock's rising edges in the workload run on the RTL
(Verilator, clk_core at 1.111 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - clk_core cycles
     - gated edges
   * - steady full rate, 3384.9 to 6720.9 ns (power window)
     - 3,000
     - none on any of the 36 pins
   * - posted drain, 7001.7 to 7056.2 ns
     - 50
     - 46 on each rclk of queue 0, none elsewhere
   * - whole workload run
     - 6,376
     - 46 on each rclk and wclk of queue 0, none elsewhere

At the steady rate every queue keeps its entries in the flop part, so no register file port is clocked in
the power window, where release 1.1 clocked all 36 pins in every cycle. The register files' Liberty power
in that window falls to their leakage, and sign-off's drop still adds the specified 2.0 and 1.2 mW to
each. The drain window reads both banks of queue 0 in 92% of its cycles. These power figures rest on the
typical-only Liberty and are estimates.

Not run
-------

No sign-off timing, clocks, power or drop check ran on these layouts, and no layout went beyond
detailed routing, so there is no GDS, DRC or LVS. The router's extraction gave about 8% more capacitance
than sign-off's on release 1.0 (Run 19: worst paths). Sign-off's gatesim was not run. The macro figures rest on the
register files' typical-only Liberty and are estimates. The tree's own buffers, as in release 1.1, see
up to 99 ps of slew at their inputs at TT in the router's extraction. Only the clock pins of registers,
gates and register files were held to the 60 ps limit here.
