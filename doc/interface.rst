Interface
=========

The ``mle`` block computes, for each signature of a batch of four, the product of two BLS12-381
Miller loops against two fixed G2 points, the public key and the negated generator. Each signature
gives two affine G1 points, the hashed message and the signature. The line coefficients of the two
G2 points are loaded once as a coefficient packet. Points and coefficients arrive on one 128-bit
AXI4-Stream input, results leave on a 128-bit AXI4-Stream output, and an AXI4-Lite slave holds the
control and status registers. Both streams run on ``clk`` and the registers on ``axil_clk``.

The internal design is specified in plan.rst.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 14 8

   * - Port
     - Width
     - Dir.
     - Clock
     - Edge
   * - ``clk``
     - 1
     - in
     - (core clock)
     - south
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - south
   * - ``axil_clk``
     - 1
     - in
     - (register clock)
     - west
   * - ``axil_rst_n``
     - 1
     - in
     - ``axil_clk``
     - west
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - west
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - west
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - west
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - west
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - west
   * - ``m_axis_tdata``
     - 128
     - out
     - ``clk``
     - east
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - east
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - east
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - east
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_awvalid``
     - 1
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_awready``
     - 1
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_wdata``
     - 32
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_wvalid``
     - 1
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_wready``
     - 1
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_bresp``
     - 2
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_bvalid``
     - 1
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_bready``
     - 1
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_araddr``
     - 12
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_arvalid``
     - 1
     - in
     - ``axil_clk``
     - west
   * - ``s_axil_arready``
     - 1
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_rdata``
     - 32
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_rresp``
     - 2
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_rvalid``
     - 1
     - out
     - ``axil_clk``
     - west
   * - ``s_axil_rready``
     - 1
     - in
     - ``axil_clk``
     - west
   * - ``test_mode``
     - 1
     - in
     - static (0 in ``func``, 1 in ``shift``)
     - west
   * - ``scan_en``
     - 1
     - in
     - static (0 in ``func``, 1 in ``shift``)
     - west
   * - ``scan_in``
     - 16
     - in
     - both clocks in ``shift``
     - west
   * - ``scan_out``
     - 16
     - out
     - both clocks in ``shift``
     - east

``clk`` has a period of 709 ps. ``axil_clk`` has a period of 1,418 ps and is derived from the same
source. Its rising edges coincide with every second rising edge of ``clk``. A testbench must keep
that relation. The two resets are active low and may be asserted at any time, independently of the
clocks.

The streams follow AXI4-Stream and the register port follows AXI4-Lite, with only the signals listed
above. There is no ``tkeep`` or ``tstrb``, and every beat carries 16 valid bytes. In functional use
``test_mode`` and ``scan_en`` are held at 0, and ``scan_out`` is then 0.


Field elements
--------------

Every element on the streams is an element of the BLS12-381 base field, with modulus

.. code-block:: text

   p = 0x1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab

An element with value a travels in Montgomery form, as the integer a * 2^384 mod p, which is below p
and fits in 384 bits. It takes three beats, low beat first.

=====  ===========================
Beat   ``tdata`` carries bits
=====  ===========================
0      127:0 of the element
1      255:128
2      383:256
=====  ===========================

A G1 point is affine, (x, y). A G2 point enters only through its line coefficients.


Points packet
-------------

A points packet carries one batch, four signatures in slots 0 to 3. ``s_axis_tuser`` is 0 on its
first beat. It has 48 beats, and ``s_axis_tlast`` is 1 on beat 47 (counting from 0) and 0 on every
other beat.

==========  ======  ======================================
Beats       Slot    Content (three beats each)
==========  ======  ======================================
0 to 11     0       P1.x, P1.y, P2.x, P2.y
12 to 23    1       P1.x, P1.y, P2.x, P2.y
24 to 35    2       P1.x, P1.y, P2.x, P2.y
36 to 47    3       P1.x, P1.y, P2.x, P2.y
==========  ======  ======================================

