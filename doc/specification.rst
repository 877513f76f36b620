Tychy-DPM detection scorer: specification
=========================================

The scorer ``dpm_scorer`` evaluates a two-component deformable part model on
the HOG feature maps of one fisheye camera. For every root position of a
stripe it adds the root filter response, the best deformed response of each
part and a bias, compares the score with a threshold and sends the positions
that pass to post-processing. The algorithm follows "FPGA-based Pedestrian
Detection Under Strong Distortions" (section 3, "DPM core"), which in turn
follows the deformable part model of Felzenszwalb et al.

The block is one flat level on ASAP7, clocked at 1.1 GHz (0.909 ns) in the
core domain and 400 MHz in the fabric domain. Ports and registers are
specified in the interface specification (doc/interface.rst). The cycle-timed
reference model in ``model/`` implements this document, and its traces are the
expected results of the testbench.

Function
--------

Maps and stripes
~~~~~~~~~~~~~~~~

The HOG extraction block sends two feature maps of one stripe in raster order:
the part-level map, ``W`` cells wide and ``H`` rows high, and the root-level
map at half resolution, ``Wr = ceil(W/2)`` cells wide and ``Hr = ceil(H/2)``
rows high. ``W`` is 1 to 64 and ``H`` is 1 to 255. A cell holds 32 unsigned
8-bit channels; channels 0 to 30 are the HOG feature and channel 31 is
normally zero.

The model holds two root filters (components 0 and 1) of 6 rows by 10 columns
of root cells and nine part filters of 6 by 6 part cells. Weights are signed
8-bit. A smaller root filter is stored padded with zero weights.

Filter responses
~~~~~~~~~~~~~~~~

Every part-level cell ``(x, y)`` of the stripe is a part position, and every
root-level cell ``(u, v)`` is a root position. Cells outside the map read as
zero, so every position is scored.

.. code-block:: text

   S_p(x, y)  = sum over i in 0..5, j in 0..5, ch in 0..31 of
                F_part(x + j, y + i)[ch] * Wp(p)[i][j][ch]
   S_c(u, v)  = sum over i in 0..5, j in 0..9, ch of
                F_root(u + j, v + i)[ch] * Wr(c)[i][j][ch]
   R = sat16(S >>> shift)

``S`` is exact (at most 29 bits signed). ``shift`` (0 to 15) is one
configured arithmetic shift for both kinds of response, and ``sat16`` clamps to
[-32768, 32767], so root and part responses add on one scale.

Distance transform
~~~~~~~~~~~~~~~~~~

Each part ``p`` has deformation coefficients ``a, b, c, d`` (``a`` and ``c``
unsigned 8-bit, ``b`` and ``d`` signed 8-bit). The transform takes the best
response in a 9 by 9 window around each part position, less the cost of the
displacement:

.. code-block:: text

   cost(dx, dy) = a*dx*dx + b*dx + c*dy*dy + d*dy          dx, dy in -4..4
   D_p(x, y)    = sat16( max over dx, dy with (x+dx, y+dy) inside the stripe
                         of R_p(x+dx, y+dy) - cost(dx, dy) )

It is computed separably, first along each row and then along each column:

.. code-block:: text

   Q_p(x, y) = max over dx, 0 <= x+dx < W, of R_p(x+dx, y) - (a*dx*dx + b*dx)
   D_p(x, y) = sat16( max over dy, 0 <= y+dy < H, of Q_p(x, y+dy) - (c*dy*dy + d*dy) )

``Q`` is kept exact in 17 bits (it lies in [-32768, 33279], since ``dx = 0``
is always a candidate), so the separable form equals the 81-candidate
maximum. The transform evaluates the upper
envelope of the nine cost parabolas of each pass point by point, one candidate
a cycle, and needs no stack of intersections: with only nine candidates a
point, the Felzenszwalb-Huttenlocher envelope would cost a divider and a
stack-pop loop for no saving in cycles. The model checks every ``D`` against
the direct 81-candidate maximum.

Score and detection
~~~~~~~~~~~~~~~~~~~

Part ``p`` has an anchor ``(ax_p, ay_p)`` with ``ax_p`` in 0..15 and ``ay_p``
in 0..6, in part cells from the part-level position ``(2u, 2v)`` of the root
position. A part with ``ay_p = 7`` adds to no score. Each component has a mask of the parts it uses.

.. code-block:: text

   P(u, v, c) = R_c(u, v) + sum over p in mask_c with anchor (2u+ax_p, 2v+ay_p)
                inside the stripe of D_p(2u + ax_p, 2v + ay_p)
   score      = sat16( P(u, v, c) + bias_c )
   detection  if score >= threshold

``P`` is exact in 20 bits (at most ten 16-bit terms). A part whose anchor
falls outside the stripe adds nothing. ``bias_c`` and ``threshold`` are signed
16-bit on the response scale.

Formats
-------

A feature cell arrives in four beats of 64 bits; beat ``k`` carries channels
``8k`` to ``8k+7``, channel ``8k+i`` in bits ``[8i+7:8i]``. A stored cell of
256 bits holds channel ``ch`` in bits ``[8ch+7:8ch]``, for features and
weights alike. The filter memory holds 512 cells, indexed as follows.

