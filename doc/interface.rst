Tychy-DPM detection scorer: interface
=====================================

``dpm_scorer`` has two feature stream inputs and a detection stream output on
the core clock, an AHB-Lite slave on the fabric clock, and scan ports. The two
clocks are asynchronous. In function the core clock's period must be shorter
than half the fabric clock's (1.25 ns at 400 MHz), because a fabric reset that
withdraws a start or commit relies on the core's acknowledge reaching the
fabric within a few fabric cycles. The power-up clears ("Resets") rely on a
fabric clock of 400 MHz (2.5 ns) or slower, since with a faster one three
fabric cycles may end before the core's clear reaches the fabric. Function and
timing inside the block are given in the specification (doc/specification.rst).

Ports
-----

Inputs are driven by a ``BUFx4_ASAP7_75t_R``. Delays count from the mean
arrival of the port's clock at the registers.

=====================  ====  ======  =======  ========  ======  ====================
port                   dir   width   clock    delay     load    edge
=====================  ====  ======  =======  ========  ======  ====================
``core_clk``           in    1                                  bottom
``fabric_clk``         in    1                                  bottom
``core_rst_n``         in    1       async                      bottom
``fabric_rst_n``       in    1       async                      bottom
``part_tdata``         in    64      core     320 ps            notch, vertical
``part_tvalid``        in    1       core     320 ps            notch, vertical
``part_tlast``         in    1       core     320 ps            notch, vertical
``part_tuser``         in    1       core     320 ps            notch, vertical
``part_tready``        out   1       core     320 ps    4 fF    notch, vertical
``root_tdata``         in    64      core     320 ps            notch, horizontal
``root_tvalid``        in    1       core     320 ps            notch, horizontal
``root_tlast``         in    1       core     320 ps            notch, horizontal
``root_tuser``         in    1       core     320 ps            notch, horizontal
``root_tready``        out   1       core     320 ps    4 fF    notch, horizontal
``detect_tdata``       out   64      core     500 ps    10 fF   bottom
``detect_tvalid``      out   1       core     500 ps    10 fF   bottom
``detect_tlast``       out   1       core     500 ps    10 fF   bottom
``detect_tready``      in    1       core     500 ps            bottom
``ahb_hsel``           in    1       fabric   1.25 ns           bottom
``ahb_haddr``          in    16      fabric   1.25 ns           bottom
``ahb_htrans``         in    2       fabric   1.25 ns           bottom
``ahb_hwrite``         in    1       fabric   1.25 ns           bottom
``ahb_hsize``          in    3       fabric   1.25 ns           bottom
``ahb_hburst``         in    3       fabric   1.25 ns           bottom
``ahb_hprot``          in    4       fabric   1.25 ns           bottom
``ahb_hwdata``         in    32      fabric   1.25 ns           bottom
``ahb_hready``         in    1       fabric   1.25 ns           bottom
``ahb_hreadyout``      out   1       fabric   1.25 ns   6 fF    bottom
``ahb_hrdata``         out   32      fabric   1.25 ns   6 fF    bottom
``ahb_hresp``          out   1       fabric   1.25 ns   6 fF    bottom
``scan_en``            in    1       both                       bottom
``test_mode``          in    1       both                       bottom
``scan_in``            in    16      both                       bottom
``scan_out``           out   16      both               4 fF    bottom
=====================  ====  ======  =======  ========  ======  ====================

``scan_out`` is tied low in the RTL and driven by the chains after stitching.
``ahb_hburst`` and ``ahb_hprot`` are not used.

Feature streams
---------------

A cell arrives in four beats, channels 0 to 7 first (channel ``8k+i`` of beat
``k`` in bits ``[8i+7:8i]``). ``tuser`` is 1 on the first beat of a stripe
only, and ``tlast`` on the last beat of every row only. The part map has ``W``
cells a row and ``H`` rows, the root map ``ceil(W/2)`` and ``ceil(H/2)``.

An input accepts beats only from the cycle after a start is accepted until the
last beat of the stripe; ``tready`` is 0 before and after. Beats that arrive
after a start and before the first beat with ``tuser`` are accepted and
discarded. ``tready`` depends on registers only, and falls for one cycle or
more when a cell cannot yet be stored.

A framing error is a beat with ``tuser`` after the first, a ``tlast`` on any
beat other than the last of a row, or a missing ``tlast`` there. It aborts the
stripe: both inputs drop ``tready`` until the next start, and the stripe ends
with an aborted end-of-stripe beat.

Detection stream
----------------