Beat b carries part b mod 3 of coordinate (b mod 12) div 3 of slot b div 12. P1 is the hashed
message and P2 the signature of that slot. The block does not check that a point lies on the curve
or in G1, and it cannot represent the point at infinity. Both checks are the host's.


Coefficient packet
------------------

A coefficient packet carries the 816 line-coefficient elements of the two G2 points.
``s_axis_tuser`` is 1 on its first beat. It has 2,448 beats, and ``s_axis_tlast`` is 1 on beat 2,447
only.

Lines are numbered in the order the loop uses them, 68 for each G2 point. Each loop step uses its
doubling line, and an addition step then uses its addition line. Step 0 uses lines 0 and 1, step 1
uses line 2, step 2 lines 3 and 4, and so on. Each line is three Fp2 values (ell_0, ell_1, ell_2)
and is sent as six elements.

=====  =============
e      Element
=====  =============
0      ell_0.c0
1      ell_0.c1
2      ell_1.c0
3      ell_1.c1
4      ell_2.c0
5      ell_2.c1
=====  =============

Element e of line k of point q (q = 0 for the public key, q = 1 for the negated generator) has index
g = 12k + 6q + e and occupies beats 3g to 3g + 2. So for every line the public key's six elements
come first and the generator's six follow. The coefficients are those that the reference model in
``model/`` computes (``mle_model.g2.g2_prepare``), and ``mle_model.miller.coefficient_packet`` lays
them out in this order.


Result packet
-------------

Each signature gives one result packet of 36 beats, the twelve Fp elements of an Fp12 value, three
beats each. ``m_axis_tlast`` is 1 on beat 35 of each result packet and 0 on every other beat. The
elements come in model order.

=====  ==========  =====  ==========
Index  Element     Index  Element
=====  ==========  =====  ==========
0      c0.c0.c0    6      c1.c0.c0
1      c0.c0.c1    7      c1.c0.c1
2      c0.c1.c0    8      c1.c1.c0
3      c0.c1.c1    9      c1.c1.c1
4      c0.c2.c0    10     c1.c2.c0
5      c0.c2.c1    11     c1.c2.c1
=====  ==========  =====  ==========

Here cX is the Fp6 half of ``Fp12 = Fp6[w]/(w^2 - v)``, .cY the Fp2 coefficient of
``Fp6 = Fp2[v]/(v^3 - (u + 1))``, and the last .c0 or .c1 the Fp part of ``Fp2 = Fp[u]/(u^2 + 1)``.

A points packet gives four result packets, for slots 0 to 3 in that order. Result packets leave in
the order of the points packets that caused them, whether these were computed or rejected.


Computation
-----------

The loop runs over ``|x| = 0xd201000000010000`` (x is negative), whose bit 63 is the top bit. Loop
step s (0 to 62) handles bit 62 - s. The steps whose bit is set are the addition steps 0, 2, 5, 14
and 46.

The register field LOOP_LEN sets the loop length L, from 1 to 63. A batch runs steps 0 to L - 1 from
the top bit down, starting from f = 1. Every step but step 0 squares f. Each step then multiplies f
by the doubling line of the public key evaluated at P1 and by the doubling line of the negated
generator evaluated at P2, in that order, and an addition step does the same with the two addition
lines. After the last step f is conjugated, which negates its six c1 elements, and the conjugated f
is the result. With L = 63 it is the product of the full Miller loops of (P1, public key) and (P2,
negated generator), before the final exponentiation. Shorter loops exist for testing and for
measuring throughput, and their results are defined only by the model.

The reference model defines every result bit for bit. For a slot with points P1 and P2,
``mle_model.miller.verify_loop(lines_key, lines_generator, p1, p2, L)`` gives f, and
``mle_model.miller.batch_results(packet, points, L)`` gives the four results of a batch in model
order, all in Montgomery form. With the coefficients of two G2 points every line value is nonzero,
and a computed result is never zero.


Throughput
----------

