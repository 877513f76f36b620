Release 1.3 at aab7815 (signoff-29 and signoff-30)
==================================================

Release 1.3 of ``dpm_scorer`` is the 1.2 GHz speed grade of release 1.2: the
same RTL, outline, pins and macro places, with the core clock at 0.833 ns.
This record is of release 1.3 as commit aab7815, from the layout of f7b456c,
whose tree builder builds the macro clock gates' branches to the Budgets'
lead. Release 1.3 was released again from the layout of 4dd7e65, whose
related clock gates share a feed; its record is release-1.3-5a57dd4.rst. Release 1.3 as first released (e1105e9, the layout of 21e0a73) has its
own record, release-1.3-e1105e9.rst, and the trials that led from one to the
other are in trial-1.3-c.rst.

signoff-30 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
clean clone of aab7815 with an empty ``build/``, placed beside the locked
files. It built the layout from RTL, equivalence, the feed points and the
views, ran the whole sign-off command of release 1.3 and the project's
checks, and ended with exit status 0 after 1 h 24 min 41 s. The sign-off
command's part ended with

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  lock         2 of 2 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 665 s
   PASS  slack        36 of 36 items passed, 698 s
   PASS  routing      5 of 5 items passed, 1375 s
   PASS  power        4 of 4 items passed, 1860 s
   PASS  rtl          7 of 7 items passed, 2086 s
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2447 s
   PASS  mutants      2 of 2 items passed, 2481 s
   PASS  clocks       16 of 16 items passed, 2625 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 241 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=54052 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11870 wire_length_um=7.7219e+05 power_mw=75.098 period_ns=0.833
     setup_slack_ns=0.020328 hold_slack_ns=0.00666 timed_endpoints=81794 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 31 passed; not applicable: frozen, antenna, levels

Every project check that followed passed: ``make power-split``, ``make
checks-final`` (SLVT 9.37%, the scan shift through all 16 chains), the
power-up benches on the RTL and the routed netlist (23, 20 and 14 cases; 69,
80 and 56 runs), ``make eco-mutants`` (30: 21 caught, one by an assertion
alone, 8 argued), the five macro clock targets (0 excess edges on every pair;
36 mutants, 35 caught, T9 argued), ``make check-abstract``, ``make
check-timing-model`` (132 of 132 entries within 5 ps), ``make
compare-views``, the benches at the new clock ratio (``RATIO-1.3: PASS, 10
checks, 82 runs``; ``RATIO-1.3-NETLIST: PASS, 7 checks, 236 runs``) and the
mutants at the new ratio (patch: 30, 21 caught, 1 by an assertion, 8
argued; gating: 36, 35 caught, T9 argued, ``RATIO-1.3-MACRO-CLOCK-MUTANTS:
PASS, 74 runs``). The rtl check proved 18,866 of 19,457 registers' next
states and left 591 to 64 random runs of 20,000 cycles, as at e1105e9. CI
(``.ci/run`` with no HOME) passed in a clean clone of aab7815 in 27 min 15 s,
beside signoff-30's first half hour.

signoff-30's routed netlist equals the one of the work tree that signoff-29
and only-3 timed, byte for byte.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          107,109,282  21db95f9048e2a558b7039740e224e34718bebb173a218a2aefc12111df47300
``dpm_scorer.v``            9,471,314    d48804c20e1da424b334983714194d642fbff5dc5f8f20c943faa2ca17a30e57
``dpm_scorer_SS.spef``      61,774,668   e4d2a348fa34f438d20200315f5aca2713eb8de682cc5f74623c09845ff2c475
``dpm_scorer_TT.spef``      61,774,707   6c63f3e45c7c3e8ea05a391ff89d2c3f2edc27636ff302dd084081acf5ee217c
``dpm_scorer_FF.spef``      61,774,718   5d1e1c62a5feb9730e683c4fec0fc2456dc6730fd0ce61b948c5b9f735f4914f
==========================  ===========  ================================================================


