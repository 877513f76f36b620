Release 1.0 (signoff-7)
=======================

Release 1.0 of ``dpm_scorer`` is the routed block built from 6887d66, its
scan netlist, constraints, abstract and timing models, with the integration
notes and the macro map. signoff-7 is ``make signoff SIGNOFF_FLAGS=--release``
run as one command in a clean clone of 547e854 with an empty ``build/``, which
applies the release bars, under which any open item fails. It took 31 min 3 s on 15 cores.
The layout it rebuilt is byte for byte that of signoff-6.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  exceptions   3 of 3 items passed, 984 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=85997 synth_cells=53205 die_area_um2=78318 core_area_um2=77097
     cell_area_um2=11597 wire_length_um=7.9851e+05 power_mw=107.57 period_ns=0.909
     setup_slack_ns=0.051468 hold_slack_ns=0.003591 timed_endpoints=81770 exceptions=15
     excepted_endpoints=1614 max_delays_ns=0.909
   SIGNOFF PASS dpm_scorer: 31 passed; not applicable: frozen, antenna, levels

The same command then passed ``make checks-final``, ``make check-abstract``
and ``make check-timing-model``. The pending list is empty.

Reports
-------

Worst paths at the slow and fast corners, in function (``timing/func``):

.. code-block:: text

   func SS setup:
     Startpoint: u_sequencer.pos_y[7]$_DFFE_PP_
     Endpoint: u_sequencer.root_need[12]$_DFFE_PP_
     Path Group: core_clk
     Path Type: max
                                             1.1035   data arrival time
                                  -0.0250    1.1555   clock uncertainty
                                   0.0248    1.1803   clock reconvergence pessimism
                                  -0.0254    1.1549   library setup time
                                             1.1549   data required time
                                            -1.1035   data arrival time
                                             0.0515   slack (MET)

   func SS hold:
     Startpoint: u_mac_array.tree2[0][18]$_DFF_P_
     Endpoint: u_feature_buffer.g_read[2].transport_data[228]$_DFF_P_
     Path Group: core_clk
     Path Type: min
                                             0.3340   data arrival time
                                   0.0080    0.3206   clock uncertainty
                                  -0.0143    0.3063   clock reconvergence pessimism
                                   0.0106    0.3169   library hold time
                                             0.3169   data required time
                                            -0.3340   data arrival time
                                             0.0171   slack (MET)

   func FF setup:
     Startpoint: detect_tready (input port clocked by core_clk)
     Endpoint: u_combiner.u_fifo.full$_DFF_P_
     Path Group: core_clk
     Path Type: max
                                             0.8362   data arrival time
                                  -0.0250    1.0508   clock uncertainty
                                   0.0000    1.0508   clock reconvergence pessimism
                                  -0.0123    1.0385   library setup time
                                             1.0385   data required time
                                            -0.8362   data arrival time
                                             0.2024   slack (MET)

   func FF hold:
     Startpoint: u_part_in.column[3]$_DFFE_PP_
     Endpoint: u_part_in.write_word[2]$_DFF_P_
     Path Group: core_clk
     Path Type: min
                                             0.2222   data arrival time
                                   0.0080    0.2230   clock uncertainty
                                  -0.0084    0.2146   clock reconvergence pessimism
                                   0.0040    0.2186   library hold time
                                             0.2186   data required time
                                            -0.2222   data arrival time
                                             0.0036   slack (MET)

Static drop (``ir``), with the feed points of ``signoff/power_sources.toml``:

.. code-block:: text

   drop/VDD pass 1.559 % (at most 3), 10.9 mV at _057715_ (186.273, 1.35)
   drop/VSS pass 2.2837 % (at most 3), 16 mV at u_feature_buffer.u_part_pair1.u_upper.u_macro (9.44, 193.344)
   note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the 75 points of power.sources

DRC and LVS (``drc``, ``lvs``):

.. code-block:: text

   drc  gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells pass 0 cells differ between the GDS and the database
   drc  deck pass ran 258 rules
   drc  note: the deck ran on 164 of the die's 816 windows; --seed draws others
   drc  note: 121831 markers lie in 15 rules that stock blocks break too, and are not judged
   lvs  ports pass 0 of 340 ports lack their label on their pin
   lvs  shorts pass 0 shorts
   lvs  opens pass 0 of 65579 nets open
   lvs  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
        and no device was extracted

Hand-off views
--------------

The text views are committed in ``views/`` and equal the ones that signoff-7
built (``rebuilt``, 10 of 10). The large views stay build outputs of ``make
views``; their sizes and SHA-256 sums are:

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
``dpm_scorer.gds``          108,743,438  67a74c06fe04d893adadd045fa1dc21aae684af7700c9a0883ef8ae108313efb
``dpm_scorer.v``            9,105,405    80a893bc5253ec387e4d3fc28128173d84b5a74e91de381b0634797e4b0d4b93
``dpm_scorer_SS.spef``      61,637,608   d98ee5d73ec48a66c609087725637f619bab27eadec0e73111881019fad37559
``dpm_scorer_TT.spef``      61,637,659   d809e6d0d4999b9f55cb521d16ba1e4c4fafcca51bf8d1df069ccbe86661f43a
``dpm_scorer_FF.spef``      61,637,756   a3598e3bf119209dcf123246e7152aeabcd72238f0264df932bc7c2bebdfc87f
==========================  ===========  ================================================================