Throughput is the number of ``clk`` cycles per loop step for a batch of four. It is measured with at
least three batches back to back, each points packet sent while the batch before it runs, and
``m_axis_tready`` held at 1. Let t(n) be the ``clk`` cycle in which the last beat of the slot 3
result of batch n is handshaken. Then

.. code-block:: text

   step_cycles = (t(N) - t(1)) / ((N - 1) * L)

for N batches of loop length L. The bound is

.. code-block:: text

   step_cycles * LANES <= 190,000

where LANES is the number of multiplier lanes that CONFIG reports. The block is built with three
lanes, for which the bound is 63,333 cycles per step, and meets it for the short loops that a
testbench runs and for the full loop of 63 steps. The RTL also builds with nine lanes, which do not
meet it (plan.rst, Lane count).


Normal operation
----------------

After both resets the host sends a coefficient packet and waits until STATUS.COEF_VALID is 1. It
then writes CTRL with ENABLE = 1 and the loop length, and sends points packets. Each accepted points
packet becomes one job in a queue of four, no later than 24 ``clk`` cycles after its last beat. Jobs
leave the queue in order, while ENABLE is 1, and a computed job starts when the batch before it has
finished its computation. The next batch's points are received while the current batch runs, and
results stream out while the next batch runs.

The first beat of a packet is not taken until the packet before it has ended and the block can
accept this one. A points packet waits while four jobs are queued, and a coefficient packet waits as
described under Rejected packets. A points packet may start while the points of the next batch
still wait for their batch to start. The block then takes its first element and two more beats and
holds ``s_axis_tready`` low until that batch has started. A packet of 3 to 5 beats, which ends
within those beats, becomes a job and is counted once that batch has started, and the next packet
waits at its first beat until then. ``s_axis_tready`` can also be low at any other beat.

``m_axis_tvalid``, once high, stays high with stable data until the beat is handshaken. The output
sends at most one beat every second cycle. The last beat of a computed batch's results is handshaken
at least 756 cycles after its first beat is offered, and that of a rejected batch at least 286
cycles after. If ``m_axis_tready`` stays low, the block finishes its running batch, keeps the
results, and stops before it would overwrite them, and the input eventually stops accepting. No result is lost or
reordered by backpressure. There is no bound on the time from a points packet to its results other
than the throughput above.

``s_axis_tuser`` is read on the first beat of a packet only.


Rejected packets
----------------

A points packet is rejected if any of its elements is at or above p, if ``s_axis_tlast`` comes
before beat 47 (short), if it does not come on beat 47 (long), or if STATUS.COEF_VALID is 0 while
the packet is received. A long packet is accepted to its ``s_axis_tlast`` and then rejected. A
rejected points packet is not computed. It gives four result packets of 36 beats in which every data
bit is 0, at the place in the output order where its results would have been. It adds one to
POINTS_REJECTED and sets STATUS.POINTS_ERROR. Because a computed result is never zero, the host can
tell the two apart.

A coefficient packet waits at its first beat, with ``s_axis_tready`` low, until no batch is running
or queued, which includes the jobs of rejected points packets. When its first beat is taken,
COEF_VALID falls to 0 and the packet is written over the stored coefficients. COEF_VALID rises to 1
at the end of the packet if it had exactly 2,448 beats and every element was below p. Otherwise the
packet is rejected. A long packet is accepted to its ``s_axis_tlast``. A rejected coefficient packet
adds one to COEF_REJECTED, sets STATUS.COEF_ERROR and leaves COEF_VALID at 0, because the old set
has been partly overwritten. Points packets sent after it are rejected until a good coefficient
packet has been received.

Batches sent before a coefficient packet are computed with the coefficients that were valid when
they were sent. With ENABLE = 0 no job leaves the queue, the jobs of rejected packets included, and
a coefficient packet behind queued jobs waits until ENABLE is set.


Registers
---------

The registers sit in the ``axil_clk`` domain at 12-bit byte addresses. Every access is 32 bits wide.
An address whose bits 1:0 are not 0 matches no register.