============  ===================  ==========================================
bits          detection            end of stripe (``tlast`` = 1)
============  ===================  ==========================================
7:0           root column ``u``    detection count, bits 7:0
15:8          root row ``v``       detection count, bits 15:8
19:16         level                level
20            component            0
39:24         score, signed        0
23:21, 61:40  0                    0
62            0                    1 if aborted
63            0                    1
============  ===================  ==========================================

``detect_tlast`` is 1 on the end-of-stripe beat only. Every stripe ends with
one end-of-stripe beat, and the first beat after a core reset is an aborted
end-of-stripe beat with a count of 0 and level 0. Within a stripe, detections
leave in the order of root rows, then columns, then components.

Registers
---------

Registers are 32-bit words at ``ahb_haddr[15:2]``. Every transfer is
zero-wait except a write to ``CONTROL``, which takes at least one wait state,
and a write to ``COMMIT``. A transfer with ``ahb_hsize`` other than word, with
``ahb_haddr[1:0]`` not zero, or to an address not listed, gets the two-cycle
ERROR response and has no effect. Fields not listed read 0. ``CONTROL`` and
``COMMIT`` read 0, and writes to read-only registers are ignored with OKAY.

==========  ===============  ======  ==========  ===============================
offset      register         access  reset       fields
==========  ===============  ======  ==========  ===============================
0x000       ``ID``           R       0x44504D20  constant
0x004       ``CONTROL``      W                   bit 0: 1 starts a stripe
0x008       ``COMMIT``       W                   8:0 filter cell index
0x00C       ``STATUS``       R, W1C  0           see below
0x010       ``STRIPE``       RW      0           6:0 ``W``, 15:8 ``H``,
                                                 19:16 level, 27:24 shift
0x014       ``THRESHOLD``    RW      0           15:0 threshold, signed
0x018       ``BIAS``         RW      0           15:0 ``bias_0``, 31:16 ``bias_1``
0x01C       ``MASK``         RW      0x01FF01FF  8:0 ``mask_0``, 24:16 ``mask_1``
0x020       ``LAST_COUNT``   R       0           15:0 detections of the last
                                                 stripe that ended
0x024       ``LAST_STALLS``  R       0           23:0 stall cycles of that stripe
0x040+8p    ``ANCHOR_p``     RW      0           3:0 ``ax``, 10:8 ``ay``
0x044+8p    ``COST_p``       RW      0           7:0 ``a``, 15:8 ``b``,
                                                 23:16 ``c``, 31:24 ``d``
0x100+4k    ``STAGING_k``    RW      none        channels ``4k`` to ``4k+3``,
                                                 channel ``4k+i`` in bits
                                                 ``8i+7:8i``
==========  ===============  ======  ==========  ===============================

``p`` is 0 to 8 and ``k`` 0 to 7. ``b`` and ``d`` are signed, ``a`` and ``c``
unsigned. A part with ``ay = 7`` adds nothing to any score. The staging cell
has no reset.

==========  ================================================================
STATUS bit  meaning
==========  ================================================================
0           busy: a stripe runs or the detection FIFO is not empty
1           the core is in reset
2           a start was refused (sticky, write 1 to clear)
3           a commit was refused (sticky, write 1 to clear)
4           the last stripe that ended was aborted
5           it saw a framing error on the part stream
6           it saw a framing error on the root stream
15:8        stripes ended, modulo 256
==========  ================================================================

Bits 0 and 1 pass through two-flop synchronizers, so they lag the core by two
to four fabric cycles. Bits 4 to 15 and ``LAST_COUNT`` and ``LAST_STALLS``
change together and never show a mix of two stripes. A stripe is counted when
its end-of-stripe beat is queued, also if a core reset then empties the FIFO
before the beat leaves. A lone end shows two to four fabric cycles after its
beat is queued. Ends reach ``STATUS`` one at a time and in order, at most one
per three fabric cycles at a core period of 0.833 ns and one per three or four
at 0.909 ns, so an end queued sooner after the previous one shows that long
after it, and each change shows the last end queued before it. The count
stays right modulo 256 however many ends wait, but with 256 waiting the fields
show the last end only after the next one.

