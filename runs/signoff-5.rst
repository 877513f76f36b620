Last whole sign-off run
=======================

The fifth whole run (signoff-5) judged the layout built from 9c11a94, the
same layout as signoff-4, after the open-items row for the port buffer had
been removed. It passed every check that applies, and ``make
checks-final`` (SLVT share, withdrawn macro, reset from unknown state on the
routed netlist, scan shift through all 16 chains) passed on the same layout.
Not run: ``make signoff`` as one command from a clean checkout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  macros       7 of 7 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  crossings    9 of 9 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  electrical   13 of 13 items passed, 173 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  corners      11 of 11 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  routing      5 of 5 items passed, 476 s
   PASS  power        4 of 4 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  ir           2 of 2 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 663 s
   PASS  exceptions   3 of 3 items passed, 739 s
   PASS  constrained  19 of 19 items passed, 739 s
   PASS  clocks       16 of 16 items passed, 739 s
   PASS  sdc          21 of 21 items passed, 740 s
   PASS  drc          3 of 3 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 834 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 1 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=53254 die_area_um2=78318 core_area_um2=77097 cell_area_um2=12704 wire_length_um=8.1401e+05 power_mw=107.35 period_ns=0.909 setup_slack_ns=0.039185 hold_slack_ns=0.003547 timed_endpoints=81772 exceptions=13 excepted_endpoints=17848 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
