Macro clock gating
==================

Release 1.2 gates the clock of each of the seven macro pairs. The fourteen
macros take ``core_clk`` on every edge in release 1.1, and the macro model
charges its clock-pin energy on every edge, whatever the chip enable. On the
sign-off workload that is 41.4 mW of the block's 107.6 mW, while each pair's
chip enable is high on 0.6% to 38% of the cycles (18% on average).

Plan
----

Each ``sram_pair`` holds one clock gate, the kit's x4 integrated clock gate
(``ICGx4_ASAP7_75t_R``, 92 fF of load), between ``core_clk`` and the clock pins
of both of its macros (25 fF each). It takes the place of the two macro clock
buffers of release 1.1, so the pair's clock passes one cell after the tap on
the register tree, as before.

========================  ==============================  ======================================
pair                      gate enable                     register that drives it
========================  ==============================  ======================================
part feature pair 0       ``chip_enable[0]``              ``feature_buffer``, address stage
part feature pair 1       ``chip_enable[1]``              ``feature_buffer``, address stage
root feature pair         ``chip_enable[2]``              ``feature_buffer``, address stage
filter pair 0             ``chip_enable[0]``              ``filter_memory``, address stage
filter pair 1             ``chip_enable[1]``              ``filter_memory``, address stage
distance pair 0           ``pair0_enable``                ``distance_transform``, address stage
distance pair 1           ``pair1_enable``                ``distance_transform``, address stage
========================  ==============================  ======================================

The enable is the same register output that drives the macros' ``ce_in``, so
nothing is added between the address stage and the macros. The gate's test
enable is ``scan_en`` or ``test_mode``, so the macros are clocked on every
edge in test mode and in scan shift, as in release 1.1.

Operation
---------

The gate's latch is open while ``core_clk`` is low and closes at the rising
edge. A macro therefore sees a rising edge exactly at the end of each cycle
in which its chip enable register is high, which is the edge at which it
reads or writes in release 1.1. No edge is removed from an access, and none
is given to a cycle without one.

- A read after an idle gap: the address stage sets the chip enable in cycle
  n, the gate passes the edge that ends cycle n, and the read data appear
  after that edge as before. The read stage (``read_done``, then the
  operand register) is unchanged, so the read latency of at most four
  cycles from address register to operand register stays.
- Back-to-back reads: the enable stays high and every edge passes.
- A write from the control port while the array reads: the write and the
  read share the pair's chip enable register (a write takes the cycle, and
  ``write_enable`` selects it), so the edge passes for either.
- Between accesses the macros get no edge, so their read data hold the last
  read word instead of going unknown, as the macro model has it after an
  edge with the chip enable low. The design reads a macro's data only in the
  cycle after a read (``read_done``), so nothing reads the held word.

Reset, power-up and test
------------------------

- The chip enable registers are reset by the core reset, so the macro
  clocks stop from the first edge in reset. The macros' contents do not
  depend on the clock while it is stopped.
- At power-up, before the core reset has acted, a chip enable register may
  hold either value, so a macro may or may not be clocked. Its inputs are
  then those of release 1.1 at the same point, and the contents are loaded
  after reset anyway.
- In test mode and in scan shift the test enable forces every edge through,
  so the macros see the clock as in release 1.1 and the chains shift through
  registers only (the macros are not on the chains).

Timing
------

- The gate's enable is checked against the gate's own clock pin (the
  clock-gating check of the timer). The gate stands next to its pair, where
  the macro clock buffers stood in release 1.1. In release 1.2 it takes the
  register tree at the point that clocks its macros SRAM_CLOCK_LEAD (30 ps)
  ahead of the earlier of their launching registers at the fast corner, with
  its own delay (about 25 ps there) in place of the buffer's. Where no tree
  net within reach is early enough, the pair runs short of the lead as in
  release 1.1 (part feature pair 1 was 3 to 13 ps behind its launching
  registers in signoff-6), and hold repair pads its inputs. From release 1.3
  (68b7b59) the gate stays on the tree while it is built, and the tree
  builder builds the pair's branch early by the insertion delay that the
  clock tree step's copy of the macro view gives the macro's clock pin
  (specification, "Release 1.3"). The enable register launches
  later than the gate closes, by the lead and the gate's delay, which costs
  setup on that one path and eases hold. At the far pairs, whose enable registers stand beside the pair
  (one copy of the address stage at each pair), the path is one register
  to one gate across at most the pair's width.
- The gated macro clocks keep their insertion delay relative to the read
  stage, because the flow picks the feed point on the register tree so that
  the macro clock pin arrives at the same lead as before. The read data
  therefore reach ``read_done``'s registers at the same time as in release
  1.1.
- Hold at the fast corner: the enable path gains the lead as hold margin.
  The macro inputs keep release 1.1's margin through the same lead.

Expected saving
---------------

The macro model's clock-pin energy scales with the edges that reach the pin.
With the workload's chip enable duty (0.9% and 0.6% for the distance pairs,
23% and 25% for the part feature pairs, 2.1% for the root pair, 38% and 38%
for the filter pairs), the fourteen clock pins take 18% of their release 1.1
edges, which would save about 34 mW of the 41.4 mW. The seven gates add their
own clock-pin power, about that of seven flip-flops.

Result
------

On release 1.2's layout (signoff-15) the macros' clock pins draw 7.58 mW,
against 41.43 mW in release 1.1, and the block 72.81 mW against 107.57 mW.
``make check-macro-clock`` counts no edge without an access on any pair, on
the RTL and on the routed netlist, and the pairs are clocked in 0.64% to
38.2% of the workload's cycles. The seven gates draw 0.05 mW. The pairs'
leads at the fast corner are those of the clock tree step's report
(``FLW-0965``, flow-8): the filter pairs reach the aim (25 to 49 ps ahead),
the part feature pairs come within 13 ps of their launching registers through
early taps, the root feature pair runs 19 and 35 ps behind and the transform
pairs 92 to 113 ps ahead, fed from the tree's root, so hold repair pads the
inputs and read data (design review, G-01).
