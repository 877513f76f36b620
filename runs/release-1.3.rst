Release 1.3 with the status crossing mended (signoff-33 and signoff-35)
=======================================================================

This record is of release 1.3 as commit 99be2bc: the 1.2 GHz speed grade,
laid out anew from the RTL of 1810891, which mends two faults in what
``STATUS``, ``LAST_COUNT`` and ``LAST_STALLS`` report about stripe ends. The
flow, constraints, outline, pins and macro places are those of 5a57dd4,
whose record is release-1.3-5a57dd4.rst. Release 1.2 was laid out again from
the same mend (release-1.2.rst).

The faults
----------

Both faults were seen in simulation at both rated core clocks (0.833 and
0.909 ns against the fabric's 2.5 ns).

- The status handshake publishes one end at a time and waits for the
  toggle's round trip to the fabric and back, about three fabric cycles.
  Ends queued faster, as by back-to-back minimum core resets that each queue
  an aborted end beat about two fabric cycles apart, waited in a pending
  count of two bits, which wrapped past three and lost four ends at a time.
  The count is now eight bits wide. It wraps only with 256 ends waiting,
  which keeps ``STATUS`` bits 15:8 right modulo 256.
- ``push_end`` and ``push_abort`` in the combiner were not qualified by the
  core reset. A reset whose synchronized level held from the cycle of a
  stripe's end beat made the FIFO drop the beat while ``stripe_done``
  pulsed, so the status crossing counted a stripe that never sent its end
  beat (``STATUS`` up by two for one beat leaving the port). An aborted
  stripe's end beat, due in the cycle after a framing error, did the same.
  Both pushes are now qualified with the reset.

The change is one row of the specification's RTL freeze table. It adds six
flip-flops (19,455 scan flip-flops against 19,449) and no port. Releases 1.0 and
1.1 keep their frozen sources, and with them both faults.

Benches
-------

Two new benches count the end beats at the ports and read the three
registers back to back (verification plan, "Stripe ends"). On the RTL of
9d111eb, before the mend, the burst bench counted 10 ends as 6, 12 as 8, 24
as 16 and 30 as 18 at both periods, and 9 as 5 at 0.909 ns. A burst of 30
loses 12, more than the eight that the first report of the fault gave. The
reset bench counted two stripes for one end beat where the reset held from
the end beat's cycle, for the normal and the aborted end, at both periods.

On the mended RTL (``make check-status-ends``, 1810891):

.. code-block:: text

   STATUS-ENDS: status_end_burst at 833 ps PASS, 0 of 15 cases failed at 833 ps
   STATUS-ENDS: status_end_burst at 909 ps PASS, 0 of 15 cases failed at 909 ps
   STATUS-ENDS: status_end_under_reset at 833 ps PASS, 0 of 13 cases failed at 833 ps
   STATUS-ENDS: status_end_under_reset at 909 ps PASS, 0 of 13 cases failed at 909 ps
   STATUS-ENDS: PASS, 4 runs

``make check-status-ends-faults`` plants each half of the old RTL back into
a copy (``tests/faults/``) and passed: the two-bit count was caught by the
burst bench in 12 cases at 0.833 ns and 13 at 0.909 ns, and the unqualified
pushes by the reset bench where the reset held from the end beat's cycle,
at both periods. Both benches also passed on the routed netlists of both
releases from the layouts of 1810891. The figures of the interface
specification, ``STATUS``, come from ``make status-ends-figures`` on the
mended RTL, with bursts of 4 and 30 at ten fabric phases (verification plan,
"Stripe ends"). Before the release commit, ``make powerup-checks-final`` on
the work tree's routed netlist passed (69, 80 and 56 runs), which showed that
the status release bench's stand-in for the handshake reads the eight-bit
count from the netlist.

The layout
----------

The layout is a new run of release 1.3's flow from synthesis, at 8 threads,
in the work tree, which took about eight minutes. It was judged first by
``signoff run --only slack,electrical`` (only-6: setup +24.4 ps, hold
+6.0 ps, both passed) and recorded by signoff-33, ``signoff run --record
--only bench,size,placement,routing,power,slack,constrained,exceptions,clocks,electrical``
in the work tree at 5607da1:

.. code-block:: text

   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 883 s
   PASS  slack        36 of 36 items passed, 887 s
   PASS  routing      5 of 5 items passed, 1012 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  exceptions   3 of 3 items passed, 2462 s
   PASS  clocks       16 of 16 items passed, 2464 s
   PASS  constrained  19 of 19 items passed, 2464 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_stripe_cycles=85997 synth_cells=54457 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=12037 wire_length_um=8.4185e+05 power_mw=75.148 period_ns=0.833
     setup_slack_ns=0.024376 hold_slack_ns=0.005964 timed_endpoints=81818 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833

``make clock-record`` on signoff-33's parasitics:

=================================================  =====  ======  =======  =====  =========
path                                               slack  launch  capture  skew   pessimism
=================================================  =====  ======  =======  =====  =========
``product_first`` to lane 17 ``sum[23]``           24.4   366.1   326.5    -39.5  11.9
``feature_operand[153]`` to lane 19                25.2   377.1   323.3    -53.8  29.3
``product[14]``
lane 23 ``sum[0]`` to ``tree1[5][24]``             26.6   380.2   324.6    -55.6  11.9
``feature_operand[248]`` to lane 31                27.3   375.4   321.6    -53.9  29.3
``product[14]``
=================================================  =====  ======  =======  =====  =========

The ten worst setup paths are all register paths of the MAC array, and they
lose 39.5 to 56.6 ps between late launch and early capture at SS (4dd7e65:
40.1 to 57.9), 11.9 to 29.3 ps of it given back as common path.
``product_first`` to the lanes' sums, which the speed plan meant to copy,
now holds the worst path. Every macro's lead at FF is within 30 to 60 ps
(34.0 to 50.6 ps; SS 55.2 to 72.8). The layout holds 1,945 hold cells,
723 more than the layout of 4dd7e65 from the same flow: the hold cell count
of this flow moves by that much between two runs whose RTL differs by six
flip-flops, so the count of 1,222 at 4dd7e65 was not a property of the flow
alone.

Power (``make power-split`` on signoff-33): 75.15 mW, macros 59.63 (fixed
49.00, clock pins 8.10, other pins and leakage 2.52), sequential 6.99,
combinational 4.14, clock tree 4.39, leakage 1.99 of it.

The release run
---------------

signoff-35 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
clean clone of 99be2bc with an empty ``build/``, placed beside the locked
files. It built the layout from RTL, equivalence, the feed points and the
views, ran the whole sign-off command of release 1.3 and the project's
checks, and ended with exit status 0 after 2 h 2 min 48 s (CI ran beside its
first 39 minutes). The sign-off command's part ended with

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  lock         2 of 2 items passed, 5 s
   PASS  crossings    9 of 9 items passed, 341 s
   PASS  slack        36 of 36 items passed, 824 s
   PASS  lvs          7 of 7 items passed, 900 s
   PASS  equiv        6 of 6 items passed, 928 s
   PASS  routing      5 of 5 items passed, 1806 s
   PASS  power        4 of 4 items passed, 2327 s
   PASS  ir           2 of 2 items passed, 2818 s
   PASS  clocks       16 of 16 items passed, 3039 s
   PASS  gatesim      24 of 24 items passed, 3201 s
   PASS  drc          3 of 3 items passed, 3317 s
   PASS  mutants      2 of 2 items passed, 3410 s
   PASS  rtl          7 of 7 items passed, 3493 s
   PASS  faults       5 of 5 items passed, 299 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=54457 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=12037 wire_length_um=8.4185e+05 power_mw=75.148 period_ns=0.833
     setup_slack_ns=0.024376 hold_slack_ns=0.005964 timed_endpoints=81818 exceptions=15
     excepted_endpoints=1618 max_delays_ns=0.833
   SIGNOFF PASS dpm_scorer_1_3: 31 passed; not applicable: frozen, antenna, levels

Every project check that followed passed (``checks: PASS``): ``make
power-split``, ``make checks-final`` (SLVT 10.56%, 6,936 of 65,693 cells; the
shift through all 16 chains), the power-up benches on the RTL and the routed
netlist (23, 20 and 14 cases; 69, 80 and 56 runs), ``make eco-mutants`` (30:
21 caught, V6 by an assertion alone, 8 argued; P5 now clears to 8'd255 and
is caught), the five macro clock targets (0 excess edges on every pair; 36
mutants, 35 caught, T9 argued), ``make check-abstract``, ``make
check-timing-model`` (132 entries within 5 ps, the largest difference 1.1 ps
at ``ahb_hrdata[5]``'s late clock-to-output at SS), ``make compare-views``,
the stripe-end benches on the RTL and the routed netlist and their planted
faults, and at the new ratio ``RATIO-1.3: PASS, 10 checks, 82 runs``,
``RATIO-1.3-NETLIST: PASS, 7 checks, 236 runs`` and the mutants (patch: 21
caught, 1 by an assertion, 8 argued; gating: 35 caught, T9 argued,
``RATIO-1.3-MACRO-CLOCK-MUTANTS: PASS, 74 runs``). The rtl check proved
18,870 of 19,463 registers' next states and left 593 of its 60,421 compare
points to 64 random runs of 20,000 cycles (592 at 5a57dd4). IR drop 1.14% on
VDD and 1.49% on VSS; the DRC deck judged no marker on the 164 of 816
windows it ran. Coverage 99.0% of lines and 98.2% of branches; the sign-off
mutants 90% and 85%, with the six survivors of every release (verification
plan, "Mutants"). CI (``.ci/run`` with no HOME) passed in a clean clone of
99be2bc in 38 min 55 s.

signoff-35's routed netlist, DEF and parasitics equal those of the work tree
that signoff-33 timed, byte for byte, and so does the layout picture
``runs/layout.png``. The GDS differs only in its dates.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          109,442,522  f8d6d94aa1d0c02ff6e700adeefab35864db2c3324aca217eec504a1f5ef7b3a
``dpm_scorer.v``            9,628,281    24829c76cb4b169e68c8f0533822e65cf48c57722d89952a1c61b0123432ffce
``dpm_scorer_SS.spef``      64,241,526   1cb321e90e99082f917184fb366741bbe83718cafd9b1a668591cbb4817d0ef8
``dpm_scorer_TT.spef``      64,241,669   29cf1bee7b135eb23520ea73872e51f09fa2dbb284bea281e709e20d874fb518
``dpm_scorer_FF.spef``      64,241,954   ceba12c8561d36075adb2326dbb40a87ec2252c13a303ade70e58f249543385f
==========================  ===========  ================================================================

Against the release of 5a57dd4
------------------------------

=======================  ======================  ======================
figure                   5a57dd4                 99be2bc
                         (signoff-31, -32)       (signoff-33, -35)
=======================  ======================  ======================
setup, SS                +22.4 ps                +24.4 ps
hold, worst              +3.0 ps                 +6.0 ps (shift, FF)
hold cells               1,222                   1,945
macro leads within aim   14 of 14                14 of 14
clocks                   14.2 ps port skew,      16.2 ps port skew,
                         50.9 ps slew, 46.1 ps   38.6 ps slew, 39.2 ps
                         skew                    skew
synthesized cells        54,052                  54,457
placed cells             63,542                  65,693
cell area                11,822 um2              12,037 um2
wire length              775,120 um              841,849 um
timed endpoints          81,794                  81,818
power                    75.50 mW                75.15 mW
IR drop VDD, VSS         1.12%, 1.48%            1.14%, 1.49%
SLVT share               9.18%                   10.56%
port buffers             25 at 24 inputs         66 at 65 inputs
timing models, worst     1.0 ps                  1.1 ps
rtl points left random   592 of 60,403           593 of 60,421
mean core clock arrival  385 ps (SS), 237 (FF)   346 ps (SS), 226 (FF)
=======================  ======================  ======================

The mean clock arrivals are those that the timing models' headers state.

What failed or went unchecked
-----------------------------

- The mend went in as a new layout run, not an ECO on the routed database,
  so every figure of the layout moved. The hold cells rose from 1,222 to
  1,945 and stay far above release 1.0's 479 (tb/pending), and no cause was
  looked for beyond the count.
- The ECO put 66 port buffers at 65 inputs, against 25 at 24 inputs in the
  layout of 4dd7e65: timing repair left that many inputs without a buffer
  within 20 um of the pin. The cause was not looked into. The models agree
  with flat timing within 1.1 ps.
- The benches judge the ports. A mix of two stripes that lasts one copy is
  seen only by the monitor in the status crossing, on the RTL, and the runs
  use one fabric phase (verification plan, "Stripe ends").
- With 256 or more ends waiting, the count stays right modulo 256 but the
  fields show the last end only after the next one. No bench reaches that
  many.
- Releases 1.0 and 1.1 keep both faults and were not signed off again.