Start and commit
~~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL`` bit 0 or any write to ``COMMIT`` raises a request
to the core and holds the transfer with ``ahb_hreadyout`` low until the core's
verdict returns and its acknowledge has fallen again. The transfer then ends
with OKAY if the core accepted it, or with the two-cycle ERROR response and
the matching ``STATUS`` bit if it refused. Counted in fabric cycles from the
edge that samples the address phase to the edge that ends the transfer, it
takes 10 for OKAY and 11 for a refusal at a core period of 0.909 ns, and 9 or
10 and 10 or 11 at 0.833 ns, where three core cycles fit in one fabric cycle.
The core accepts only while it is out of reset, no stripe runs and the
detection FIFO is empty; a start is also refused if ``W`` is 0 or over 64 or
``H`` is 0. A write of 0 to ``CONTROL`` bit 0 has no effect. A fabric reset
withdraws an outstanding request and ends the transfer that it held with the
two-cycle ERROR response; a start or commit that the core accepted before it
saw the request fall still takes effect, and ``STATUS`` shows it. A transfer
that arrives while a withdrawn request's acknowledge is still high waits until
it has fallen.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==========================================  ==================================
requests                                    outcome
==========================================  ==================================
stream write and array read on one pair     the write goes first, the array
in one cycle                                waits one cycle
part and root writes in one cycle           both proceed
start and commit                            cannot meet: the slave holds one
                                            transfer at a time
write to a configuration or staging         cannot meet: the transfer behind
register while a request is outstanding     the request is held
start or commit while a stripe runs, or     refused with ERROR
while the FIFO holds beats
start or commit reaching a core in reset    refused with ERROR
framing errors on both streams together     one abort, both flags set
any transfer while the fabric is in reset   two-cycle ERROR, no effect
or in its release cycles
transfer in the first cycle after the       normal
fabric's release cycles
beat in the first cycle after a core reset  not accepted, ``tready`` is 0
start right after a core reset              accepted once the aborted
                                            end-of-stripe beat has left
==========================================  ==================================

Resets
------

Each reset pin is sampled on its domain's rising clock edges by a two-flop
synchronizer, for assertion and release alike, and must stay low for at least
three cycles of that clock. Edge 1 is the first edge at which the pin is
sampled at its new level.

=======================  ================================================  ===========================
pin event                port response                                     edge
=======================  ================================================  ===========================
``core_rst_n`` falls     ``part_tready``, ``root_tready``,                 2
                         ``detect_tvalid`` low
``core_rst_n`` falls     ``STATUS`` bit 1 reads 1                          2, then 2 to 3 fabric edges
``core_rst_n`` rises     aborted end-of-stripe beat on ``detect_tdata``,   3
                         ``detect_tvalid`` high
``core_rst_n`` rises     ``tready`` stays low until a start
``fabric_rst_n`` falls   address phases sampled from this edge get ERROR   2
``fabric_rst_n`` falls   configuration registers at their defaults         3, or when an outstanding
                                                                           request has ended
``fabric_rst_n`` rises   address phases sampled from this edge are served  3
=======================  ================================================  ===========================

From power-up with both reset pins low, every control output is known from
the fourth rising edge of its clock.

At power-up both reset pins must be low when the clocks start, and each must
stay low for at least three cycles of its own clock counted from the time
that both clocks run. They may then rise in either order and at any phase. While the core sees both pins low, it clears
its side of the start and status handshakes, and it accepts no start until it
has seen ``fabric_rst_n`` high, so no request or stripe end that the fabric
registers held before their reset takes effect. From the first transfer served
after the fabric reset, ``STATUS`` bits 4 to 15, ``LAST_COUNT`` and
``LAST_STALLS`` read 0, unless the core's aborted end-of-stripe beat has been
counted since, which depends on the order of release:

========================================  ===========================================
``core_rst_n`` rises                      aborted end-of-stripe beat after power-up
========================================  ===========================================
at or after ``fabric_rst_n``              counted: ``STATUS`` shows one stripe ended
                                          and bit 4, bits 5 and 6 read 0,
                                          ``LAST_COUNT`` and ``LAST_STALLS`` read 0
10 ns or more before ``fabric_rst_n``     not counted if ``fabric_rst_n`` stays low
                                          7 fabric cycles (17.5 ns) or more, else
                                          either
less than 10 ns before ``fabric_rst_n``   either
========================================  ===========================================

A commit request that fabric registers held before their reset can still be
taken at power-up. It writes only a filter cell, and every filter cell must be
committed after power-up in any case.

A core reset alone keeps the fabric registers and every memory. A fabric reset
alone lets a running stripe finish, and an end that reaches the fabric after
the reset is counted in ``STATUS`` and ``LAST_COUNT``. An end that reaches it
while the reset acts is not counted. When the two resets overlap later, the core sees
both low and behaves as at power-up.

Test mode
---------

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at
1 and both resets at 1. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]``
is its output. Chain lengths are listed in the flow's scan report.
