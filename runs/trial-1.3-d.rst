trial-1.3-d: related clock gates on one feed
============================================

In the layout of f7b456c (release 1.3 at aab7815) most of the 2,037 hold cells
sat on paths between registers behind two different clock gates, where the
data passes through at most two cells: the distance transform's ``best`` to
``row_word`` (357 cells at ``row_word``), the read stages' ``read_data`` to
``transport_data`` (238 in the filter memory, 160 in the feature buffer),
``transport_data`` to the MAC array's ``weight_operand`` (152) and the input
stages' beat registers to ``write_data`` (106 and 59). These counts group the
hold cells of the routed database by the register input that each chain of
hold cells ends at; the probe that made them is not committed.

The two gates of such a pair stood side by side after placement (``u_best_gate``
and ``u_row_word_gate`` 1.2 um apart; each read gate within 3.6 um of its
transport gate), but the tree builder fed them from branches that part one or
two levels below the root. At FF in the extracted layout the ``best`` register
was clocked at 197.6 ps (early, with OCV) and the ``row_word`` register at
242.7 ps (late), of which the timer gave back 6.8 ps as common path: about
23 ps of nominal skew and 15 ps of OCV on the branches' own parts.

The trials feed the gates of each such group from a clock buffer of their own,
placed at their centre before the tree is built (``flow/pre_cts.tcl``,
"related clock gates on one feed"): gates linked by at least 16 registers
whose input is driven by the other gate's registers through at most two
cells, on the same clock net and within 40 um of each other, and chains of
such links make one group, which can so reach further than 40 um. On the
placement of release 1.3 this makes 15 groups of 64 gates: the distance
transform's seven stage gates, its window's 16 gates, the combiner FIFO's nine,
each input stage's beat and staging gates, each read stage's read and
transport gates (the filter memory's with the MAC operand gate), the MAC
adder tree's three, and a few pairs. The feature buffer's transport gates
stand 49 to 110 um from the MAC operand gate and stay apart.

Both trials ran the whole layout at 8 threads from the committed netlist in a
work tree of its own. Trial a is the flow of 4dd7e65 (its layout is the same
file, byte for byte, as the one that ``make final`` then built from the
commit). Trial b adds the tree builder's setting that makes no copies of
gates in the clock network (named in tools/README.rst), since in trial a the
builder copied 13 of the 15 group buffers (20 copies), so that some gates of
a group hang from a copy of its buffer.

The figures: latency at SS after the clock tree step by the step's own
report; hold ends before repair by the clock tree hook; hold cells added by
each step by the flow's logs; hold cells in the routed database grouped as
above (probe); sign-off figures of trial a by ``signoff run --only
slack,electrical`` (only-4) and ``make clock-record`` on its parasitics.

==============================  ==================  ==================  ==================
                                f7b456c             a: groups           b: groups, no
                                (reference)                             copies
==============================  ==================  ==================  ==================
core latency at SS, tree step   282.3 to 383.3 ps   335.6 to 436.9 ps   247.9 to 352.0 ps
hold ends before repair         13, 0, 92           11, 0, 78           15, 0, 43
(scan, SRAM input, functional)
hold cells: tree step           44 + 182            29 + 152            25 + 76
hold cells: global routing      1,282               538                 260
hold cells: ECO func, shift     392, 69             343, 91             493, 392
setup after the ECO (flow's     +11.4 ps            +17.5 ps            +3.0 ps
extraction)
hold cells in the routed        2,036               1,178               1,313
database (probe)
hold cells, clock record        2,037               1,222               not run
worst setup, sign-off           +20.3 ps (SS)       +22.4 ps (SS)       not run
worst hold, sign-off            +6.7 ps             +3.0 ps             not run
macro leads at FF               35.0 to 59.0 ps     35.8 to 49.8 ps     33.9 to 51.7 ps
                                                                        (tree step)
placed cells                    64,313              63,542              63,672
==============================  ==================  ==================  ==================

What each showed:

- Trial a: ``row_word`` lost its hold cells (357 to 0), the filter memory's
  ``transport_data`` fell from 238 to 30, the feature buffer's from 160 to 52
  and ``weight_operand`` from 152 to 93. The input stages' ``write_data``
  rose (part 106 to 206, root 59 to 164): the tree builder hung the staging
  gate from a copy of the group's buffer, so the beat and staging branches
  still part at the level above, and the staging gate's branch has one level
  more than the beat gates'; one beat hop reads about +3 ps without its hold
  cell, under the ECO's margin of 10 ps. The tree's latency rose by some 53 ps at
  SS, mostly in the levels near the root, which took smaller cells; the
  timer's common path credit gives back their OCV wherever two registers
  share them.
- Trial b: without copies the tree came out 34 ps earlier than the
  reference, with fewer ends short of hold before repair, but the ECO's shift
  round added 392 hold cells (91 in trial a) on scan hops and the filter
  memory's write path, and the check round after it read setup at +3.0 ps.
  It was not carried further.

The flow takes trial a (4dd7e65). The gated branches' balance on setup paths
is unchanged by it: the MAC array's operand gate stands 49 to 110 um from the
feature buffer's transport gates and joins only the filter memory's group,
and the lanes' product and sum gates are linked to it by the multipliers,
not through two cells, so the ten worst register paths at SS still lose 40
to 58 ps between late launch and early capture, OCV included.
