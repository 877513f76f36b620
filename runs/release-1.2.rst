Release 1.2 with the status crossing mended (signoff-34 and signoff-36)
=======================================================================

This record is of release 1.2 as commit 99be2bc: the 1.1 GHz speed grade,
laid out anew by its frozen flow from its sources in ``releases/1.2/``, which
take the same mend of the status crossing as ``rtl/`` (1810891; the faults,
the mend and the benches are in release-1.3.rst). Release 1.2 as commit
2d90192 has the faults, and its record is release-1.2-2d90192.rst. The
constraints, flow, outline, pins and macro places are those of 2d90192.

The layout is a new run of the frozen flow from synthesis, at 8 threads, in
the work tree, beside release 1.3's. ``signoff run --only slack,electrical``
passed on it (only-7: setup +32.6 ps, hold +5.9 ps), and signoff-34 recorded
it, ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,clocks,electrical``
in a second work tree at 5607da1 that shared the build folder, so that the
record of release 1.3 beside it could not overwrite its rows; its rows of
``runs/signoff.csv`` were copied into the main work tree's file:

.. code-block:: text

   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 858 s
   PASS  slack        36 of 36 items passed, 866 s
   PASS  routing      5 of 5 items passed, 1012 s
   PASS  power        4 of 4 items passed, 1629 s
   PASS  exceptions   3 of 3 items passed, 2198 s
   PASS  constrained  19 of 19 items passed, 2199 s
   PASS  clocks       16 of 16 items passed, 2199 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=53322 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11784 wire_length_um=8.0987e+05 power_mw=72.33 period_ns=0.909
     setup_slack_ns=0.032573 hold_slack_ns=0.0059 timed_endpoints=81818 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.909

Power (``make power-split`` on signoff-34): 72.33 mW, macros 58.89 (fixed
49.00, clock pins 7.58, other pins and leakage 2.30), sequential 6.58,
combinational 3.37, clock tree 3.49, leakage 1.96 of it. ``make
clock-record`` on signoff-34's parasitics, with release 1.2's constraints:
2,670 hold cells by the count of release 1.3's records (2,966 at 2d90192),
and 3 of 14 macros within the lead's aim of 30 to 60 ps at FF (4 at
2d90192). The frozen flow places each pair's gate on the finished register
tree, and the leads range from -23.1 ps (part feature pair 1) to 120.8 ps
(transform pair 1) at FF. The worst register paths at SS are the MAC
array's operand to product paths, about 53 ps of slack.

The release run
---------------

signoff-36 is ``make signoff-1.2 SIGNOFF_FLAGS=--release`` as one command
in a clean clone of 99be2bc with an empty ``build/``, placed beside the
locked files. It started when signoff-35's sign-off command had ended, beside
signoff-35's project checks, built release 1.2 from RTL to GDS with its
frozen flow, ran the whole sign-off command of release 1.2 and the project's
checks, and ended with exit status 0 after 1 h 25 min 41 s:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  crossings    9 of 9 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  slack        36 of 36 items passed, 538 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  routing      5 of 5 items passed, 2230 s
   PASS  gatesim      24 of 24 items passed, 2486 s
   PASS  clocks       16 of 16 items passed, 2609 s
   PASS  power        4 of 4 items passed, 2625 s
   PASS  drc          3 of 3 items passed, 2977 s
   PASS  ir           2 of 2 items passed, 3023 s
   PASS  rtl          7 of 7 items passed, 3052 s
   PASS  mutants      2 of 2 items passed, 3054 s
   PASS  faults       5 of 5 items passed, 292 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=53322 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11784 wire_length_um=8.0987e+05 power_mw=72.33 period_ns=0.909
     setup_slack_ns=0.032573 hold_slack_ns=0.0059 timed_endpoints=81818 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer_1_2: 31 passed; not applicable: frozen, antenna, levels

Every project check that followed passed (``checks: PASS``): ``make
power-split``, ``make checks-final`` (SLVT 6.93%, 4,404 of 63,573 cells;
19,455 of 19,455 scan flip-flops on 16 chains, the shift through all of them),
the power-up benches on the RTL and the routed netlist (23, 20 and 14 cases;
69, 80 and 56 runs), ``make eco-mutants`` (30: 21 caught, V6 by an assertion
alone, 8 argued), the five macro clock targets (36 gating mutants, 35 caught,
T9 argued), ``make check-abstract``, ``make check-timing-model`` (132
entries within 5 ps, the largest difference 1.1 ps at ``ahb_hrdata[13]``'s
late clock-to-output at SS), ``make compare-views`` (the abstract equal to
release 1.1's) and the stripe-end benches on the RTL and the routed netlist
with their planted faults. The rtl check proved 18,871 of 19,463 registers'
next states and left 592 of 60,421 compare points to 64 random runs of
20,000 cycles. IR drop 0.96% on VDD and 1.46% on VSS; the DRC deck judged no
marker on the 164 of 816 windows it ran. Coverage 99.0% of lines and 98.2%
of branches; the sign-off mutants 90% and 85%.

The routed netlist and parasitics equal those of the work tree that
signoff-34 timed, byte for byte.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          109,097,562  b259065f587276dfd5375f9c1e13facdcad8142f678e9467d669f005a4ca8baa
``dpm_scorer.v``            9,327,396    3bad20ed8b1361f31cbaa8dc5ab36871083abbff968c71c7ba0259545ea80c92
``dpm_scorer_SS.spef``      62,387,912   1d714a65661bb926ac116f6b38d5a29bc9bd0101998587a08d79493126dfe967
``dpm_scorer_TT.spef``      62,387,963   555c08e3746d556d3cbe4cd5f5ff378673ee5454af45722ba02c3c578b71fa49
``dpm_scorer_FF.spef``      62,388,061   54ca3f4a68e8775bc59508d703ed39119ca0732a2566323b2e08e19dab56b1f3
==========================  ===========  ================================================================

Against the release of 2d90192
------------------------------

=======================  ======================  ======================
figure                   2d90192                 99be2bc
                         (signoff-16, -19)       (signoff-34, -36)
=======================  ======================  ======================
setup, SS                +30.8 ps                +32.6 ps
hold, worst              +5.6 ps                 +5.9 ps
hold cells               2,966                   2,670
macro leads within aim   4 of 14                 3 of 14
clocks                   18.7 ps port skew,      23.0 ps port skew,
                         43.5 ps slew            43.0 ps slew, 35.1 ps
                                                 skew
synthesized cells        53,185                  53,322
placed cells             64,005                  63,573
cell area                11,799 um2              11,784 um2
wire length              802,375 um              809,866 um
timed endpoints          81,794                  81,818
power                    72.81 mW                72.33 mW
IR drop VDD, VSS         1.40%, 1.46%            0.96%, 1.46%
timing models, worst     4.0 ps                  1.1 ps
mean core clock arrival  329 ps (SS), 201 (FF)   295 ps (SS), 190 (FF)
=======================  ======================  ======================

The mean clock arrivals are those that the timing models' headers state.

What failed or went unchecked
-----------------------------

- The frozen sources of release 1.2 were changed: the same two edits as in
  ``rtl/``, so that the 1.1 GHz grade is delivered mended. The copy equals
  ``rtl/`` file for file.
- Three of the fourteen macros are clocked within the lead's aim, as the
  frozen flow gives; release 1.3's flow, which builds the leads, was not
  applied to this grade.