=================  ===========================  ============================
cells              content                      order inside the filter
=================  ===========================  ============================
0 to 59            root filter of component 0   ``10*i + j`` (row i, column j)
60 to 119          root filter of component 1   ``10*i + j``
120 + 36p to       part filter p, p = 0..8      ``6*i + j``
155 + 36p
444 to 511         unused                       
=================  ===========================  ============================

The detection beat and the end-of-stripe beat are given in the interface
specification.

Configuration
-------------

The configuration registers live in the fabric domain. A start copies all of
them into shadow registers in the core in the cycle that accepts it, and the
stripe runs on the shadow copy only. The copy is: ``W``, ``H``, ``level``,
``shift``, ``threshold``, ``bias_0``, ``bias_1``, ``mask_0``, ``mask_1``, and
for each part ``ax, ay, a, b, c, d``.

The core accepts a start or a filter commit only in a cycle in which it is out
of reset, the sequencer is idle and the detection FIFO is empty. A start is
also refused if ``W`` is 0 or over 64 or ``H`` is 0. A commit writes the
staging cell into filter cell ``index`` (0 to 511) in the accepting cycle.

Memories
--------

Every memory is a pair of ``fakeram_256x128`` macros with shared address and
control, read side by side as one 256-bit word (the lower macro holds bits
127:0). Fourteen macros form seven pairs.

=======================  ==========================  ===========================
pair                     content                     word of an element
=======================  ==========================  ===========================
part feature pair k      part cells of column        ``32*(r mod 6) + c/2``
(k = 0, 1)               parity k, six rows          for cell ``(c, r)``, c mod 2 = k
root feature pair        root cells, six rows        ``32*(r mod 6) + c``
filter pair k            filter cells f with         ``f/2``
                         f mod 2 = k
transform pair k         ``Q`` of eight rows, rows   ``64*(y mod 4) + x``
(k = 0, 1)               with ``(y mod 8)/4 = k``    for ``(x, y)``
=======================  ==========================  ===========================

A transform word holds ``Q_p`` of one position for the nine parts, part ``p``
in bits ``[17p+16:17p]``; bits 255:153 are written as zero. The open partial
scores ``P`` are kept in flip-flops, not in the transform's spare bits: six
root rows of 32 positions and two components, 20 bits each (7,680 flops). A
store in the spare bits would need a read-modify-write through a macro with a
three-cycle read, in a pair that the column pass already reads eight times in
nine cycles.

Schedule
--------

Time is counted in core cycles. The cycle in which a start is accepted is
``S``; cycle 0 of the stripe is ``S + 1``, the first cycle in which the
stream inputs may accept a beat. Every rule below is evaluated on the values
that registers hold at the start of the cycle, so that an event in cycle ``t``
is seen in cycle ``t + 1``.

Slots
~~~~~

The sequencer issues one slot a cycle at most. A slot reads one feature cell
and one filter cell, and at ``NUM_MACS = 32`` feeds all 32 channels of the
cell to the array. A slot whose feature cell lies outside the map reads no
feature pair and feeds zero features. Positions are taken in raster order,
``y`` from 0 to ``H - 1`` and ``x`` from 0 to ``W - 1``. Each position issues

1. the nine part filters in order ``p = 0..8``, each as 36 slots over its
   cells in the order ``6*i + j`` (feature cell ``(x + j, y + i)``);
2. then, if ``x`` and ``y`` are both even, the two root filters ``c = 0, 1``,
   each as 60 slots in the order ``10*i + j`` (root cell
   ``(x/2 + j, y/2 + i)``).

A position therefore takes 324 slots, or 444 at a root position. A slot
issued in cycle ``t`` holds its addresses in the pairs' address registers in
cycle ``t + 1`` and its operands in the array's operand registers in cycle
``t + 5``. The response of a filter whose last slot was issued in cycle ``t``
is in the response register in cycle ``t + 12``.

Stream inputs
~~~~~~~~~~~~~

Each input has a mode (idle, seek or active), a beat counter ``b``, a column
``c`` and a row ``r``, an assembly register for beats 0 to 2 and a one-cell
staging register ``S``.

- ``tready`` in cycle ``t`` is 1 when the mode is seek or active and not
  (``b = 3`` and ``S`` full). It depends on registers only.
- A start puts both inputs into seek at the end of cycle ``S``. In seek a beat
  with ``tuser = 0`` is accepted and discarded. A beat with ``tuser = 1``
  starts the stripe as beat 0 of cell ``(0, 0)`` and the mode becomes active.