signoff-29 was ``signoff run signoff/dpm_scorer_1_3.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,clocks,electrical``
in the work tree at e1ea611, on the layout of f7b456c. It wrote the figures
of ``runs/signoff.csv`` that aab7815 holds, and its ten checks passed in
1931 s, beside the project checks of the views below:

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 402 s
   PASS  slack        36 of 36 items passed, 405 s
   PASS  routing      5 of 5 items passed, 514 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  exceptions   3 of 3 items passed, 1925 s
   PASS  clocks       16 of 16 items passed, 1925 s
   PASS  constrained  19 of 19 items passed, 1925 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL dpm_scorer_1_3 (not signed off): 10 passed; not applicable: record

Before it, ``make check-abstract check-timing-model compare-views`` and ``make
checks-final`` passed in the work tree on the same layout and views (timing
models 132 of 132 entries within 5 ps, the largest difference 1.4 ps at
``ahb_hrdata[4]``'s late clock-to-output at SS; SLVT 9.37%).

Worst paths and clocks
----------------------

The worst setup path at 0.833 ns, the path of the worst slack, is in the MAC
array: ``weight_operand[169]`` to lane 21's ``product[15]``, +20.3 ps at SS,
launched at 367.6 ps and captured at 316.6 ps. ``make clock-record`` on
signoff-30's parasitics (equal to only-3's record of the same layout; launch is the late arrival at the
launching register, capture the early one at the capturing register, both
with 5% OCV, before the common-path pessimism that the timer removes, in the
last column):

======================================  ===========================================  =====  ======  =======  =====  ===========
start                                   end                                          slack  launch  capture  skew   pessimism
======================================  ===========================================  =====  ======  =======  =====  ===========
``u_mac_array.weight_operand[169]``     lane 21 ``product[15]``                      20.3   367.6   316.6    -51.0  19.4
``detect_tready``                       ``u_combiner.u_fifo.read_index[1]``          23.6   port    312.5    -      0.0
``root_tuser``                          ``u_root_in.row_mod6[1]``                    24.4   port    318.0    -      0.0
``detect_tready``                       ``u_combiner.u_fifo.count[0]``               25.1   port    312.5    -      0.0
``detect_tready``                       ``u_combiner.u_fifo.valid``                  27.2   port    312.4    -      0.0
``detect_tready``                       ``u_combiner.u_fifo.full``                   28.4   port    318.8    -      0.0
``u_mac_array.weight_operand[169]``     lane 21 ``product[14]``                      29.5   367.6   316.6    -51.0  19.4
``detect_tready``                       ``u_combiner.u_fifo.u_head_gate``            29.5   port    241.9    -      0.0
``u_distance_transform.value[1][0]``    ``u_distance_transform.candidate[1][16]``    30.3   373.1   322.3    -50.8  31.9
``u_mac_array.tree2[0][0]``             ``u_mac_array.tree3[27]``                    34.0   368.1   319.0    -49.0  19.4
======================================  ===========================================  =====  ======  =======  =====  ===========

