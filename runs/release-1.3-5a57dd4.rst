Release 1.3 at 5a57dd4 (signoff-31 and signoff-32)
==================================================

Release 1.3 of ``dpm_scorer`` is the 1.2 GHz speed grade of release 1.2: the
same RTL, outline, pins and macro places, with the core clock at 0.833 ns.
This record is of release 1.3 as commit 5a57dd4, from the layout of 4dd7e65,
where clock gates whose registers pass data to each other through at most
two cells share a feed buffer (trial-1.3-d.rst). Its RTL has the two faults
of the status crossing that 1810891 mends (release-1.3.rst). The earlier releases of 1.3
have their own records: release-1.3-e1105e9.rst (the first, whose macro clock
gates were fed from the finished register tree) and release-1.3-aab7815.rst
(the layout of f7b456c, whose tree builder first built the macro clock gates'
branches to the Budgets' lead).

signoff-32 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
clean clone of 5a57dd4 with an empty ``build/``, placed beside the locked
files. It built the layout from RTL, equivalence, the feed points and the
views, ran the whole sign-off command of release 1.3 and the project's
checks, and ended with exit status 0 after 1 h 40 min 24 s. The sign-off
command's part ended with

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  slack        36 of 36 items passed, 622 s
   PASS  lvs          7 of 7 items passed, 669 s
   PASS  routing      5 of 5 items passed, 1221 s
   PASS  power        4 of 4 items passed, 1716 s
   PASS  gatesim      24 of 24 items passed, 2164 s
   PASS  rtl          7 of 7 items passed, 2200 s
   PASS  ir           2 of 2 items passed, 2412 s
   PASS  drc          3 of 3 items passed, 2593 s
   PASS  mutants      2 of 2 items passed, 2615 s
   PASS  clocks       16 of 16 items passed, 2632 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 339 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11822 wire_length_um=7.7512e+05 power_mw=75.498 period_ns=0.833
     setup_slack_ns=0.022373 hold_slack_ns=0.002986 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 31 passed; not applicable: frozen, antenna, levels

Every project check that followed passed: ``make power-split`` (75.50 mW),
``make checks-final`` (SLVT 9.18%, the scan shift through all 16 chains), the
power-up benches on the RTL and the routed netlist (23, 20 and 14 cases; 69,
80 and 56 runs), ``make eco-mutants`` (30: 21 caught, one by an assertion
alone, 8 argued), the five macro clock targets (0 excess edges on every pair;
36 mutants, 35 caught, T9 argued), ``make check-abstract``, ``make
check-timing-model`` (132 of 132 entries within 5 ps), ``make
compare-views``, the benches at the new clock ratio (``RATIO-1.3: PASS, 10
checks, 82 runs``; ``RATIO-1.3-NETLIST: PASS, 7 checks, 236 runs``) and the
mutants at the new ratio (patch: 30, 21 caught, 1 by an assertion, 8
argued; gating: 36, 35 caught, T9 argued, ``RATIO-1.3-MACRO-CLOCK-MUTANTS:
PASS, 74 runs``). The rtl check proved 18,865 of 19,457 registers' next
states and left 592 of its 60,403 compare points to 64 random runs of 20,000
cycles (591 at aab7815). IR drop 1.12% on VDD and 1.48% on VSS; the DRC deck
judged no marker on the 164 of 816 windows it ran. Coverage 99.0% of lines
and 98.2% of branches; the sign-off mutants 90% and 85%. CI (``.ci/run``
with no HOME) passed in a clean clone of 5a57dd4 in 26 min 23 s, beside
signoff-32's first half hour. ``make clock-record RECORD_RUN=signoff-32`` in
the clone gave the clock record of signoff-31 to the figure.

signoff-32's routed netlist equals the one of the work tree that signoff-31
timed, byte for byte, and so does the layout picture ``runs/layout.png``.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          107,383,254  1abb04501a353af137761b29159199b3df2c9f868aa3f969214453c7f0e887e4
``dpm_scorer.v``            9,420,632    7042b08ba87806c1b437110571af6d8947ed19962ca9f1c5a8aa92fa2fbd2d07
``dpm_scorer_SS.spef``      61,731,932   51e480f31c9f3bcfa19e49b3f2010316f44cf716365c00d0a49559ad891b01bc
``dpm_scorer_TT.spef``      61,732,115   3c1b1db94036969c51aa06bf27643aefb6fff3808bd8f23b9bb47ee4a3c77dd4
``dpm_scorer_FF.spef``      61,732,262   5abd8cf0d76b916f6275a16e673c64606ad839130ccd5152d4d5b1b2a8903c7e
==========================  ===========  ================================================================

signoff-31 was ``signoff run signoff/dpm_scorer_1_3.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,clocks,electrical``
in the work tree at b15a1f7, on the layout of 4dd7e65 and its committed
views. It wrote the figures of ``runs/signoff.csv`` that 5a57dd4 holds, and
its ten checks passed in 2062 s:

.. code-block:: text

   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 538 s
   PASS  slack        36 of 36 items passed, 541 s
   PASS  routing      5 of 5 items passed, 654 s
   PASS  power        4 of 4 items passed, 1143 s
   PASS  exceptions   3 of 3 items passed, 2061 s
   PASS  clocks       16 of 16 items passed, 2062 s
   PASS  constrained  19 of 19 items passed, 2062 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11822 wire_length_um=7.7512e+05 power_mw=75.498 period_ns=0.833
     setup_slack_ns=0.022373 hold_slack_ns=0.002986 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PARTIAL dpm_scorer_1_3 (not signed off): 10 passed; not applicable: record

Beside it, in the same work tree, ``make check-abstract check-timing-model
compare-views`` and ``make checks-final`` passed (timing models 132 of 132
entries within 5 ps, the largest difference 1.0 ps at ``ahb_hrdata[6]``'s
late clock-to-output at SS; SLVT 9.18%; 19,449 of 19,449 flip-flops on 16
chains, the shift through all of them passing). Before the commit, the same
layout, built in a work tree of its own from the flow that 4dd7e65 commits
and equal to it byte for byte (DEF and netlist), had passed sign-off's slack
and electrical checks (only-4) and its clocks check (only-5).

Worst paths and clocks
----------------------

The worst setup path at 0.833 ns, the path of the worst slack, is the stream
input ``part_tlast`` to the part input stage's ``mode[1]``: +22.4 ps at SS
(signoff-31), within the 320 ps input budget, captured at 358.4 ps. ``make
clock-record`` on signoff-31's parasitics (launch is the late arrival at the
launching register, capture the early one at the capturing register, both
with 5% OCV, before the common-path pessimism that the timer removes, in the
last column; the record's own timing gives this port path 0.7 ps less than
the sign-off command's):

====================================  =========================================  =====  ======  =======  =====  ===========
start                                 end                                        slack  launch  capture  skew   pessimism
====================================  =========================================  =====  ======  =======  =====  ===========
``part_tlast``                        ``u_part_in.mode[1]``                      21.7   port    358.4    -      0.0
lane 26 ``sum[0]``                    ``u_mac_array.tree1[6][24]``               30.1   420.7   364.8    -56.0  22.7
``u_mac_array.weight_operand[81]``    lane 10 ``product[15]``                    32.6   420.6   362.7    -57.9  28.8
``u_mac_array.product_first``         lane 22 ``sum[23]``                        34.3   405.8   364.5    -41.4  22.7
``u_distance_transform.value[4][0]``  ``u_distance_transform.candidate[4][16]``  35.2   418.0   365.6    -52.4  35.3
``u_mac_array.product_first``         lane 2 ``sum[23]``                         35.5   405.8   363.4    -42.4  22.7
``u_mac_array.product_first``         lane 1 ``sum[23]``                         35.6   405.8   365.7    -40.1  22.7
``u_mac_array.weight_operand[129]``   lane 16 ``product[15]``                    36.7   419.2   365.4    -53.8  28.8
``u_mac_array.product_first``         lane 1 ``sum[22]``                         37.0   405.8   365.6    -40.2  22.7
``u_mac_array.weight_operand[113]``   lane 14 ``product[15]``                    37.8   417.9   365.9    -52.0  22.7
====================================  =========================================  =====  ======  =======  =====  ===========

The register paths of this list lose 40.1 to 57.9 ps between late launch and
early capture at SS, OCV included, of which the timer gives back 22.7 to
35.3 ps as common path (aab7815: 49.0 to 51.0 ps; release 1.2's worst path
54 ps). The gated branches of the MAC array are not better balanced than at
aab7815, and the largest loss grew from 51.0 to 57.9 ps: the operand gate and
the lanes' gates are not joined into a group (trial-1.3-d.rst). The tree's latency at SS is higher (core registers at
384.5 ps on average, against 345 at aab7815), so the OCV on the branches' own
parts is larger.

Macro clock leads against the aim of 30 to 60 ps at FF (``make clock-record``
on signoff-31's parasitics):

======================  ===============  ===============  ===========================
pair                    lead FF (ps)     lead SS (ps)     aab7815, FF
======================  ===============  ===============  ===========================
transform pair 0        36.7, 36.3       67.6, 67.2       39.1, 38.8
transform pair 1        49.7, 47.4       71.3, 74.5       59.0, 56.3
part feature pair 0     35.8, 39.9       64.5, 74.2       39.0, 43.2
part feature pair 1     37.8, 36.1       63.5, 70.8       43.3, 40.8
root feature pair       44.3, 42.7       74.9, 82.2       36.8, 35.0
filter pair 0           49.8, 49.0       77.1, 78.0       44.9, 48.6
filter pair 1           49.5, 47.2       80.4, 83.9       40.6, 38.1
======================  ===============  ===============  ===========================

Each pair gives its lower and upper macro. All fourteen macros are within the
aim at FF, 35.8 to 49.8 ps, at least 10 ps below the aim's upper end
(aab7815: 35.0 to 59.0). At SS the leads are 63.5 to 83.9 ps.

Hold cells by the same count (every ``HB*xp67`` cell and every buffer named by
hold repair, spare cells aside): 1,222 (BUFx2 425, BUFx4 319, HB1xp67 391,
HB2xp67 36, HB3xp67 38, HB4xp67 13), against 2,037 at aab7815, 2,453 at
e1105e9 and 2,966 in release 1.2's netlist; release 1.0's layout held 479.
Before repair, 11 scan hops, no SRAM input and 78 functional ends missed
hold after the tree (the flow's FLW-0967), against 13, 0 and 92 at aab7815.
The largest groups in the routed database, by the register input that each
chain of hold cells ends at (a probe, not committed): the input stages'
``write_data`` (part 206, root 164), the scan hops (161), the MAC array's
``weight_operand`` (93), the part input stage's beat registers (59), the
feature buffer's ``transport_data`` (52) and the filter memory's (30); the
distance transform's ``row_word``, which held 357 at aab7815, holds none.

Power
-----

``make power-split``, in mW:

=====================================  ============  ============  ============
part                                   release 1.2   aab7815       release 1.3
                                       (signoff-16)  (signoff-29)  (signoff-31)
=====================================  ============  ============  ============
total                                  72.81         75.10         75.50
macros                                 58.97         59.56         59.56
- fixed, 3.5 mW a macro                49.00         49.00         49.00
- macro model, clock pins              7.58          8.10          8.10
- macro model, other pins, leakage     2.39          2.46          2.46
sequential                             6.47          6.94          6.96
combinational                          3.94          4.44          4.34
clock tree                             3.42          4.15          4.64
leakage, all parts                     1.94          1.98          1.98
=====================================  ============  ============  ============

The clock tree takes 0.49 mW more than at aab7815: the 15 feed buffers, the
builder's 20 copies of them, and a later tree. The 815 fewer hold cells take
0.10 mW less combinational power.

Against release 1.2 and aab7815
-------------------------------

=======================  ======================  ======================  ======================
class                    release 1.2             aab7815                 release 1.3
                         (signoff-16)            (signoff-29, -30)       (signoff-31, -32)
=======================  ======================  ======================  ======================
core period              0.909 ns                0.833 ns                0.833 ns
setup, SS                +30.8 ps                +20.3 ps                +22.4 ps
hold, worst              +5.6 ps (shift, FF)     +6.7 ps (shift, FF)     +3.0 ps (FF, stream
                                                                         input, both modes)
hold cells               2,966                   2,037                   1,222
macro leads within aim   4 of 14                 14 of 14                14 of 14
clocks                   18.7 ps port skew,      17.3 ps port skew,      14.2 ps port skew,
                         43.5 ps slew            53.0 ps slew, 37.4 ps   50.9 ps slew, 46.1 ps
                                                 skew                    skew (signoff-31)
DRC                      0 judged markers        0 judged markers        0 judged markers
routing                  0 router violations     0 router violations     0 router violations
electrical               passes                  passes                  passes
IR drop VDD, VSS         1.40%, 1.46%            1.11%, 1.48%            1.12%, 1.48%
synthesized cells        53,185                  54,052                  54,052
placed cells             64,005                  64,313                  63,542
SLVT share               passes                  9.37%                   9.18%
cell area                11,799 um2              11,870 um2              11,822 um2
wire length              802,375 um              772,192 um              775,120 um
timed endpoints          81,794                  81,794                  81,794
excepted endpoints       1,618                   1,618                   1,618
power                    72.8 mW                 75.1 mW                 75.5 mW
=======================  ======================  ======================  ======================

Views
-----

``make compare-views`` against release 1.2 (signoff-31's work tree, and
again in signoff-32):

- The abstract is equal: 340 pins, their shapes and order, 642 obstruction
  rectangles and the size, so no obstruction differs. ``make check-abstract``
  passes.
- The scan chain table lists 19,449 flip-flops in 16 chains of 1,215 or
  1,216, as in release 1.2, 19,407 of them at a new position.
- The timing models of both modes at SS, TT and FF differ in nearly every
  table entry, as a new clock tree and period must; the largest differences
  are 434.9 to 479.2 ps at ``scan_out[15]``'s output table. The integration
  notes ("Release 1.3") give the change of the first entries by interface
  (``scripts/model_first_entries.py``). Against flat timing of the routed
  block (``make check-timing-model``) all 132 entries are within 5 ps, the
  largest difference 1.0 ps.
- The spare cell list holds 574 cells in 41 groups at new places.

The text views are committed in ``views/release-1.3/`` from the layout of
4dd7e65 (b15a1f7) and equal the ones that signoff-32 built (``rebuilt``, 11 of
11).

What failed or went unchecked
-----------------------------

- Hold repair stays far above release 1.0's 479 cells (1,222), and the gated
  branches lose 40 to 58 ps at SS on the ten worst register paths (above;
  tb/pending). ``product_first`` is not copied (tb/pending).
- The later tree asks more hold at the ports: the largest hold asked in the
  functional models at FF is 220.8 ps (AHB ports) and 209.5 ps (stream
  inputs), against 198 and 184 at aab7815 (integration notes, "Release
  1.3").
- The ECO puts 25 port buffers at 24 inputs (``part_tlast``,
  ``part_tuser``, ``root_tlast``, ``root_tuser``, ``root_tvalid``,
  ``scan_en``, ``test_mode``, ``ahb_hwdata[19]`` and the 16 ``scan_in``
  bits, ``scan_in[1]`` twice).
- signoff-31 ran ten checks with ``--record``, not the whole command; the
  whole command ran on this layout in signoff-32 alone.
- The hold cell groups by endpoint are of the work tree's routed database,
  by a probe that is not committed.
- The RTL check leaves registers' next states to random cycles, and the DRC
  deck runs on a part of the die's windows, as in every release.
- Releases 1.0, 1.1 and 1.2 were not signed off again after this layout.
- No SoC top level read the views, and no test patterns were made.