=======  ================  ======  ============  ======================================
Offset   Name              Access  Reset value   Content
=======  ================  ======  ============  ======================================
0x000    ID                RO      0x4D4C4531    block identification
0x004    CONFIG            RO      0x00000143    build parameters (three lanes, revision 1)
0x008    CTRL              RW      0x00003F00    enable and loop length
0x00C    CMD               WO      (reads 0)     commands
0x010    STATUS            RO      0x00000000    state and sticky errors
0x014    POINTS_REJECTED   RO      0x00000000    rejected points packets
0x018    COEF_REJECTED     RO      0x00000000    rejected coefficient packets
0x01C    BATCHES_DONE      RO      0x00000000    computed batches
=======  ================  ======  ============  ======================================

.. list-table::
   :header-rows: 1
   :widths: 14 7 16 8 9 46

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - CONFIG
     - 3:0
     - LANES
     - RO
     - 3
     - Number of multiplier lanes.
   * - CONFIG
     - 7:4
     - READ_LATENCY
     - RO
     - 4
     - Cycles from a scratch read to an operand register.
   * - CONFIG
     - 11:8
     - REVISION
     - RO
     - 1
     - Design revision, from release 1.1. It reads 0 in release 1.0 and 1 in every later release.
   * - CTRL
     - 0
     - ENABLE
     - RW
     - 0
     - 1 lets queued jobs start. Writing 0 lets the running batch finish and starts no other.
   * - CTRL
     - 13:8
     - LOOP_LEN
     - RW
     - 63
     - Loop length L, 1 to 63. A write of 0 is refused.
   * - CMD
     - 0
     - CLEAR_ERRORS
     - W
     - (reads 0)
     - Writing 1 zeroes POINTS_REJECTED, COEF_REJECTED, POINTS_ERROR and COEF_ERROR.
   * - CMD
     - 1
     - CLEAR_BATCHES
     - W
     - (reads 0)
     - Writing 1 zeroes BATCHES_DONE, from release 1.1. The coefficient set and every other register
       are kept.
   * - STATUS
     - 0
     - CORE_RESET
     - RO
     - 0
     - 1 while the ``clk`` domain is in reset.
   * - STATUS
     - 1
     - COEF_VALID
     - RO
     - 0
     - 1 while a complete, good coefficient set is stored.
   * - STATUS
     - 2
     - BUSY
     - RO
     - 0
     - 1 while a job (computed or rejected) is queued, a batch runs, or a rejected job waits for
       the output, and from release 1.4 while a job is handed to the output.
   * - STATUS
     - 3
     - OUTPUT_BUSY
     - RO
     - 0
     - 1 while the output holds or sends a result. From release 1.4, BUSY or OUTPUT_BUSY reads 1
       from the time a points packet becomes a job until the last beat of its last result packet.
   * - STATUS
     - 8
     - POINTS_ERROR
     - RO
     - 0
     - Set by every rejected points packet. Sticky.
   * - STATUS
     - 9
     - COEF_ERROR
     - RO
     - 0
     - Set by every rejected coefficient packet. Sticky.
   * - POINTS_REJECTED
     - 31:0
     - count
     - RO
     - 0
     - Rejected points packets, counted no later than 24 ``clk`` cycles after their last beat (for a
       packet held behind a waiting batch, see Normal operation).
   * - COEF_REJECTED
     - 31:0
     - count
     - RO
     - 0
     - Rejected coefficient packets, counted no later than 24 ``clk`` cycles after their last beat.
   * - BATCHES_DONE
     - 31:0
     - count
     - RO
     - 0
     - Computed batches, counted no later than the cycle in which the first beat of their slot 0
       result is offered.

Bits not listed read 0 and ignore writes. Counters wrap at 2^32. BATCHES_DONE does not count
rejected packets. The counters, the sticky bits, COEF_VALID, BUSY and OUTPUT_BUSY live in the
``clk`` domain and are read as levels. A read returns a level that is no older than 4 ``clk`` cycles
before its AR handshake. The bits of one STATUS read are sampled in the same ``clk`` cycle. The
reset values of STATUS and the counters are restored by the ``clk`` domain's reset, and those of
CTRL by the ``axil_clk`` domain's reset.

