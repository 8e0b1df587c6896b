Run 05: clean route and first timing sign-off
=============================================

The routed database of the clean route (0 router violations) went through
``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``.
Slack, clocks, electrical and sdc passed. Setup was met by 75.9 ps at SS in
the functional mode, and hold by 11.3 ps at FF.

========== ======= ======= =======
Mode       Corner  Setup   Hold
========== ======= ======= =======
func       SS      +0.076  +0.032
func       TT      +0.332  +0.021
func       FF      +0.404  +0.011
shift      SS      +1.058  +0.032
shift      FF      +1.156  +0.011
========== ======= ======= =======

Two checks failed on the scan ports of the functional constraints:

.. code-block:: text

    FAIL  exceptions   fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at flow/constraints/func.sdc:60
    FAIL  constrained  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
                       fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...

The scan outputs had no output delay in the functional mode, so their false
path matched no timed path. The SI pins are timed in the functional mode as
well, since case analysis on SE does not switch off their checks
(``scan_in[0]`` with a 1.8 ns input delay missed setup by 775 ps at the
functional period). The functional constraints now give the scan ports the
shift mode's budgets and take their setup out with
``set_false_path -setup``, while their hold stays checked.

The same run showed that ``read_spef`` found no instance named
``scan_out[0]_driver``, which the stitch had created. Those buffers are now
named ``scan_out_driver_N``.