The GDS holds the filler and decap cells; the netlist is the routed one,
scan chains included.

The GDS sum above is that of one build. The stream writer puts the build date
into the library and structure records, so a rebuild gives another sum for
the same layout: the GDS of a later rebuild from the same inputs (5dfbd1...)
differs from the one above in 1,284 bytes, every one of them in those date
fields, and with the dates set to one fixed value (``scripts/gds_fixed_date.py``)
both give f5dc9e8a.... "Byte for byte" in the records of signoff-6 and
signoff-7 therefore holds for the routed netlist and the parasitics, and for
the GDS up to its dates. Release 1.1 writes its GDS with the fixed date.
signoff-11 rebuilt release 1.0 from a clean clone of 31cf498 and signed it
off again with ``--release`` (SIGNOFF PASS, 31 checks): its netlist and SS
parasitics have the sums above, and its GDS gives f5dc9e8a... with the fixed
date.

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro of the bounding rectangle with
obstructions over the L only, since the kit's technology LEF defines no
overlap layer. ``make check-abstract`` on the release abstract:

.. code-block:: text

   check-abstract: 338 signal pins, 2 supply pins, 642 obstruction rectangles
   check-abstract: PASS

Timing models
-------------

Each Liberty model was compared with flat timing of the routed block at the
same corner, with the parasitics of that corner and the hand-off constraints,
by ``make check-timing-model``: setup and hold of each input group against its
clock, clock to output of each output group (late and early), the clock pins'
and data inputs' capacitance, and the paths between the clocks. Every timing
entry is held to 5 ps and every capacitance to 5%. The SoC keeps 8 ps of hold
uncertainty at each port of the block, and an error of 5 ps leaves most of it
for what it is meant to cover; in setup 5 ps is 0.55% of the core period,
against 25 ps of uncertainty. A positive difference means that the model is
optimistic.

The largest difference at each mode and corner, of 132 comparable entries
in all (``runs/timing_model_1.0.rst`` holds the whole table):

=====  ======  ================  ======================  ==========  ================
mode   corner  ports             check                   difference  at
=====  ======  ================  ======================  ==========  ================
func   SS      ahb outputs       clock to output, late   -1.2 ps     ahb_hrdata[19]
func   TT      ahb outputs       clock to output, early  -0.8 ps     ahb_hrdata[0]
func   FF      ahb outputs       clock to output, late   -0.7 ps     ahb_hrdata[12]
shift  SS      ahb outputs       clock to output, late   -1.2 ps     ahb_hrdata[19]
shift  TT      ahb outputs       clock to output, early  -0.8 ps     ahb_hrdata[0]
shift  FF      ahb outputs       clock to output, late   -0.7 ps     ahb_hrdata[12]
=====  ======  ================  ======================  ==========  ================

Every entry is within the tolerance; the worst is 1.2 ps.

The first models missed this by up to 18.9 ps, for two causes, each fixed
where it arose. The router times the inputs of a gate that switch together as
one event and the sign-off timer one by one, so the views are written with
that off. An AHB input's buffer stood up to 87 um from its pin, over a macro,
and the model lumps such a wire into the pin; the bottom pins now keep to the
gaps between the macro pairs and every input buffer stands beside its pin.

The ``func`` models stand for function, with ``scan_en`` and ``test_mode``
low. The ``shift`` models, with the ``shift`` constraints, time scan shift at
the top, both clocks at 100 MHz from one tester clock. The reset pins, and
``scan_in`` and ``scan_out`` in function, are bounded inside the block as
asynchronous pins, which a Liberty check cannot express, and the paths between
the clocks lie inside the block; the table lists these as not comparable.

CI
--

``.ci/run`` ran with no ``HOME`` in a clean clone of 547e854 and passed in
10 min 31 s (exit 0). It ran the model's and the floorplan check's tests (44
passed), the platform check, the sign-off command's design, bench, mutant and
coverage checks (4 passed; the lock had no lock folder beside that clone to
compare, and said so), synthesis and the flow through placement, the floorplan
and scan check on the placed design (0 failed), equivalence of the synthesized
and placed netlists with the RTL, the early check (4 passed) and ``make
checks`` (56 tests of the check scripts, SLVT share, withdrawn macro, reset
from unknown state on the RTL and the synthesized netlist, shift through all
16 chains), which ended with::

   checks: PASS

Not checked
-----------

- No SoC top level has read the abstract or the models; both were checked
  against the block alone.
- The three SPEF files come from the kit's one RC set, so they differ little.
- The GDS holds filler and decap cells but no metal density fill, since the
  kit's deck has no density rule.
