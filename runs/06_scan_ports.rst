Run 06: rebuild with the scan port constraints
==============================================

The functional constraints now give the scan ports the shift mode's budgets
and take their setup out, and the stitch names its new scan output buffers
``scan_out_driver_N``. The layout was rebuilt from the synthesized netlist to
the final GDS with these changes, in 2 minutes 4 seconds on 8 threads.

.. code-block:: text

    clock_repair: 18 register file buffers on 5 nets of the tree
    [INFO RSZ-0032] Inserted 7283 hold buffers.
    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``
then passed all six checks:

.. code-block:: text

    PASS  constrained  19 of 19 items passed, 820 s
    PASS  clocks       16 of 16 items passed, 820 s
    PASS  exceptions   3 of 3 items passed, 821 s
    figures: period_ns=1.25 setup_slack_ns=0.052988 hold_slack_ns=0.0115 timed_endpoints=43974 exceptions=16

========== ======= ======== ========
Mode       Corner  Setup ns Hold ns
========== ======= ======== ========
func       SS      +0.053   +0.032
func       TT      +0.350   +0.021
func       FF      +0.417   +0.012
shift      SS      +1.059   +0.032
shift      TT      +1.123   +0.021
shift      FF      +1.157   +0.012
========== ======= ======== ========

The clk_core tree has a mean latency of 224 ps at SS (134 ps at FF), 30 ps of
skew, 16 ps of skew at the port registers and a largest clock slew of 27 ps at
TT. The flow's own final report read +43 ps of setup and +12 ps of hold, so
its extraction stayed within 10 ps of sign-off's.

Most of the 8,407 hold buffers serve the scan chains: of the loads that the
hold buffers drive, 5,753 are SI pins, 928 inverter inputs and 232 D pins.
Only 146 register file input pins (137 of them wdata_in) sit behind a hold
buffer, since the register files are clocked ahead of the flops that drive
them.

Not run here: placement, routing, grid, IR drop, DRC, LVS and the other
checks of a whole sign-off.
