Release 1.2 at 2d90192 (signoff-13 to signoff-19)
==================================================

Release 1.2 of ``dpm_scorer`` is a new implementation of the block from RTL
to GDS, with a clock gate on each macro pair, release 1.1's patch in the RTL,
every functional flip-flop on a scan chain, and the outline, pins and macro
places of release 1.1. This record is of release 1.2 as commit 2d90192, whose
RTL has the two faults of the status crossing that 1810891 mends
(release-1.2.rst). signoff-19 is ``make
signoff SIGNOFF_FLAGS=--release`` as one command in a clean clone of 2d90192
with an empty ``build/``; it ended in 35 min 21 s with exit status 0 and

.. code-block:: text

   SIGNOFF PASS dpm_scorer_1_2: 31 passed; not applicable: frozen, antenna, levels

with the figures below, record 16 of 16, and every project check passing. CI
(``.ci/run`` with no HOME) passed in a clean clone of 2d90192 in 12 min 38 s.
Its netlist and parasitics have the sums of signoff-16's below, and its GDS
the same sum with the dates fixed.

Release 1.2 was first signed off as 0912df8. A reading of the change then
merged two pieces of code that it had written twice: the view comparison
recipes of releases 1.1 and 1.2, and the clock tree step's search for a net's
nearest pin. The second is a layout input; the layout it gave was byte for
byte the same, but the layout commit that the views name moved to c7605e3,
so the views were stamped again (2d90192) and the release run repeated.

signoff-16 is ``make signoff
SIGNOFF_FLAGS=--release`` run as one command in a clean clone of 0912df8 with
an empty ``build/``: it built the layout from RTL, equivalence, the feed
points and the views, and ran the whole sign-off command of release 1.2 and
the project's checks. It took 40 min 8 s on 15 cores, with CI running beside
it for the last quarter hour, and ended with exit status 0:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        36 of 36 items passed, 318 s
   PASS  routing      5 of 5 items passed, 846 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 128 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=53185 die_area_um2=78318
     core_area_um2=77097 cell_area_um2=11799 wire_length_um=8.0238e+05 power_mw=72.813
     period_ns=0.909 setup_slack_ns=0.030791 hold_slack_ns=0.005606 timed_endpoints=81794
     exceptions=15 excepted_endpoints=1618 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer_1_2: 31 passed; not applicable: frozen, antenna, levels

The same command then passed ``make power-split``, ``make checks-final``,
``make powerup-checks`` and ``make powerup-checks-final``, ``make
eco-mutants``, the five macro clock targets, ``make check-abstract``, ``make
check-timing-model`` and ``make compare-views``. The pending list holds no
row.

CI (``.ci/run`` with no HOME, which calls ``make ci``) passed in a clean clone
of 0912df8 in 12 min 55 s, beside the project's checks of signoff-16: the
sign-off command's lock, design, bench, mutant and coverage checks of release
1.2, placement, the floorplan check, equivalence, the early check, the
project's checks, the power-up benches and both mutant sets on release 1.2's
RTL, the macro clock tests, and the design and bench checks of release 1.1's
patched RTL.

signoff-15 was the same command with ``--record``, in the work tree at
09a2267 with documents not yet committed, on the same layout. It recorded
the figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  power        4 of 4 items passed, 763 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1242 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 126 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=53185 die_area_um2=78318
     core_area_um2=77097 cell_area_um2=11799 wire_length_um=8.0238e+05 power_mw=72.813
     period_ns=0.909 setup_slack_ns=0.030791 hold_slack_ns=0.005606 timed_endpoints=81794
     exceptions=15 excepted_endpoints=1618 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer_1_2: 30 passed; not applicable: frozen, antenna, levels, record

Of the project's checks that followed in signoff-15, the macro clock
test-mode bench failed on the routed netlist in the phases with ``scan_en``
high: every macro took every edge, but the chains carried the unknown
contents of registers without reset into the chip enables, and the monitor
counted an edge with an unknown chip enable as a failure. The bench now
judges only the clock in those phases and the netlist runs from random
contents, as the workload run on a netlist does; it then passed on the RTL
and the routed netlist, and so did the checks after it (macro clock
mutants, abstract, timing models, view comparison).