- When beat 3 of a cell is accepted, the cell moves into ``S`` at the end of
  that cycle, and ``b``, ``c`` and ``r`` advance. After beat 3 of the last
  cell (``Wm*Hm`` cells, with ``Wm, Hm`` the map's size) the mode becomes idle.
- A framing error is a beat accepted in active mode with ``tuser = 1``, or with
  ``tlast`` different from (``b = 3`` and ``c = Wm - 1``), or, in seek, a beat
  with ``tuser = 1`` and ``tlast = 1``. The beat is discarded, the input
  becomes idle and the stripe is aborted.
- A full ``S`` is written to its pair in the first cycle in which its row is
  free. Part row ``r`` is free once all slots of part rows up to ``r - 6``
  have been issued (rows done at least ``r - 5``). Root row ``r`` is free once
  all slots of part rows up to ``2r - 12`` have been issued (rows done at least
  ``2r - 11``). ``S`` is empty from the next cycle.
- A write issued in cycle ``t`` is visible to a slot issued in cycle ``t + 1``
  or later.

Stalls
~~~~~~

In each cycle the sequencer issues its next slot unless one of these holds:

1. The slot is the first of position ``(x, y)`` and fewer part cells have
   been written than ``min(y+5, H-1)*W + min(x+5, W-1) + 1``.
2. The slot is the first of position ``(x, y)`` with ``x`` and ``y`` both
   even and fewer root cells have been written than
   ``min(y/2+5, Hr-1)*Wr + min(x/2+9, Wr-1) + 1``.
3. The slot is the first of position ``(x, y)`` with ``x`` and ``y`` both
   even and fewer than ``y/2 - 5`` root rows have been swept, so that the
   partial scores of root row ``y/2 - 6`` still hold their slot in the store.
4. A stream write is issued in this cycle to a pair that the slot reads. The
   write goes first.

A stalled cycle at or after cycle 0 and before the last slot counts in the
stall counter. The sequencer is the only place where the array waits; the
transform, the combiner and the stream inputs never hold it otherwise.

Distance transform
~~~~~~~~~~~~~~~~~~

The transform keeps the nine part responses of the last nine positions of the
current row in a window and works in jobs, one for each step ``s`` of a row.
Step ``s < W`` starts in the cycle in which the response of part 8 of
position ``(s, y)`` is in the response register. Steps ``W`` to ``W + 3`` of
the row follow back to back once the transform is free. When ``(W - 1, y)`` is
a root position, step ``W`` also waits for the cycle in which the root
response of component 1 of that position is in the response register, because
the last steps can add to that position's own entry. A job of step ``s``:

1. shifts ``R(s, y)`` into the window (nothing for ``s >= W``);
2. for output column ``o = s - 4``, if ``0 <= o < W``, computes ``Q(o, y)``
   for all nine parts over the window, one candidate a cycle (phase A);
3. computes ``D(o, r)`` for the output rows ``r`` of the row: ``r = y - 4``
   if ``4 <= y < H - 1``; all of ``max(0, y-4) .. y`` if ``y = H - 1``; none
   otherwise. Each is a column pass over ``Q(o, r+dy)`` (phase B), reading
   the rows below ``y`` from the transform pairs;
4. adds each ``D_p(o, r)`` into the partial score of root position
   ``((o - ax_p)/2, (r - ay_p)/2)`` for each component whose mask holds
   ``p``, where both differences are even, not negative and inside the root
   map (phase C, one part a cycle);
5. writes ``Q(o, y)`` over ``Q(o, y - 8)`` in the transform pairs.

A job has ``k`` output rows, counted as above when ``0 <= o < W`` and zero
otherwise. It occupies the transform for ``9*(k + 1)`` cycles from its start
``J``, and a sweep item processed in cycle ``J + 9*(k + 1) + 24`` or later sees
all of its additions. The next step's job starts when the transform is free.
A step below ``W`` always finds it free: outside the last row a job takes at
most 18 cycles, so the five jobs at the end of a row take at most 90, while
positions lie at least 261 slots apart; in the last row a job takes up to 54
cycles, which is still less than the 261 slots to the next position, and the
four extra steps of the last row have no successor.

Partial scores and sweep
~~~~~~~~~~~~~~~~~~~~~~~~

The root response of component ``c`` at ``(u, v)`` is written into the
partial-score store as ``P`` while it is in the response register. No part
adds to that entry before, because ``D`` of row ``2v`` is computed four part
rows later. Root row ``v`` is closed in cycle ``J + 9*(k + 1) + 24`` of the
job that computes ``D(W - 1, min(2v + 6, H - 1))``, ``J`` being its start and
``k`` its output rows. Its sweep starts in that cycle, or in the cycle after
the sweep of row ``v - 1`` ends, whichever is later.

A sweep takes one item a cycle, in the order ``u = 0..Wr-1`` and, for each
``u``, component 0 then 1. It computes the item's score. An item that does
not pass takes its cycle and moves on. An item that passes is pushed into the
detection FIFO at the end of the cycle, if the FIFO is not full at the start
of the cycle; otherwise the sweep waits on that item. The row counts as swept
at the end of the cycle of its last item.

This rule, which reserves FIFO space only when a root row closes, replaces a
credit taken at issue. Back-pressure then reaches the array only through
stall 3, when a sweep has not finished two part rows after its close.

End of stripe and abort
~~~~~~~~~~~~~~~~~~~~~~~

In the cycle after the sweep of root row ``Hr - 1`` ends, the end-of-stripe
beat is pushed if the FIFO is not full, or in the first cycle after that in
which it is not. The sequencer is idle from the cycle after the push.

A framing error in cycle ``t`` aborts the stripe in cycle ``t + 1``: no slot
is issued from cycle ``t + 1``, no cycle from ``t + 1`` on counts in the stall
counter, both inputs are idle, and the array, the transform and the combiner
drop every result of the stripe that has not reached the FIFO. The
end-of-stripe beat, marked as aborted, is pushed in cycle ``t + 1`` or in the
first cycle after it in which the FIFO is not full. Detections already in the
FIFO leave first.

Detection FIFO and output
~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 8 beats. ``detect_tvalid`` is 1 while it is not empty and
``detect_tdata`` is its oldest beat, both from registers. A beat pushed in
cycle ``t`` can leave in cycle ``t + 1`` at the earliest. A beat leaves in a
cycle with ``detect_tvalid`` and ``detect_tready`` both 1; a pop does not free
space for a push in the same cycle. The trace records each beat with the
cycle in which it leaves, counted from cycle 0 of its stripe.

Throughput
~~~~~~~~~~

At ``NUM_MACS = 32`` a stripe of ``H`` rows of ``W`` cells issues
``324*W*H + 120*Wr*Hr`` slots: 84,960 for the workload (``W = 20, H = 12``).
On top of that come

- the fill: position ``(0, 0)`` needs 106 part cells, which arrive in 424
  cycles at one beat a cycle;
- write stalls, at most one for each cell written while the array runs, and
  row-start stalls while rows 6 to 11 are written after the row that they
  replace (about 20 cycles each);
- the drain after the last slot: 12 cycles to the response, five jobs of the
  last row of 54 cycles each plus 24, then the sweeps of the root rows that
  the last row closes and the end-of-stripe beat.

The reference model's count for the workload, from its first accepted beat to
the end-of-stripe beat leaving, is given in the table of results in the
README, against the bound of 87,000. For the other MAC counts the bound is their slot count plus the same
2,000-cycle allowance, with the slot counts below.

MAC count
~~~~~~~~~

The model covers ``NUM_MACS`` of 24, 32 and 40. The array takes ``G = NUM_MACS / 8`` groups of 8
channels a slot, and a channel gearbox in the operand stage packs the groups of
consecutive cells of one filter, so that a filter of ``n`` cells takes
``ceil(4n/G)`` slots and slot ``j`` takes groups ``G*j`` to ``G*j + G - 1``.

- At 24 a part filter takes 48 slots and a root filter 80. Slot ``j`` reads
  cell ``floor((3j + 2)/4)`` when it differs from the cell read by slot
  ``j - 1``.
- At 32 a slot reads one cell and the gearbox passes it unchanged.
- At 40 a part filter takes 29 slots, and slot ``j`` reads the cells from
  ``floor(5j/4)`` to ``floor((5j + 4)/4)`` not read before it, at most two,
  which lie in different pairs of both the part map and the filter memory.
  Root filters stay at 60 slots of one cell, since the root map has one pair.

The responses do not depend on ``NUM_MACS``. The slot counts change the cycle
of every detection, so the model writes a trace for each value.

Sizing decision
~~~~~~~~~~~~~~~

``NUM_MACS`` is 32, and the RTL is built for that value alone. The array
refuses any other value at elaboration with a message, so the gearbox for 24
and 40 is not part of the design. The first synthesis (synthesis-1) gave
53,254 cells at 32 MACs, 6.5% over the planned 50,000. By the array's cells
per lane, 24 MACs would come to about 50,600 cells before its gearbox, whose
operand residue registers and lane multiplexers take back most of that gap,
while 24 MACs take the workload from 85,997 to 114,226 cycles, a third less
throughput, against the bound of 87,000 that is stated at 32.

Read path
---------

A filter or feature read takes four cycles from the address register to the
operand register, each a register stage:

===========  ==========================================  =================
cycle        register                                    placed
===========  ==========================================  =================
``t + 1``    address, one copy for each pair             at the pair's pins
``t + 2``    macro output (``rd_out``)                   inside the macro
``t + 3``    read data                                   at the pair's pins
``t + 4``    transport                                   near the array
``t + 5``    operand (pair selected, gearbox)            in the array
===========  ==========================================  =================

A read-data register loads only in the cycle after its pair was read. The
macro drives unknown data on ``rd_out`` after a clocked cycle without a read,
and from release 1.2 on it gets no edge without an access and holds its last
word, which nothing reads. No multicycle path is needed. Concurrent assertions in the RTL check that a
slot's operands reach the operand registers four cycles after its addresses
reach the address registers, and that a response follows the filter's last
slot by exactly 12 cycles; every run of the testbench evaluates them.

Clocks and resets
-----------------

``core_clk`` runs everything except the AHB-Lite slave and the configuration
and staging registers, which run on ``fabric_clk``. The clocks are
asynchronous. Each domain gates its clock by enable groups through the
``clock_gate`` wrapper, whose test enable is ``scan_en``, and every gate's
enable includes its domain's reset.

From release 1.2 on, each macro pair has its own clock gate in ``sram_pair``
(macro clock gating, doc/macro_clock_gating.rst). Its enable is the pair's
chip enable register alone, since the macros have no reset and need no edge
while the core is in reset, and its test enable is ``scan_en`` or
``test_mode``, so that the macros see every edge in test mode and in scan
shift.

Each reset pin is synchronized in its own domain by a ``reset_synchronizer``
of two plain flip-flops, which synchronizes both assertion and release, so
that no register and no clock-gate enable sees the pin's edge directly. A
reset pin must therefore be held low for at least three cycles of its running
clock. In ``test_mode`` the second flop takes the pin directly, so the
internal reset follows the pin one edge later and the pin reaches no other
register. Control registers
use synchronous reset. Data registers whose contents are qualified by a valid
bit or a handshake (operands, read data, the staging cell, the partial-score
store, FIFO entries, synchronizer stages) and the core's handshake responders
have none, and neither have the macros.

A core reset alone
  stops the stripe, empties the pipeline and the detection FIFO, and holds
  ``part_tready``, ``root_tready`` and ``detect_tvalid`` low. The fabric
  registers and the memory contents are kept. A request that reaches the core
  while it is in reset is refused. In the first cycle out of reset the core
  pushes an aborted end-of-stripe beat with a count of zero.

A fabric reset alone
  returns the configuration registers to their defaults and lets a running
  stripe finish on the shadow copy. While the fabric logic is in reset,
  including the synchronizer's release cycles, every selected transfer gets
  the two-cycle ERROR response. While a start or commit request is
  outstanding, the configuration and staging registers stay unchanged until
  the core's acknowledge has fallen, so that the core never copies a register
  that is being reset.

The cycles from each reset pin to each port are tabulated in the interface
specification.

Crossings
---------

====================  =============================================  ===========
crossing              scheme                                         direction
====================  =============================================  ===========
``config_sync``       four-phase request and acknowledge for start;  both
                      configuration kept by the held transfer
``filter_load_sync``  four-phase request and acknowledge for         both
                      commit; staging cell and index held stable
``status_sync``       levels (busy, in reset) through two-flop       core to
                      synchronizers; a stripe-end toggle that        fabric
                      qualifies held counts and flags
====================  =============================================  ===========

The request is a register in the fabric domain; the acknowledge and a verdict
bit are registers in the core domain. The core's responder is never held in
reset: its acknowledge follows the synchronized request, and on a rising
request it sets the verdict to accept or refuse in the same cycle. The verdict
is stable before the acknowledge rises and until the request falls. The data
that a request carries is stable from before the request rises until after
the acknowledge falls, because the AHB-Lite transfer that raised it is held,
and writes to those registers wait.

The start's size check (``W`` from 1 to 64, ``H`` not 0) is taken by a core
register, ``size_valid``, at every core edge while the synchronized request
is low, and held while it is high. At the edge where the synchronized request
rises, the stripe register has been stable for at least two fabric cycles, so
the registered check equals a check made in the accepting cycle, and the
verdict and the start pulse depend on core registers alone. A fabric reset
that withdraws the request clears the stripe register no earlier than two
fabric cycles after the request rose, which within the clock periods of the
interface specification is after the core has decided.
A concurrent assertion in the RTL checks, in every run of the testbench, that
the registered check equals the stripe register's check at the accepting edge.

Each crossing is bounded by ``set_max_delay`` of one core period, with no hold
check, on the registers that receive it and on no others.

=================  ===================================================  ===========
registers          crossing                                             clock
=================  ===================================================  ===========
synchronizers      first stages: requests, acknowledges, verdicts,      either
                   busy, core reset, the stripe-end toggle and its
                   echo
``size_valid``     the stripe register's size                           core
``cfg_*``          the configuration, copied on an accepted start       core
filter memory      write data, address and enables, from the staging    core
                   cell and index on an accepted commit
``status_*``       held counts and flags of the last stripe end         fabric
=================  ===================================================  ===========

Any other path between the clocks is timed as an ordinary path. In function,
the lockup latch of each scan chain still passes fabric data into the scan
input of the first core flip-flop behind it, and that hop is bounded alike.

Scan
----

Every functional flip-flop is a scan flip-flop (``SDFH``), in 16 chains
whose lengths lie within 2% of their mean, and no functional flip-flop has an
asynchronous clear. Release 1.1 added three functional flip-flops outside the
chains, which release 1.2, laid out anew, puts on them. The spare flip-flops
(``DFFASRHQNx1``, the kit's only flip-flop with a clear, its set and clear tied
off) stay outside the chains: their inputs are tied until a metal-only change
uses one, and a chain through them would have to be cut and restitched by that
change. The flow swaps the flip-flops after the floorplan and stitches the chains by
location after the first global placement. Once the clock tree is built,
every chain is ordered again so that flip-flops under one clock leaf, and
leaves under one clock gate, follow each other, because a hop between clock
gates whose branches arrive apart needs hold repair. The scan ports keep
their chains. A chain that passes from the
fabric domain into the core domain does so once, through a ``DLLx1`` lockup
latch clocked by ``fabric_clk`` and transparent while it is low. No chain ends
on the first stage of a synchronizer. In ``shift`` both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1, and both resets are inactive.

Floorplan
---------

The outline is a rectangle of aspect 1.4:1 with its upper-right quarter
removed for the HOG block. It was fixed at RTL freeze from the frozen netlist
(ced6ee7): with 10,889 um2 of cells, every flop counted at its scan twin's
area, and the macro area ``A_macro = 14 * 16.72 * 84.0 = 19,662.7 um2``, the
L's area at a starting utilization of 52% is ``L = (A_cell + A_macro) / 0.52``
and the bounding rectangle is ``sqrt(4/3 * L / 1.4)`` high, rounded to two rows
(0.54 um), and 1.4 times that wide, rounded to two sites (0.108 um). The
hand-off outline is therefore 331.128 by 236.520 um with the notch corner at
(165.564, 118.260) um, 58,739 um2 of L. These figures stand in the flow's
settings, and the floorplan check fails on any other die.

The macros stand in seven slots, one pair a slot, along the outer edges of the
L. Every macro stands upright, 84 um tall, with its pins on a vertical edge
facing the core, and the two macros of a pair stand side by side with a 5 um
channel, 38.4 um wide in all. The pins of ``fakeram_256x128`` are 24 nm
squares on M4 along one long edge, inside an M4 obstruction over the whole
macro, and the router enters them only along a horizontal M4 track. A macro
turned to lie along a horizontal edge leaves its pins on no such track, and
in the first routed layout none of the 2,033 pins of the eight turned macros
had an access point, so the plan's pairs lying two deep along the bottom and
top edges could not be kept.

================================  ===========================  ===========
slot                              pair                         pins face
================================  ===========================  ===========
bottom edge, left                 transform pair 1             left
bottom edge, under the elbow      filter pair 0                right
bottom edge, right                filter pair 1                left
right edge of the lower leg       root feature pair            left
left edge, lower                  transform pair 0             right
left edge, upper                  part feature pair 1          right
top edge of the upper leg         part feature pair 0          right
================================  ===========================  ===========

The bottom row keeps the filter pairs below the array, with filter pair 0
under the elbow, and the slots are spaced evenly between the edge columns by
the floorplan script. Each orientation is the one of those facing the core
that brings the read-data pins nearest the elbow.

The array lies at the elbow of the L, just inside the notch corner. The part
stream pins are on the notch's vertical edge and the root stream pins on its
horizontal edge, 96 nm inside the die because the router treats the notch as
an obstruction; the AHB-Lite port, the detection port, clocks, resets and
test pins are on the bottom edge. Signals use M1 to M7.

The power grid has M1 and M2 rails, straps on M5 and M6, M7 straps that join
M6 to M8, and a mesh on M8 and M9, fed at points on M9 that stand for the
SoC's bumps. The vertical M5 straps reach the macros' M4 supply pins, which
run across the short side of every upright macro. The static drop on each rail stays within 3% of VDD with
every macro drawing 3.5 mW.

Budgets
-------

==========================  =================================================
item                        budget
==========================  =================================================
core clock                  0.833 ns (release 1.3) or 0.909 ns (releases 1.0
                            to 1.2) at SS 0.63 V 100 C, 25 ps setup and 8 ps
                            hold uncertainty, 5% OCV on cells and nets
fabric clock                2.5 ns, 75 ps setup uncertainty
stage depth                 about 575 ps of logic and wire at SS at 0.833 ns,
                            650 ps at 0.909 ns
SRAM                        218 ps clock to output, 50 ps setup and hold,
                            typical view only, so 10% derate
hold buffers                2,000 to 4,000, most of them on the macros'
                            inputs unless their clock comes earlier
port delays                 feature streams 320 ps, detections 500 ps,
                            AHB-Lite 1.25 ns
cells                       about 50,000 at ``NUM_MACS = 32``, at most 100,000
SLVT                        at most 28% of cells
IR drop                     3% of VDD on each rail
==========================  =================================================

The stage depth at 0.833 ns is that at 0.909 ns less the 76 ps by which the
period is shorter, since the uncertainty, the flip-flops and the clock tree
take the same time at either period.

Each SRAM pair is clocked through its clock gate (in release 1.0 and 1.1, a
buffer for each SRAM), fed from the register tree so that the macros run
about 30 ps ahead of their earliest launching register at the fast corner, where its 50 ps input hold binds, and at most about 30 ps
more, since its read data then reaches the registers behind it that much
earlier.

RTL freeze
----------

The RTL was frozen at commit ced6ee7. A later change to it needs a reason
from a report, a review finding or a failing test, and the same review as a
change of the plan.

=================  ===========================================================
change             reason
=================  ===========================================================
``config_sync``,   Power-up findings O-01 and O-02 of the design review,
``status_sync``,   which release 1.0 answered with two rules for the SoC. A
``dpm_scorer``     third reset synchronizer brings ``fabric_rst_n`` to the
                   core clock. While the core sees both resets, it clears the
                   status handshake's pending count and a flag that keeps
                   starts refused until ``fabric_rst_n`` is seen high, and the
                   registered size check falls with that flag. Made as the
                   ECO of release 1.1 (patch ``eco/rtl.patch``); ports and
                   their cycles are unchanged. Release 1.2 carries the patch
                   in ``rtl/``.
``sram_pair``,     Design review R11-03: the power report of release 1.1
``feature_``       charged 41.4 mW of its 107.6 mW to the macros' clock pins,
``buffer``,        which took every edge while each pair was accessed on 0.6%
``filter_``        to 38% of the workload's cycles. Each pair's clock passes
``memory``,        a clock gate enabled by the register that drives its chip
``distance_``      enable, forced on by ``scan_en`` or ``test_mode`` (macro
``transform``,     clock gating plan and its review, G-01 to G-04). Release
``dpm_scorer``     1.2; ports, their cycles and the read latency are
                   unchanged.
``config_sync``    The start's decision read the fabric's width and height
                   through a combinational size check, so the start pulse and
                   every register that it loads received the crossing. On the
                   signoff-5 layout the bound from ``fabric_clk`` to
                   ``core_clk`` covered 8,836 endpoints, 7,872 of them in the
                   combiner's partial-score store. The size check is now a
                   core register, the bound reaches only the receiving
                   registers (720 endpoints after synthesis), and the cycles
                   at the ports are unchanged.
``status_sync``,   Two faults in the count of stripes ended, seen in
``combiner``       simulation at both rated clocks. Ten or more ends queued
                   faster than the status handshake's round trip wrapped its
                   two-bit pending count and lost four, and a core reset
                   holding in the cycle of a stripe's end beat dropped the
                   beat but counted the stripe. The pending count is eight
                   bits wide, and the end and abort pushes are qualified by
                   the core reset. Releases 1.2 and 1.3. Ports and their
                   cycles are unchanged.
=================  ===========================================================

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed block of release 1.0. The
frozen RTL, constraints and flow scripts stay as release 1.0 has them, so
that ``make`` still builds release 1.0's database. The RTL and constraint
changes are patches (``eco/rtl.patch``, ``eco/constraints.patch``) that
``make`` applies to a copy, which synthesis takes with release 1.0's own
script and settings. A script (``scripts/eco_patch.py``) compares the new
netlist with the routed netlist of release 1.0 by random simulation: the
registers whose next state differs must be exactly those that the patch plans
(``eco/registers.txt``). Their fan-in cones are copied from the new netlist
down to nets that the routed netlist already carries, and the gates that only
the old cones used are removed. The ECO stage (``eco/functional.tcl``)
applies that edit to release 1.0's routed database, adds the spare cells
(``eco/spare_cells.tcl``), legalizes the new cells with every other cell
locked, and routes again only the nets that it touched. Release 1.0's repair
rounds and final steps follow unchanged.

Release 1.2
-----------

Release 1.2 is laid out anew from ``rtl/``, which carries release 1.1's patch
and the macro clock gates ("RTL freeze"), with the outline, pins and macro
places of release 1.1. Release 1.0's RTL, constraints, flow and design file
are frozen in ``releases/1.0/``, from which ``make`` still builds releases 1.0
and 1.1.

Each pair's clock gate takes the place of the two macro clock buffers of
release 1.1 at the pair's pin edge. Before the clock tree is built its clock
pin is taken off the tree, and after it the gate is fed from the tree net
that clocks its later macro 30 ps ahead of their earliest launching register
at the fast corner, counting the gate's own 50 ps there. A pair that no tree
net within 60 um clocks early enough takes an earlier net up to 150 um away
through a clock buffer of its own at that net. The gates are placed on their
LVT twin, which the simulation models lack, so the RTL names the RVT cell.

The spare cell groups of release 1.1 are placed after placement, in the free
sites of the legalized design, and stay off the chains, which now hold every
functional flip-flop.

Speed plan for release 1.3
--------------------------

Release 1.3 is to run the core clock at 0.833 ns (1.2 GHz) at SS 0.63 V 100 C
with 5% OCV, with the function, cycle timing, outline, pins and macro places of
release 1.2. The plan starts from a trial, called trial-1.3-a below: release
1.2's sources at f536fe7 with only the core period changed to 833 ps (in the
functional constraints and the design file), laid out by the unchanged flow,
then timed by ``signoff run --only slack,electrical,clocks``.

