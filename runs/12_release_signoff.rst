Run 12: make signoff after the grid and scan input changes
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit c60e38e. The run before it, on the
strengthened grid of Run 11 (commit 62e2e9b), failed one more check than expected:

.. code-block:: text

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

A scan input drives nothing before the chains are stitched, so the flow's port buffering passes it by, and
the new placement put the first flop of chain 7 close enough to its pin that no repair buffer came
between. The stitch now adds a buffer at the pin of every scan input that has no load. With that change
the run gave:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    FAIL  drop/VDD: 3.6926 % (at most 3), 25.8 mV at g_queue[3].u_queue.bank[0].u_sram.u_regfile
    FAIL  drop/VSS: 3.636 % (at most 3), 25.5 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile
    SIGNOFF OPEN tlp_order (not signed off): 27 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 12
   * - setup slack, func SS
     - +52.9 ps
     - +45.3 ps
   * - hold slack, FF
     - +11.5 ps
     - +11.6 ps
   * - static drop, VDD and VSS
     - 5.64%, 5.50%
     - 3.69%, 3.64%
   * - M7 straps, share of the free tracks (wide spacing counted)
     - 19.6%
     - 19.6%
   * - placed cells without fill and taps, utilization
     - 73,124, 50.5%
     - 73,325, 50.6%
   * - clk_core latency at SS, skew, port skew, clock slew at TT
     - 224, 30.1, 16.1, 27.2 ps
     - 225, 28.5, 15.6, 29.2 ps
   * - SLVT share
     - 1.6%
     - 1.7%

The own checks passed before the signoff run: floorplan and settings, M7 strap share, SLVT share, no
shape above M7, scan shift through all eight chains of the routed netlist, and the four-state reset run.
runs/signoff.csv holds the recorded figures. Power and drop rest on the register files' typical-only
models and are estimates.