Releases 1.0 and 1.1 were built again from the head and signed off with
``--release`` before this release: signoff-13 (``make signoff-1.0`` in a
clean clone of abc6cf5, 31 min 14 s) and signoff-14 (``make signoff-1.1`` in a
clean clone of deeedec, 38 min 2 s), both SIGNOFF PASS, with their project
checks passing and their netlists, parasitics and GDS equal to their records
(release 1.0's GDS up to its date fields). After the records of this release
both were repeated from a clean clone of 634a833 (signoff-17, 24 min 15 s,
and signoff-18, 28 min 5 s), with the same verdicts and sums.

Power
-----

``make power-split`` splits the power of a run from its report, instance
table and the workload's pin activity; signoff-15 and signoff-16 give the
same split. The macro model charges 1.345 pJ on
each edge of a macro's clock pin.

=====================================  ============  ============
part, mW                               release 1.1   release 1.2
                                       (signoff-18)  (signoff-16)
=====================================  ============  ============
total                                  107.57        72.81
macros                                 93.33         58.97
- fixed, 3.5 mW a macro                49.00         49.00
- macro model, clock pins              41.43         7.58
- macro model, other pins, leakage     2.90          2.39
sequential                             6.59          6.47
combinational                          3.86          3.94
clock tree                             3.79          3.42
leakage, all parts                     1.94          1.94
=====================================  ============  ============

The macros' clock pins now take an edge only at an access (``make
check-macro-clock``: 0 excess edges on every pair, on the RTL and the routed
netlist), 18.3% of the workload's cycles on average, and their share fell by
33.9 mW. The seven gates draw 0.05 mW and the five early tap buffers 0.08 mW
(signoff-15's instance table). The other parts moved by less than 0.4 mW with
the new placement and clock tree. Release 1.1's two other levers, flop enables that are high without
need and the hold cells behind the coarse balance of gated branches, were not
changed in this release: the sequential share is 6.5 mW of the 72.8, and the
2,255 hold cells draw 0.05 mW in all (signoff-15's instance table), so
neither holds a saving comparable to the macro clocks.

Against release 1.1
-------------------

=======================  ======================  ======================
class                    release 1.1             release 1.2
                         (signoff-14)            (signoff-16)
=======================  ======================  ======================
setup, SS                +51.4 ps                +30.8 ps
hold, worst              +3.6 ps                 +5.6 ps (shift, FF)
clocks                   17.7 ps port skew,      18.7 ps port skew,
                         43.9 ps slew            43.5 ps slew
DRC                      0 judged markers        0 judged markers
routing                  0 router violations     0 router violations
electrical               passes                  passes
IR drop VDD, VSS         1.56%, 2.28%            1.40%, 1.46%
synthesized cells        53,169                  53,185
placed cells             61,730                  64,005
cell area                11,660 um2              11,799 um2
wire length              799,671 um              802,375 um
timed endpoints          81,774                  81,794
excepted endpoints       1,618                   1,618
power                    107.6 mW                72.8 mW
=======================  ======================  ======================

Setup lost 20.6 ps against the layout of release 1.0 that release 1.1
kept. The worst path is now the bounded crossing from the fabric's width
register into the core's registered size check
(``u_config_registers.reg_width[3]`` to ``u_config_sync.size_valid``, bounded
to one core period); the gating touches neither end of it. The placed cells grew by 2,275: 14 spare
cells more, the early tap buffers and the gates in place of 14 buffers, and
hold cells, since the root and part feature pairs still run behind their
launching registers at the fast corner and the transform pairs far ahead,
and the flow pads the inputs and read data (2,255 hold cells in all, against
479 in release 1.0's layout).

Equivalence
-----------

equiv proved the routed netlist equal to the synthesized one (19,457
registers, 1,946 macro inputs, 102 outputs). rtl proved it equal to the RTL
except 590 of 60,403 compare points, which rest on 64 random runs of 20,000
cycles (the combiner's ``apply_word`` registers among them), as in the
earlier releases. The macro clock gates are proved as enables.

Faults and mutants
------------------

The faults check caught all five planted faults: the withdrawn macro kept by
the platform script, the gate's enable tied high (``make check-macro-clock``
printed "over the margin") and tied low (bench, run ``workload``), and the
core's fabric reset synchronizer of one stage (S2) and of none (S3), both
caught by ``crossings:reset/fabric_rst_n`` on the synthesized netlist (design
review R11-02). The mutant check caught 27 of 30 and 17 of 20 in control
logic; its six survivors are those of releases 1.0 and 1.1 (verification,
"Mutants"). Coverage was 99.0% of lines and 98.2% of branches.

``make check-macro-clock-mutants`` caught 35 of 36 mutants of the gating
(T9 argued), and ``make eco-mutants`` 21 of the 30 of release 1.1's patch,
one more by an assertion, with eight argued (verification, "Release 1.2").

Views
-----

``make compare-views`` against release 1.1:

- The abstract is equal: 340 pins, 642 obstruction rectangles, no
  difference. ``make check-abstract`` passes.
- The scan chain table lists 19,449 flip-flops in 16 chains of 1,215 or
  1,216; the three flip-flops of release 1.1's patch are added (chain 5,
  positions 795, 802 and 815), and every other moved.
- The timing models of both modes at SS, TT and FF differ in nearly every
  table entry (61,481 of 76,516 at SS in function over 1 ps or 1%), as a new
  layout and clock tree must; the largest differences are 290 ps at the
  corner of ``ahb_hwdata[18]``'s setup table and 286 ps at ``scan_out[10]``'s
  output at 92 fF. The integration notes ("Release 1.2") give the range of
  the change by interface; the stream inputs ask for up to 68 ps more hold at
  the fast corner. Against flat timing of the routed block (``make
  check-timing-model``) all 132 entries are within 5 ps, the worst 4.0 ps.
- The spare cell list holds 574 cells in 41 groups.

The text views are committed in ``views/release-1.2/`` and equal the ones
that signoff-16 built (``rebuilt``, 11 of 11). The large views stay build
outputs of ``make views``; in signoff-16:

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          109,025,888  dfcf2b67d527fce05e72ff79eb61fca90984973f59847dc66c9d29751dc13477
``dpm_scorer.v``            9,388,115    24691dc5ee90f8a2c3888ed5efbec73659fabc1986ce461b48357de3d33ff43a
``dpm_scorer_SS.spef``      62,615,919   443d8864e1c24049fa295c06d559002ef6533de6a39c6e95e28a5035ee892773
``dpm_scorer_TT.spef``      62,615,965   8c5516815481c18b0d608a32c9070f6a07a52ecd5d0f4e7a5f5701db44640f2c
``dpm_scorer_FF.spef``      62,615,967   49b90514c7c1d5edf98e931036f1a37db73525be6f3028156b5bc10ae290b58f
==========================  ===========  ================================================================

The netlist and the three parasitics files equal those of signoff-15 in the
work tree byte for byte. The GDS is written by the flow's stream step with
the build date in its records, as in release 1.0, so its sum changes from
build to build; with the dates set to one value (``scripts/gds_fixed_date.py``)
the GDS of signoff-15 and signoff-16 both give 4badab5ed64ffdc6462c....

What failed or went unchecked
-----------------------------

- The macro clock test-mode bench failed once on the routed netlist
  (above), a fault of the bench.
- The macro clocks miss their lead: the clock tree step's lead report of release 1.2's layout (flow-8) puts the
  root feature pair 19 and 35 ps and the part feature pairs' upper macros 9
  and 13 ps behind their earliest launching registers at the fast corner,
  although the five early taps of that step fed them from nets up to 141 um
  away, and the transform pairs 92 to 113 ps ahead, past the aim's span, since
  the only tree net within their reach is the root's. Hold repair
  pads the inputs and read data.
- The RTL check leaves 590 compare points to random cycles.
- The DRC deck ran on 164 of the die's 816 windows, as in every release.
- The status and overlap benches run on the netlist from random starts only.
- No SoC top level read the views, and no test patterns were made.