Setup endpoints under 76 ps of slack at SS in trial-1.3-a, by class
(``scripts/path_classes.tcl`` and ``scripts/path_classes.py``):

==========================  ====================  ==========================
class                       placement, ideal      after the clock tree and
                            clocks: count, worst  its repair: count, worst
==========================  ====================  ==========================
operand to product          58, +44.3 ps          125, +7.7 ps
``product_first`` to sum    35, +46.0 ps          109, +3.5 ps
lane sum to adder tree      24, +47.7 ps          26, +8.4 ps
stream inputs to the        0                     52, 5 failing,
input stage                                       -22.8 ps
distance transform          11, +37.9 ps          62, +0.3 ps
sequencer                   12, +56.4 ps          54, +14.6 ps
``detect_tready`` to        1, +73.6 ps           9, 1 failing, -0.5 ps
combiner
other                       19, +60.2 ps          136, +14.6 ps
==========================  ====================  ==========================

The failing stream input paths end at the enables of the input stage's clock
gates (``root_tvalid`` to ``u_root_in.g_beat[2].u_beat_gate``), whose clock
pins sit early on the tree, so the gating check loses that insertion delay
from the 513 ps that the 320 ps budget leaves. Global routing repaired both
classes (worst setup +7.4 ps, hold +5.1 ps in the flow's own timing, with
3,054 hold buffers placed in all stages).