A write changes only the bytes whose ``s_axil_wstrb`` bit is 1. The CLEAR_ERRORS and CLEAR_BATCHES
bits take effect only if ``s_axil_wstrb[0]`` is 1, and a write with both bits set carries out both
clears in the same ``clk`` cycle. LOOP_LEN is checked only if ``s_axil_wstrb[1]`` is 1.


AXI4-Lite responses
-------------------

The slave takes one write and one read at a time. It accepts AW and W in either order or in the same
cycle, performs the write once it holds both, and gives one B response. The write takes effect at
the ``axil_clk`` edge after the later of its AW and W handshakes, and ``s_axil_bvalid`` rises at
that edge. ``s_axil_rvalid`` rises at the ``axil_clk`` edge after the AR handshake. The slave takes
no further AW or W until the B response has been handshaken, and no further AR until the R response
has been handshaken. Reads and writes proceed independently.

Responses are OKAY (0b00) or SLVERR (0b10). A refused write changes nothing, and a refused read
returns 0.

=======================================================  ========  ===========================
Access                                                   Response  Effect
=======================================================  ========  ===========================
Read of a register in the map                            OKAY      register value
Read of CMD                                              OKAY      0
Write of CTRL with LOOP_LEN from 1 to 63, or byte 1 off  OKAY      enabled bytes written
Write of CTRL with byte 1 on and LOOP_LEN = 0            SLVERR    none, ENABLE included
Write of CMD while STATUS.CORE_RESET is 0                OKAY      a command for each bit set
Write of CMD while STATUS.CORE_RESET is 1                SLVERR    none, and never later
Write of ID, CONFIG, STATUS or a counter                 SLVERR    none
Read or write at any other address                       SLVERR    none, read data 0
=======================================================  ========  ===========================


Resets
------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain. Each is asserted
asynchronously and released in step with its own clock. The peers of an interface are reset with the
domain that serves it: the stream master and slave with ``rst_n``, the AXI4-Lite master with
``axil_rst_n``.

================  ==========================  =====================================
Reset             Minimum length              Ready and valid outputs
================  ==========================  =====================================
``rst_n``         16 ``clk`` cycles           ``s_axis_tready``, ``m_axis_tvalid``
``axil_rst_n``    8 ``axil_clk`` cycles       ``s_axil_awready``, ``s_axil_wready``,
                                              ``s_axil_arready``, ``s_axil_bvalid``,
                                              ``s_axil_rvalid``
================  ==========================  =====================================

The ready and valid outputs of a domain are 0 from the moment its reset is asserted, so no transfer
completes at a clock edge at which the reset is low. After the reset rises they stay 0 for at least
2 and at most 8 cycles of the domain's clock, and then follow the usual rules. A transfer offered in
the first cycle after a reset ends is held by the master, as AXI requires, and is taken once the
ready output rises, no later than 8 cycles of the domain's clock after the reset rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - ``rst_n`` alone
     - ``axil_rst_n`` alone
   * - Running batch
     - Stopped, and it gives no result. A result being sent is cut off, and results not yet sent
       are dropped.
     - Runs to its end with the ENABLE and LOOP_LEN it started with.
   * - Queued jobs and a packet being received
     - Discarded.
     - Kept. No new job starts until ENABLE is written 1 again.
   * - COEF_VALID
     - 0. The coefficients must be loaded again.
     - Unchanged.
   * - Counters, POINTS_ERROR, COEF_ERROR
     - 0.
     - Unchanged.
   * - CTRL
     - Unchanged.
     - ENABLE = 0, LOOP_LEN = 63.
   * - Streams
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0.
     - Go on.
   * - AXI4-Lite slave
     - Answers. STATUS.CORE_RESET reads 1, and CMD writes get SLVERR.
     - An access in progress is dropped without a response.
   * - Commands
     - None is created or repeated.
     - None is created or repeated.