The gated branches still lose about 50 ps between late launch and early
capture at SS on the register paths of this list, OCV included (release 1.3
at e1105e9: 62.9 to 67.8 ps on its MAC paths; release 1.2's worst path 54 ps).

Macro clock leads against the aim of 30 to 60 ps at FF (``make clock-record``
on signoff-30's parasitics):

======================  ===============  ===============  ===========================
pair                    lead FF (ps)     lead SS (ps)     release 1.3 at e1105e9, FF
======================  ===============  ===============  ===========================
transform pair 0        39.1, 38.8       64.2, 63.8       48.4, 41.3
transform pair 1        59.0, 56.3       63.5, 66.2       30.5, 23.0
part feature pair 0     39.0, 43.2       65.8, 75.5       25.4, 17.8
part feature pair 1     43.3, 40.8       69.3, 75.7       25.3, 19.4
root feature pair       36.8, 35.0       66.9, 69.9       11.5, 5.5
filter pair 0           44.9, 48.6       65.8, 74.9       27.1, 20.8
filter pair 1           40.6, 38.1       62.1, 65.2       47.7, 40.2
======================  ===============  ===============  ===========================

Each pair gives its lower and upper macro. All fourteen macros are within the
aim at FF, against five of fourteen at e1105e9 and four in release 1.2. At SS
the leads are 62 to 76 ps, since the tree is built at the slow corner to an
insertion delay of 90 ps.

Hold cells by the same count (every ``HB*xp67`` cell and every buffer named by
hold repair, spare cells aside): 2,037, against 2,453 at e1105e9 and 2,966 in
release 1.2's netlist; release 1.0's layout held 479. Before repair, 13 scan
hops, no SRAM input and 92 functional ends missed hold after the tree (the
flow's FLW-0967), against 10, 218 and 333 at e1105e9. The largest groups in
the routed database of f7b456c: the distance transform's ``row_word`` (357),
the read stages' ``transport_data`` (398), the scan hops (199) and the stream inputs'
``write_data``, all paths between registers behind different clock gates.

Power
-----

``make power-split``, in mW:

=====================================  ============  ============  ============
part                                   release 1.2   e1105e9       release 1.3
                                       (signoff-16)  (signoff-25)  (signoff-29)
=====================================  ============  ============  ============
total                                  72.81         75.01         75.10
macros                                 58.97         59.56         59.56
- fixed, 3.5 mW a macro                49.00         49.00         49.00
- macro model, clock pins              7.58          8.10          8.10
- macro model, other pins, leakage     2.39          2.46          2.46
sequential                             6.47          6.94          6.94
combinational                          3.94          4.40          4.44
clock tree                             3.42          4.10          4.15
leakage, all parts                     1.94          1.98          1.98
=====================================  ============  ============  ============

Against release 1.2
-------------------

=======================  ======================  ======================
class                    release 1.2             release 1.3
                         (signoff-16)            (signoff-30)
=======================  ======================  ======================
core period              0.909 ns                0.833 ns
setup, SS                +30.8 ps                +20.3 ps
hold, worst              +5.6 ps (shift, FF)     +6.7 ps (shift, FF)
hold cells               2,966                   2,037
macro leads within aim   4 of 14                 14 of 14
clocks                   18.7 ps port skew,      17.3 ps port skew,
                         43.5 ps slew            53.0 ps slew, 37.4 ps
                                                 skew (signoff-29)
DRC                      0 judged markers        0 judged markers
routing                  0 router violations     0 router violations
electrical               passes                  passes
IR drop VDD, VSS         1.40%, 1.46%            1.11%, 1.48%
synthesized cells        53,185                  54,052
placed cells             64,005                  64,313
SLVT share               passes                  9.37%
cell area                11,799 um2              11,870 um2
wire length              802,375 um              772,192 um
timed endpoints          81,794                  81,794
excepted endpoints       1,618                   1,618
power                    72.8 mW                 75.1 mW
=======================  ======================  ======================

Views
-----

``make compare-views`` against release 1.2 (signoff-30):

- The abstract is equal: 340 pins, their shapes and order, 642 obstruction
  rectangles and the size, so no obstruction differs. ``make check-abstract``
  passes.
- The scan chain table lists 19,449 flip-flops in 16 chains of 1,215 or
  1,216, as in release 1.2, 19,355 of them at a new position.
- The timing models of both modes at SS, TT and FF differ in nearly every
  table entry, as a new clock tree and period must; the largest differences
  are about 418 to 427 ps at ``scan_out[15]``'s output table. The integration
  notes ("Release 1.3") give the change of the first entries by interface
  (``scripts/model_first_entries.py``). Against flat timing of the routed
  block (``make check-timing-model``) all 132 entries are within 5 ps, the
  largest difference 1.4 ps.
- The spare cell list holds 574 cells in 41 groups at new places.

The text views are committed in ``views/release-1.3/`` from the layout of
f7b456c (e1ea611) and equal the ones that signoff-30 built (``rebuilt``, 11 of
11).

What failed or went unchecked
-----------------------------

- Hold repair stays far above release 1.0's 479 cells, and the gated
  branches lose about 50 ps at SS (above; tb/pending).
- signoff-29 ran ten checks with ``--record``, not the whole command; the
  whole command ran on this layout in signoff-30 alone. signoff-28 ran whole
  on the layout of 68b7b59.
- The hold cell groups by endpoint are of the work tree's routed database,
  whose netlist equals signoff-30's, by a probe that is not committed.
- 25 port buffers at 24 inputs, ``scan_in[1]`` twice; their setup cost was
  measured at e1105e9 only.
- The RTL check leaves 591 registers' next states to random cycles, and the
  DRC deck runs on a part of the die's windows, as in every release.
- Releases 1.0, 1.1 and 1.2 were not signed off again after this layout.
- No SoC top level read the views, and no test patterns were made.