The routed trial met setup and hold in sign-off's timing at 0.833 ns
(trial-1.3-a, ``slack``, ``electrical`` and ``clocks`` passed): worst setup
+18.4 ps (func, SS), worst hold +6.3 ps (FF), clock skew 36 ps, port skew
14 ps, clock slew 43 ps. The RTL of release 1.2 therefore needs no change for
the period, and no change is planned. The plan fixes each class at its cause
in the layout:

* The gated branches of the MAC array (``u_operand_gate``, each lane's
  ``u_product_gate`` and ``u_sum_gate``, the tree gates) are built by the clock
  tree step as balanced branches, in place of the 54 ps of imbalance that
  release 1.2 lost on its worst path.
* ``product_first`` is copied by the layout where it fans out to the 32 lanes'
  accumulators, since one flip-flop drives 768 loads there.
* The input stage's clock gates are placed next to the stream input pins, so
  that ``root_tvalid`` and ``part_tvalid`` reach their enables through one gate.
  Clocking the gates later would delay every register behind them.
* Each macro pair's clock gate is built by the clock tree step to the aim of
  the Budgets section (30 ps ahead of the earliest launching register at FF,
  at most about 30 ps more), not fed from a finished register tree. Done
  from 68b7b59 by an insertion delay in the clock tree step's copy of the
  macro view (Release 1.3, below).