STATUS.CORE_RESET reads 1 no later than 4 ``axil_clk`` cycles after ``rst_n`` falls, and 0 no later
than 8 ``axil_clk`` cycles after it rises. When both resets are asserted together every register of
the block returns to its reset value. Coefficient and scratch memory contents are not reset.

In ``test_mode`` the reset synchronizers are bypassed and each reset acts directly, and the ready
and valid outputs stay 0 for at least 1 cycle after it rises.


Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one register, memory or port. Where
the order is free, both outcomes are allowed and a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register at the same ``axil_clk`` edge
     - A read whose AR handshake is at the edge of the write's last handshake (AW or W) or earlier
       returns the value before the write. A read whose AR handshake follows the write's B handshake
       returns the new value. Between these the order is free.
   * - AW before W, W before AW, or both together
     - The same write, performed once, with one B response.
   * - CMD write while the ``clk`` domain is in reset
     - SLVERR while STATUS.CORE_RESET reads 1, and the command is never carried out. The response
       follows STATUS.CORE_RESET at the ``axil_clk`` edge that performs the write. A write answered
       OKAY just as ``rst_n`` falls is either carried out or absorbed by the reset. Either way the
       counters and sticky bits are 0 when the reset ends and no command is pending.
   * - CLEAR_ERRORS and a counted event in the same ``clk`` cycle
     - The clear acts first and the event is counted after it. The counter reads 1 and the sticky
       bit is set.
   * - CLEAR_BATCHES and a counted batch in the same ``clk`` cycle
     - The clear acts first and the batch is counted after it. BATCHES_DONE reads 1.
   * - CLEAR_ERRORS or CLEAR_BATCHES and events near it
     - The clear takes effect no later than 4 ``clk`` cycles after the write's last handshake. Each
       event or batch is either cleared or counted, never lost and never counted twice. A read whose
       AR handshake is 2 or more ``axil_clk`` cycles after the B handshake shows the clear.
   * - CLEAR_BATCHES and ``rst_n``
     - A write while STATUS.CORE_RESET reads 1 gets SLVERR and is never carried out, then or after
       the reset. A write answered OKAY just as ``rst_n`` falls is either carried out or absorbed by
       the reset. Either way BATCHES_DONE is 0 when the reset ends, and the first CMD write after
       STATUS.CORE_RESET reads 0 is carried out as usual.
   * - ENABLE or LOOP_LEN written during a batch
     - The running batch keeps the values it started with. A write whose B handshake comes before
       the first beat of a points packet is in force for that packet's batch. A write is in force for
       every batch that starts 4 or more ``clk`` cycles after its B handshake, and for a batch that
       starts earlier the order is free. A queued batch starts when the batch before it has finished
       its computation.
   * - Coefficient packet during a batch
     - It waits at its first beat (``s_axis_tready`` low) until every earlier job has left the queue
       and no batch is running. With ENABLE = 1 it is taken no later than 16 ``clk`` cycles after the
       last beat of every earlier result.
   * - Points packet while COEF_VALID is 0
     - Accepted, rejected and counted. It gives four all-zero results in order.
   * - Output backpressure while the next batch ends
     - The finishing batch waits before its last section until the output has read the previous
       results. Nothing is overwritten, dropped or reordered.
   * - Rejected job behind a computed one
     - Its zero results follow the computed results, never overtake them.
   * - ``axil_rst_n`` during a CMD write
     - A CMD write whose AW and W handshakes both completed before ``axil_rst_n`` fell is carried
       out exactly once, even if its B response is lost. A write that was not complete is not
       carried out.
   * - ``rst_n`` and ``axil_rst_n`` together
     - Both domains return to their reset values. The command state is cleared on both sides, and no
       command follows.

The output of a rejected job and of a computed job use the same framing. A receiver counts four
result packets for every points packet.
