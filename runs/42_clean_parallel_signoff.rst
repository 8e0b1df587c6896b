Run 42: make -j3 signoff from a clean checkout
==============================================

``make -j3 signoff`` on a clean checkout of commit 52d4e7f stopped at once with exit 2:

::

    make: *** No rule to make target 'build/flow/results/asap7/tlp_order/base/6_final.odb', needed by 'build/flow/tlp_order_final.def'.  Stop.

``check-layout`` and ``views`` read files that only the final stage's recipe wrote, and no rule named them.
A serial make found them because ``final`` came first among the prerequisites of ``signoff``, and under
``-j`` make looked for them while ``final`` was still running. The placed DEF, the pin order,
``3_3_place_gp.odb``, ``5_3_fillcell.odb`` and four platform LEFs had the same fault for other targets.

What changed
------------

- Each file that a layout stage writes has a rule that waits for that stage, and the ECO stage reads the
  router's result as a prerequisite instead of a make of its own (f7158a9).
- The flow's own makefile is always called with ``-j1``, so it runs one step at a time beside the checks.
- ``check-layout``, ``ci`` and ``signoff`` run the scan shift, the four-state reset run and the posted-drain
  drop in their own recipes, so that no make of their own runs the layout stages again (532a57f).
- ``make check-make``, in CI, fails on a file that a rule needs and no rule writes, and on a README make
  command that stops under ``make -n -j3`` from an empty build folder. On 52d4e7f's tree it names the ten
  files above, and its dry run of ``signoff`` stops with the message above.

The run
-------

``make -j3 signoff`` on a clean clone of commit 532a57f, with ``build`` linked to an empty folder, ran for
87 min and exited 0. The layout built beside the proofs and the 1.25 ns bench, and the layout checks and
the views started after it.

::

    make[1]: warning: -j1 forced in submake: resetting jobserver mode.
    check_floorplan: OPEN, every other check passes, 2 listed misses: feed points VDD pitch, feed points VSS pitch; listed, not judged at this stage: utilization
    compare_views: PASS, 3046 slacks of the hand-off netlist, SPEF and constraints within 0.5 ps of sign-off's
    SIGNOFF PASS tlp_order: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PARTIAL tlp_order (not signed off): 2 passed; not run: lock, design, bench, ...

The final DEF has md5 ``ba46ec5b``, that of Run 41, so the layout is Run 41's and so are its figures:
setup +29.3 ps in func at SS, hold +15.1 ps at FF, 55.17 mW, static drop 1.39% VDD and 1.54% VSS on the
steady window, and 1.89% VDD and 1.71% VSS on the posted-drain window (the second run, partial by design,
judges power and drop alone). Power
and drop rest on the register files' typical-only models and are estimates. No release run was made.