* The distance transform, the sequencer and ``detect_tready`` are left to
  timing repair, which closed them in the trial.
* Hold repair is judged against release 1.0's 479 cells once the branches are
  balanced.

Release 1.3
-----------

Release 1.3 is release 1.2 at a core clock of 0.833 ns (1.2 GHz), laid out
anew from ``rtl/`` with the outline, notch, pins, pin order, layers, grid and
macro places of release 1.2. The RTL is release 1.2's, and the RTL freeze
table has no new row. The functional constraints give the core clock 833 ps
and bound the crossings, the lockup latches, the reset pins and the scan
ports by the same 833 ps; every other figure is release 1.2's. Release 1.2's
RTL, constraints, flow, spare cell script and design file are frozen in
``releases/1.2/``, from which ``make signoff-1.2`` builds it.

The clock tree is built with a skew bound of 15 ps in place of 30, so that
the tree builder balances the gated branches and spends no skew on timing
(design review R12-01). The macro clock gates stay on the tree while it is
built, each beside its pair, and the tree builder builds each pair's branch
to the lead of the Budgets: the clock tree step reads a copy of the macro's
Liberty view whose clock pin carries an insertion delay of 90 ps (a
``min_clock_tree_path`` and a ``max_clock_tree_path`` group), which the
builder balances against the registers at the slow corner and which timing
does not read. 90 ps at the slow corner gave every macro a lead of 35 to
59 ps at the fast corner in the layout of f7b456c (trial-1.3-c.rst and the
release record). The taps on the finished register tree of release 1.2 are
gone. Every other step reads the kit's view, since with the insertion delay
repair takes the macros for hardened blocks, and the timing repair after the
tree runs at the start of global routing for the same reason. The input
stage's clock gates stay where placement puts them, since timing repair
closes the stream inputs after the clock tree. ``product_first`` is not
copied, because its class met after the clock tree and its repair in the
trial.

