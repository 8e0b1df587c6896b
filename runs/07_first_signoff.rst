Run 07: first whole sign-off
============================

The routed layout of Run 06, built from the files of commit c005938, went through a whole signoff run in
both modes at SS, TT and FF. It took 15 minutes. 23 checks passed and six failed:

.. code-block:: text

    FAIL  structure    fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    fail unlisted/func: 48 crossings with no [[crossing]] entry
    ERROR mutants      run test=latency ... does not pass on the RTL as Yosys reads it
    FAIL  gatesim      fail synth/test=latency, final/test=latency
    FAIL  ir           fail drop/VDD: 5.6369 % (at most 3), 39.5 mV at g_queue[3].u_queue.bank[0].u_sram.u_regfile
                       fail drop/VSS: 5.4976 % (at most 3), 38.5 mV at g_queue[7].u_queue.bank[0].u_sram.u_regfile
    ERROR record       runs/signoff.csv has no row for tlp_order

The unread inputs are the AHB burst and protection attributes, htrans[0] and hwdata[31:5], which the
slave does not need. The crossings are the CTRL bits, the read request and acknowledge, the core reset
state seen on the bus side, the held read address and read data, and rst_core_n. Both are now listed with
their reasons. The latency failures of gatesim and mutants came from a bench file that was being edited
while the run compiled it. On the committed bench both pass (``--only structure,crossings,gatesim,mutants``
on commit 9048b51: 24 of 24 gatesim items, mutants 30 of 30 and 18 of 20).

The drop is set by the register files. Sign-off counts 114.2 mW in the 18 macros, of which 79.8 mW is the
internal power of their placeholder Liberty and 34.4 mW the specification's figure added on top. The
specification asks for 34.4 mW in all, so the drop is computed at three times the register-file power
that it states. The item stays in signoff/pending while the grid is strengthened.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +52.9 / +349.5 / +416.9 ps
   * - hold slack, func SS / TT / FF
     - +32.1 / +21.1 / +11.5 ps
   * - setup slack, shift SS
     - +1,059 ps
   * - clk_core latency at SS, skew, port skew, clock slew at TT
     - 224 ps, 30.1 ps, 16.1 ps, 27.2 ps
   * - placed cells without fill and taps
     - 73,124
   * - utilization, cells, taps and macros over the core
     - 50.5%
   * - power at TT (workload)
     - 128.8 mW, 114.2 mW of it in the register files
   * - router violations, DRC markers beyond the stock classes
     - 0, 0
   * - bench: ingress and grants per cycle, empty-queue latency
     - 2.0, 2.0, 4 cycles

Power and drop rest on the register files' typical-only models and are estimates.
