Second to fourth whole sign-off runs
====================================

The second whole run (signoff-2, layout of c0dd292) passed 26 checks. It
failed three items:

- crossings: the fabric reset synchronizer's first stage still drove a
  chain's lockup latch. The chain that had taken it over from the next chain
  had no fabric flop of its own, so the synchronizer was its last fabric
  flop. Such flops now go to a chain whose fabric flops end on another flop.
- slack: 5 hold ends in ``shift`` at the fast corner missed by up to 1.1 ps,
  where the ECO had read +4.1 ps. The ECO's extraction reads hold about 5 ps
  better than sign-off there, so its hold repair now aims 8 ps past zero.
- electrical: ``ahb_hwrite`` reached an AO22 with no buffer between.

The third run (signoff-3, layout of 9e297c9) passed 28 checks and failed one
item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwrite
   SIGNOFF FAIL dpm_scorer (not signed off): 28 passed; failed: electrical

==========================  ===========  ===========
figure                      signoff-2    signoff-3
==========================  ===========  ===========
setup, func SS              +24.8 ps     +39.2 ps
hold, worst                 -1.1 ps      +3.6 ps
IR drop                     2.29%        2.29%
DRC markers judged          0            0
placed cells                70,440       76,389
cell area                   12,288 um2   12,703 um2
power                       107.4 mW     107.4 mW
clock skew                  38.9 ps      32.1 ps
==========================  ===========  ===========

The placement repair had folded the buffer that global placement put on
``ahb_hwrite`` into the logic behind it. Keeping port buffers from repair from
global placement on did not hold it, because the tree stage's repair took it
out again; the ECO now gives every input port that reaches logic directly a
buffer of its own before its repair round. Placed cells grew by 5,949 from
signoff-2 to signoff-3, whose main change is the ECO's tighter hold aim.

The fourth run (signoff-4, layout of 271cb7f, with the ECO's port buffers)
found a buffer at every switching port, and its only failing item was the
open-items row for the port buffer, which no longer had anything under it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row dpm_scorer:electrical:port_buffers: remove the row
   SIGNOFF FAIL dpm_scorer (not signed off): 28 passed; failed: electrical

The row was removed for the next run. Setup stayed at +39.2 ps and hold at
+3.5 ps; the three ECO rounds inserted 11 port buffers in all.