Clock gates whose registers pass data to each other through at most two
cells (``best`` to ``row_word``, ``read_data`` to ``transport_data``, the
beat registers to ``write_data``) are fed by a clock buffer of their own,
placed at their centre before the tree is built, so that their branches share
the tree down to it and hold on those paths does not pay for the OCV of two
branches that part near the root. Two gates are linked when at least 16
registers link them, they stand within 40 um of each other and they hang from
the same clock net, and linked gates form groups, so that a group can reach
further than 40 um through a chain of links; the macro clock gates stay out.
This gives 15 groups, of 64 gates in the layout of 4dd7e65 and of 52 in that
of 1810891. The layout of 4dd7e65 holds 1,222 hold cells where that of
f7b456c held 2,037 (trial-1.3-d.rst), and that of 1810891 holds 1,945. The
tree builder copies some of the buffers and hangs part
of a group from a copy: the part input stage's staging gate hangs from a copy
of its group's buffer, and the input stages' ``write_data`` took more hold
cells than before (part 206 against 106, root 164 against 59; the cause
was read for the part stage alone). The tree came out later in the layout
of 4dd7e65 (the core registers at 385 ps on average at SS, against 345 at
f7b456c) and at 346 ps in that of 1810891 (integration notes, "Release
1.3"). The leads at the fast corner are 35.8 to 49.8 ps in the layout of
4dd7e65 and 34.0 to 50.6 ps in that of 1810891.

The ECO adds a buffer beside the pin of every input with a load on its net
that is not a buffer within 20 um of the pin, because timing repair can replace an input's
port buffer by one near its loads, and a timing model has no place for the
wire back to the pin (six ports in the layout of 21e0a73, 25 in those of
f7b456c and 4dd7e65, 65 in that of 1810891).

