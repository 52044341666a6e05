Design specification
====================

``mle`` is a BLS12-381 Miller-loop engine for a fixed-key signature verifier. For each signature of
a batch of four it multiplies two Miller loops, of (hashed message, public key) and (signature,
negated generator), using line coefficients of the two G2 points that are precomputed off-chip and
loaded once. It is one flat hard macro on ASAP7 with 18 ``fakeram_256x128`` macros and, with three
multiplier lanes, 89,948 standard cells after synthesis (frozen RTL). Its timing target is 709 ps (1.41 GHz) at
SS, 0.63 V and 100 C, with hold met at FF. The chip carries 16 of them.

What is seen at the ports and registers is specified in interface.rst.


Function
--------

A batch holds four signatures in slots 0 to 3. Each slot has one accumulator f, an Fp12 element,
shared by both pairings of its signature. A loop step squares f (except step 0), evaluates the
doubling line of each G2 point at its G1 point and multiplies f by both sparse line values. The five
addition steps do the same again with the addition lines. After the last step the end-of-batch phase
conjugates f and hands it to the output. The schedule interleaves the four independent slots to hide
the multiplier latency.

The engine works from three stores. The coefficient store holds the 816 coefficient elements and is
written only by a coefficient packet. The scratch store holds each slot's f, its points and
temporaries, the next batch's points and the previous batch's results. Three Montgomery lanes and
two add/subtract units do all arithmetic, fed from the stores through a crossbar. A step sequencer
walks a generated schedule table and drives every bank, the crossbar and the units in fixed cycles.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Unit
     - Module
     - Count
     - Function
   * - Montgomery lane
     - ``mle_lane``, ``mle_limb_mul``
     - 3 (LANES)
     - 384-bit Montgomery product in CIOS order with 32-bit limbs, result below p. A 32x32
       multiplier in two pipeline stages and a 64-bit accumulate closed in one cycle, written as
       3:2 compression and a Sklansky carry network. The reduction factor m comes from a separate
       low-half multiplier and never stalls the main multiplier.
   * - Fp2 group
     - ``mle_fp2_group``
     - 1
     - Three lanes on a0*b0, a1*b1 and (a0+a1)*(b0+b1). The sums and the recombination run on the
       add/subtract units.
   * - Add/subtract
     - ``mle_addsub``
     - 2
     - 384-bit modular add, subtract, negate and move, operands and result below p. Three pipeline
       stages, one operation per cycle.
   * - Bank
     - ``mle_bank``
     - 6
     - Three ``sram_256x128`` side by side, 256 words of 384 bits. Each macro has its own address,
       enable and write data registers and its own read register. The write data and read
       registers are clock gated, and only the enables and the read flag are reset.
   * - Crossbar
     - ``mle_xbar``
     - 1
     - Six 384-bit read buses, one per bank, to seven destinations (one operand port per lane, two
       per add/subtract unit). Write-back to the two scratch banks from the lanes, the add/subtract
       units, the input unit and two constant codes (zero and R mod p) that need no register. Each
       destination segment's 6:1 select (``mle_xbar_select``) and each source's stage of the
       write-back OR chain (``mle_write_stage``) is a kept module, so that the layout finds its
       cells by name.
   * - Step sequencer
     - ``mle_sequencer``, ``mle_schedule``
     - 1
     - Token queue, batch sections, line index, host cycles, and the generated schedule ROM.
   * - Input unit
     - ``mle_host_in``
     - 1
     - Stream input. Checks each element against p, writes coefficient beats into the coefficient
       macros and points into the next-batch area.
   * - Output unit
     - ``mle_host_out``
     - 1
     - Reads results from scratch in host cycles and sends each element as three beats, or sends
       zeros for a rejected job.
   * - Registers
     - ``mle_csr``, ``mle_status``
     - 1
     - AXI4-Lite slave in the ``axil_clk`` domain, and the counters and sticky bits in the ``clk``
       domain.
   * - Wrappers
     - ``sram_256x128``, ``clock_gate``, ``reset_sync``
     - 18, one per gated group, 2
     - The SRAM macro, the ASAP7 integrated clock gate (``ICGx1_ASAP7_75t_R``, test enable on
       ``scan_en``) and the reset synchronizer.

LANES is a parameter of ``rtl/mle.v`` (3, 6 or 9). The schedule ROM is generated for one value and
for one set of unit timing constants, and the RTL does not elaborate with a table made for others.


Data formats
------------

A field element is 384 bits, twelve limbs of 32 bits with limb 0 least significant. It is held in
Montgomery form with R = 2^384 and is fully reduced below p whenever it is stored. The Montgomery
constant is n' = -p^-1 mod 2^32 = 0xfffcfffd. The modulus p is given in interface.rst. In a bank
word macro k holds bits 128k + 127 to 128k, which is also the order of the three stream beats.

The tower is built as follows.

.. code-block:: text

   Fp2  = Fp[u]  / (u^2 + 1)
   Fp6  = Fp2[v] / (v^3 - (u + 1))
   Fp12 = Fp6[w] / (w^2 - v)

An Fp12 element is stored as its twelve Fp elements in model order (interface.rst, Result packet).
The schedule uses exactly these formulas, and the generator checks its table against the model.

.. code-block:: text

   Fp2 product (Karatsuba)      t0 = a0*b0,  t1 = a1*b1,  t2 = (a0 + a1)*(b0 + b1)
                                c0 = t0 - t1,  c1 = t2 - t0 - t1
   line value at P = (px, py)   c0' = ell_0 * py,  c1' = ell_1 * px
                                f = f.mul_by_014(ell_2, c1', c0')
   mul_by_014(c0, c1, c4)       aa = f.c0.mul_by_01(c0, c1),  bb = f.c1.mul_by_1(c4),  o = c1 + c4
                                f.c1 = (f.c1 + f.c0).mul_by_01(c0, o) - aa - bb
                                f.c0 = bb.mul_by_nonresidue() + aa
   Fp12 square                  as zkcrypto Fp12::square, two Fp6 products
   conjugation                  negate the six c1 elements

A line is three Fp2 values (ell_0, ell_1, ell_2) from homogeneous projective doubling and addition
steps, stored as six elements in the order of interface.rst. A line evaluation costs eight Fp
products for both points, a sparse multiply 13 Fp2 products and a square 12. The first step folds
f = 1 into the first line. After point 1's first doubling line f is the sparse element itself,
written with constant zeros. This equals the formula exactly.


Memories and address map
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 27 27

   * - Bank
     - Index
     - Contents
     - Written by
     - Read by
   * - S0
     - 0
     - scratch, next-batch points
     - sequencer (write-back), input unit
     - lanes, add/subtract units
   * - S1
     - 1
     - scratch, result area
     - sequencer (write-back)
     - lanes, add/subtract units, output unit
   * - C0 to C3
     - 2 to 5
     - coefficients
     - input unit
     - lanes

Every bank has one port and serves one request, a read or a write, per cycle.

Scratch
~~~~~~~

A scratch address is {slot[1:0], offset[5:0]}, which gives each slot 64 words in each scratch bank.
The layout is the same for every slot. The generator allocates the temporaries, and f is kept in
both banks because the two operands of an add/subtract operation come from different banks unless
they are one value.

====  ===========  ===================================================  ============================
Bank  Offsets      Content (per slot)                                   User
====  ===========  ===================================================  ============================
S0    0 to 11      f, model order                                       schedule
S0    12 to 55     temporaries                                          schedule
S0    56 to 59     next batch's P1.x, P1.y, P2.x, P2.y                  input unit writes, START reads
S0    60 to 63     this batch's P1.x, P1.y, P2.x, P2.y                  START writes, schedule reads
S1    0 to 11      f, model order                                       schedule
S1    12 to 51     temporaries                                          schedule
S1    52 to 63     result element k at offset 52 + k, model order       END writes, output unit reads
====  ===========  ===================================================  ============================

A value that is read from both banks is written to both at the same offset. The next-batch area may
be written only while it is free. START copies it into the batch's own point words and frees it.
The result area is rewritten by END only after the output unit has read the previous results.

Host cycles
~~~~~~~~~~~

A free-running 4-bit counter ``host_phase`` in the sequencer marks one cycle in 16. When host_phase
is 15 in a bank's address-register cycle, S0 belongs to the input unit (one write) and S1 to the
output unit (one read). The sequencer raises ``host_slot`` in the cycle before. A round begins when
the bank address registers hold host_phase 0, so the host cycles fall at round offsets 15, 31, and
so on to 303, 19 in each round. The schedule never uses S0 or S1 in those cycles. The input unit
holds one element meanwhile (``s_axis_tready`` low), and the output unit reads at most one element
per 16 cycles.

Coefficients
~~~~~~~~~~~~

The packet element with index g = 12k + 6q + e (line k, point q, element e) is stored in bank
C(g mod 4) at address g div 4, and the 816 elements fill addresses 0 to 203. Because 12k is a
multiple of four, the twelve elements j = 6q + e of line k always sit at the same places relative to
address 3k.

====  ========  =====  ===========  ====  ========  =====  ===========
j     Element   Bank   Address      j     Element   Bank   Address
====  ========  =====  ===========  ====  ========  =====  ===========
0     Q1 e0     C0     3k           6     Q2 e0     C2     3k + 1
1     Q1 e1     C1     3k           7     Q2 e1     C3     3k + 1
2     Q1 e2     C2     3k           8     Q2 e2     C0     3k + 2
3     Q1 e3     C3     3k           9     Q2 e3     C1     3k + 2
4     Q1 e4     C0     3k + 1       10    Q2 e4     C2     3k + 2
5     Q1 e5     C1     3k + 1       11    Q2 e5     C3     3k + 2
====  ========  =====  ===========  ====  ========  =====  ===========

Q1 is the public key and Q2 the negated generator. The schedule addresses a line as base 3k plus a
constant, with k held in the sequencer's line index register. A coefficient packet writes the banks
directly, one macro per beat, while the sequencer is idle, and needs no host cycles.


Read path and READ_LATENCY
--------------------------

Cycle t is the cycle in which a bank's address register holds a request and drives the macro pins.
The sequencer presents each request one cycle earlier so that it is registered at t.

=======  ==========================================  =========================================
Cycle    Register holding the data                   Place
=======  ==========================================  =========================================
t        bank address register                       channel beside the macro
t + 1    macro output (``rd_out``)                   macro
t + 2    bank read register                          channel beside the macro
t + 3    crossbar register of the destination        destination's column in the field
t + 4    operand register of the lane or adder       destination's column
=======  ==========================================  =========================================

READ_LATENCY = 4 is one parameter, used by the sequencer, the crossbar and the generator, and
reported in CONFIG. The requirement allows five cycles from a scratch read address to an operand
register. The frozen RTL uses four, and the schedule is generated for four, so a fifth cycle would
now mean a new schedule and a new freeze. The crossbar register is copied for each 64-bit segment of its column,
each copy with its own clock gate, and the operand load enables are made in the crossbar one cycle
after the capture.

A write is selected from its source's result register into the bank's write data and address
registers at the end of cycle t - 1, and the macro writes at the end of cycle t. A read whose
address register cycle is t + 1 or later returns the new data.

Two assertions in ``rtl/mle_sequencer.v`` check these rules in every simulation: R1 (no bank sees
two requests in one cycle) and R4 (every operand load lands exactly READ_LATENCY cycles after its
read). A third checks that no scratch request falls in a host cycle.


Unit timing
-----------

The lanes and add/subtract units export their timing as parameters in ``rtl/mle_lane_timing.vh``
and ``rtl/mle_addsub_timing.vh``, which the sequencer and the generator read. A lane product started
in cycle c uses A and B as they stand in cycle c and has its result in R from cycle
c + LANE_LATENCY, with a one-cycle ``done``. A and B may be reloaded from cycle c + LANE_HOLD while
the product still runs, and R holds its value until the next ``done``. An add/subtract operation
issued in cycle c has its result in cycle c + ADDSUB_LATENCY and keeps it until the next result.

===============  ============================================  ========  =====
Parameter        Meaning                                       Target    Value
===============  ============================================  ========  =====
LANE_LATENCY     start to result in R                          <= 300    294
LANE_HOLD        cycles A and B must stay unchanged            (none)    277
LANE_INTERVAL    minimum cycles between two starts             <= 292    289
ADDSUB_LATENCY   issue to result                               3         3
READ_LATENCY     bank address register to operand register     4         4
===============  ============================================  ========  =====

A Montgomery product of 12 limbs takes 144 limb products for a*b and 144 for m*p, one a cycle on the
lane's multiplier. The floor for LANE_INTERVAL is therefore 288 cycles.


Schedule
--------

Time is divided into rounds of RL cycles. RL is the smallest multiple of 16 that covers
LANE_INTERVAL and LANE_HOLD, 304 cycles. With three lanes there is one Fp2 group, and the four slots
take the rounds in turn, so round r belongs to slot r mod 4. Four rounds, one macro-step for each
slot, make a period of 1,216 cycles.

In its round a slot gets one macro-step on the lanes, up to three lane products with their operand
loads. Lane k reads A at round offset 2k and B at 2k + 1, starts at 2k + 5, and writes its result in
the next round at offset 6 + k. Three A operands cannot load in one cycle, because the two scratch
banks give at most two scratch reads per cycle, so the loads are staggered over the first six cycles
of the round. The generator packs whole Karatsuba triples together where it can.

The add/subtract units run a macro-step's bundle of additions in the round after it, which prepares
the slot's operands for its next macro-step three rounds later. An operation issued at round offset
c reads its operands at c - 4 and has its result written at c + 4. At three lanes c lies between
offsets 10 and 299, and two entries on one unit are at least two cycles apart. Each unit has its own
table and its own table walker.

LANES = 6 or 9 gives two or three groups. A team of two or three slots then shares a round, its
table entries issued for each slot on consecutive cycles (slot copies), and a period has two rounds.
The figures in this document are for LANES = 3, the value that is built.

A batch is a sequence of sections.

===========  ================================================================================
Section      Work
===========  ================================================================================
START        Copies the next-batch points into the batch's own words and frees the area.
LINE_FIRST   Step 0's doubling lines (line 0), with f = 1 folded into point 1's line and the
             zero elements written as constants.
SQUARE       f = f^2.
LINE         Both points' lines at the current line index, evaluated and multiplied into f.
END          Conjugates f into the result area. Waits until the output unit is idle and no job
             is pending, then hands the batch to the output.
===========  ================================================================================

A batch of loop length L runs START, LINE_FIRST on line 0 and LINE on line 1 (step 0's addition
line). Each later step runs SQUARE and LINE, and steps 2, 5, 14 and 46 add a second LINE for the
addition line. END comes last. The line index advances after each LINE_FIRST and LINE. The sections
were traced from the model's tower code with its constants folded.

The generator ``gen/schedule.py`` (Python, standard library only) writes ``rtl/mle_schedule.v``, a
ROM in one case statement, and ``rtl/mle_schedule.vh`` with the round layout and the timing the
table was made for. Both say in their first line that they are generated. The generator then
simulates the table cycle by cycle on random scratch contents, with banks, crossbar and units as
black boxes with the latencies above, compares every stored value with the model, and checks bank
conflicts, read-after-write distances, unit occupancy, host cycles and READ_LATENCY, for every
section and for whole batches back to back with host traffic.

The table below is the printout of ``gen/schedule.py`` for LANES = 3.

======================================  ========  =======  =========  =======
Section                                 Products  Periods  Adder ops  Cycles
======================================  ========  =======  =========  =======
START                                   0         1        4          1,216
LINE_FIRST                              26        9        80         10,944
SQUARE                                  36        12       161        14,592
LINE                                    86        29       228        35,264
END                                     0         1        12         1,216
Doubling step (SQUARE + LINE)                                         49,856
Addition step (SQUARE + LINE + LINE)                                  85,120
Batch overhead (START + END)                                          2,432
======================================  ========  =======  =========  =======

Products and adder ops are per slot. The lanes are nearly full in every section, since 26, 36 and
86 products need at least 9, 12 and 29 periods of three.

=========  ===============  ==================
L          Cycles per step  Bound (190,000 / 3)
=========  ===============  ==================
1          48,640           63,333
2          49,248           63,333
3          61,205           63,333
63         52,075           63,333
=========  ===============  ==================

The full loop is 18% inside the bound and the testbench's workload (L = 2) 22%. The tightest loop
length is L = 6 at 61,408 cycles per step, 3% inside. The ROM holds 52 lane entries of 104 bits and
two adder tables of 243 and 242 entries of 39 bits, 24,323 bits in all.


Job flow
--------

The input unit checks each element against p as it arrives. The first beat of a packet is not taken
until the previous packet has ended and this one is granted. A points packet needs fewer than four
queued tokens, a coefficient packet an idle engine and an empty queue. The port holds two beats.

A points packet is written into the next-batch area in S0 host cycles. If the area still holds the
points of a batch that has not started, the input unit takes the first element and two more beats
and then waits for ``points_release``. At its last beat the packet becomes a token, good or reject,
in the four-entry queue. A packet that interface.rst rejects gives a reject token, and a long one is
drained to its ``tlast``. A coefficient packet clears COEF_VALID when its first beat is taken and
writes C0 to C3 directly.

The sequencer decides once a round what the next round runs. It takes a token only while ENABLE is 1,
and only when it is idle or a batch's END has just finished. A good token starts a batch. LOOP_LEN is
copied into a ``clk``-domain register and held until the batch ends, and ENABLE does nothing more
than gate the taking of tokens. ``points_release`` pulses at the end of the round that holds START's
last bundle. The next batch's START runs alongside the previous batch's last bundle, so batches back
to back lose no rounds. ``job_valid`` and ``batch_done`` pulse at the end of the round that holds
END's last bundle.

A reject token is taken at once. Its zero job goes to the output unit after any computed job ahead
of it, once the output unit is ready, and the output unit sends four all-zero results. The output
unit sends at most one beat every second cycle. It reads a computed batch's results from the S1
result area, one element per S1 host cycle (interface.rst gives the shortest time to send them). It
keeps one element while ``m_axis_tready`` is low. Results therefore leave
in token order.


Clocks and resets
-----------------

=============  ==========  =========  ==========================================================
Clock          Port        Period     Domain
=============  ==========  =========  ==========================================================
``clk``        south       709 ps     everything except the register slave
``axil_clk``   west        1,418 ps   AXI4-Lite slave, CTRL, command toggle
=============  ==========  =========  ==========================================================

``axil_clk`` is divided from the same source outside the block and rises with every second rising
edge of ``clk``. It has its own port and its own tree. The clocks are related. Every path between
them is timed as a single ``clk`` period, and there are no synchronizers between them. Events cross
as levels or toggles, never as pulses.

=====================================================  ================  ==========================
Signal                                                 Direction         Form
=====================================================  ================  ==========================
ENABLE                                                 axil to clk       level, read when a token
                                                                         may be taken
LOOP_LEN                                               axil to clk       level, copied when a
                                                                         batch starts
CLEAR_ERRORS                                           axil to clk       toggle
CLEAR_BATCHES (from release 1.1)                      axil to clk       toggle
counters, sticky bits, COEF_VALID, BUSY, OUTPUT_BUSY   clk to axil       level, registered once
                                                                         in ``clk``
core reset state                                       clk to axil       registered level
=====================================================  ================  ==========================

The counters and sticky bits are ``clk``-domain registers placed in the west strip beside the
register slave. Only single-bit events cross the field.

Each domain has one ``reset_sync`` (two flops with asynchronous clear and synchronous release,
bypassed in ``test_mode``). The ``clk`` synchronizer stands beside ``rst_n`` in the south band and
the ``axil_clk`` synchronizer beside ``axil_rst_n`` in the west strip. The synchronizer output
drives one further register stage, the distribution register. ``clk`` has four of them (west strip,
field, east block, south band) and ``axil_clk`` one. All copies of a domain load from the same
synchronizer output at the same depth, so every part of a domain leaves reset in the same cycle.
All other registers use the distributed level as a synchronous reset and can be ASAP7 scan flops,
which have no asynchronous reset. Control state is reset. Operand, accumulator and SRAM data are not.

Every ready and valid output is the AND of its logic with the synchronizer output and with the
distributed level. It drops as soon as the reset asserts and rises only after the logic behind it
has left reset.

The core reset state reaches the ``axil_clk`` domain only through one ``clk`` register
(``core_reset_q`` in ``mle_status``), which samples the distributed core reset level and which the
register slave reads directly. STATUS.CORE_RESET, the refusal of CMD writes and the clearing of the command
toggle all use that one register and cannot disagree. The command toggle in the ``axil_clk`` domain
flips on every accepted CLEAR_ERRORS, and from release 1.1 a second toggle beside it on every
accepted CLEAR_BATCHES, with the same reset and the same copy in the core (eco1.rst). Each toggle is
cleared only at an ``axil_clk`` edge where the ``axil_clk`` distributed reset is low and that
register shows the core in reset. During a core reset the core's copy of the toggle is loaded from
it. A reset of one domain alone therefore never creates or repeats a command.

The minimum reset lengths in interface.rst cover the synchronizer, the distribution register, the
port gating and the command and status crossings.


Modes and scan
--------------

========  =============  ===========  ==========================================  ==============
Mode      ``test_mode``  ``scan_en``  Clocks                                      Constraints
========  =============  ===========  ==========================================  ==============
func      0              0            ``clk`` 709 ps, ``axil_clk`` 1,418 ps       func SDC
shift     1              1            both 10 ns                                  shift SDC
========  =============  ===========  ==========================================  ==============

The design is full scan. Every register except the reset synchronizer flops is an ``SDFH`` scan
flop, swapped in after the floorplan. The flops are stitched by location into 16 chains after a
first global placement. Chain 0 holds the ``axil_clk`` registers and runs in the west strip, and
only its output wire crosses the block. Chains 1 to 15 hold the ``clk`` registers, each in one
horizontal band of the block with about the same flop count, running west to east. Chain k starts at
``scan_in[k]`` on the west edge and ends at ``scan_out[k]`` on the east edge, where an AND with
``test_mode`` holds the output low outside test mode. In the RTL ``scan_out`` is 0 and ``scan_in``
is unread.

Clock gates sit on the lane operand (A, B), sum (T) and result (R) registers, on each segment of the
crossbar registers, on the bank write data and read registers and on idle add/subtract units. Their
test enable is ``scan_en``, so every gated clock runs in shift. In ``test_mode`` the synchronizers
are bypassed and each reset comes straight from its port. The flow's SDC leaves ``test_mode`` and
``scan_en`` free, with input delays of 0 ps, so that shift paths get hold repair. Only the
sign-off's constraints hold them, at 0 in ``func`` and at 1 in ``shift``.


Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, at 62% starting utilization (standard cells and
macros over the core). The die and the core are the same rectangle, 304.67 x 203.04 um (5,642
sites by 752 rows), fixed at RTL freeze from the frozen synthesis and derived in the last section.
Coordinates below are for this outline, with the origin at the south-west corner.

The macros stand in two-high stacks flush with the north edge, the lower macro 0.96 um below the
upper one, which leaves a south band of 34.08 um. The gap gives the router room at the seam, where
the lower macro's clock and enable pins and the upper macro's first read pin meet. A macro's pins are all on one long edge on M4 and its obstruction covers M1 to M4. A
wire crosses a stack east-west only on M6 (M5 and M7 run north-south). Every macro's pins face a
placeable area at least 10 um wide (a channel, the west strip or the field), which is tapped and
holds the bank registers, the SRAM input hold buffers and the macros' last clock buffers. No stack
can stand in the keep-out's columns, and the macros split into a west block and an east block
either side of the compute field. Data moves west to east: stream input and coefficients, lanes,
scratch, stream output.

The keep-out's halo begins at x = W/3 - 22 = 79.56 um. The west block holds one back-to-back pair
of stacks: W1 faces the west strip and W2 faces the field, so the west block needs no channel of its
own and ends at 48.44 um, 31.1 um short of the halo. The east block holds seven stacks. E1 stands
alone with its pins facing the field, and E2 to E7 form three pairs across channels 1 to 3 of
10 um each (Channels). The field is 109.2 um wide, and its east passage between the halo and E1
is 34.1 um.

Regions
~~~~~~~

==============  ================  ==============  ===================================================
Region          x (um)            y (um)          Contents
==============  ================  ==============  ===================================================
West strip      0 to 15.0         0 to 203.04     stream-input and AXI4-Lite port registers, input
                                                  unit, register slave, counters, ``axil_clk``
                                                  reset synchronizer, W1's bank registers
West block      15.0 to 48.44     34.1 to 203.04  stacks W1 and W2, back to back
Compute field   48.44 to 157.63   0 to 203.04     lane and add/subtract columns, crossbar registers,
                                                  scratch write selection, the keep-out, W2's bank
                                                  registers in its west 6 um and E1's in its east
                                                  6 um
East block      157.63 to 304.67  34.1 to 203.04  stacks E1 to E7 and channels 1 to 3, banks S0,
                                                  S1, C2, C3 and the lower two thirds of C1, output
                                                  unit in channel 3
South band      15.0 to 304.67    0 to 34.08      sequencer and schedule ROM, ``clk`` reset
                                                  synchronizer, output port registers at the east
                                                  end, wiring that does not fit on M6
Keep-out        81.56 to 121.56   30.76 to 70.76  reserved for the chip's monitor
==============  ================  ==============  ===================================================

Macros
~~~~~~

Each upper macro spans y 119.04 to 203.04 and each lower macro y 34.08 to 118.08. Orientation R0 has
the pins on the west edge and MY on the east edge. The bit range is the third of the bank word that
the macro holds.

=====  ================  ============  =====================  =====================
Stack  x (um)            Pins face     Upper macro            Lower macro
=====  ================  ============  =====================  =====================
W1     15.00 to 31.72    west strip    C0 383:256, R0         C0 127:0, R0
W2     31.72 to 48.44    field         C1 383:256, MY         C0 255:128, MY
E1     157.63 to 174.35  field         S0 383:256, R0         S0 127:0, R0
E2     174.35 to 191.07  channel 1     S1 383:256, MY         S0 255:128, MY
E3     201.07 to 217.79  channel 1     S1 255:128, R0         S1 127:0, R0
E4     217.79 to 234.51  channel 2     C1 255:128, MY         C1 127:0, MY
E5     244.51 to 261.23  channel 2     C2 383:256, R0         C2 127:0, R0
E6     261.23 to 277.95  channel 3     C3 383:256, MY         C2 255:128, MY
E7     287.95 to 304.67  channel 3     C3 255:128, R0         C3 127:0, R0
=====  ================  ============  =====================  =====================

The channels are 1 (191.07 to 201.07), 2 (234.51 to 244.51) and 3 (277.95 to 287.95). The scratch
banks, which carry most operand traffic, stand next to the field, and E1 faces the add/subtract
columns directly. The west block has room for four macros, so C1 is split between W2 and E4, and its
14 control wires go to both sides.

Keep-out
~~~~~~~~

The keep-out is the 40 x 40 um square centred at (W/3, H/4), reserved for the chip's thermal and
supply monitor. The block keeps every wire of its own on M1 to M7 out of the square: a placement
blockage and a routing blockage on M1 to M7 cover the square and a 2 um halo around it, and filler
and metal fill are kept out of it too. The supply mesh on M8 and M9 runs on over the square, because
a mesh that stops at its edges leaves the cells just north of it far from any strap. A 10.8 um
square opening at the keep-out's centre is reserved on M8 and M9 for the monitor's own connections
(integration.rst).

Lane and add/subtract columns that meet the keep-out hold their bits in the rows above and below
it. To keep the buses straight, every column uses the same bit-to-height map, which skips the rows
of the square and its halo (y 28.6 to 72.9 um, rounded out to whole rows). Bits 0 to 68 sit below
the skipped rows and bits 69 to 383 above them. A map that starts above the square, so that the band
under it carries only wires that pass through, was tried and dropped: it packs the columns into the
rows above the square and quadrupled the global route's overflow (``runs/floorplan_3.rst``).

Bit slices
~~~~~~~~~~

Each lane and each add/subtract unit is a vertical column. Bit i of its operand, sum and result
registers sits at the i-th of 384 heights of the map above, and the read and write buses run
east-west at the same heights. The add/subtract units take the two columns next to
the scratch banks and the lanes the three columns to the west. The columns are sized by row area, so
that each holds the same cell density: a column that the keep-out cuts is wider by the rows that the
square takes from it. Control to a column is registered in that column and replicated for each
64-bit segment. A script places the scripted registers (lane ``a_q``, ``b_q``, ``t_q``, ``r_q``,
add/subtract ``a_q``, ``b_q``, ``s1_*``, ``s2_*``, ``r_q``) on their sites before global placement.
The exception is the lane's sum ``t_q``, a delay line read at word 0 and written at words 10 and 11.
Its words form a folded ring of 16-row steps in the middle of the rows above the keep-out (words 12,
0, 11, 1, 10, 2, 9, 3, 8, 4, 7, 5, 6 from the bottom), so that every shift spans at most two steps,
and the multiplier's ``product_q`` and the accumulator's ``head_q``, ``carry_q`` and ``top_q`` are
placed beside its lower half. The accumulator's logic gathers there, away from the keep-out's
corners, where the wires that pass the square turn. The sequencer's start, go and operation registers of each unit sit at the
middle height of its column. After detailed routing at least 95% of them lie within 2 um of their
sites and none has left its column.

The bank registers of each macro are held in the channel or strip its pins face by a region during
global placement, and the regions are then released, because the legalizer keeps every later cell
(clock, hold and repair buffers) out of a region's rows. The macros of W2 and E1 face the field, and
theirs take a 6 um strip at the field's west and east edges.

Region density
~~~~~~~~~~~~~~

The regions that hold columns are counted from the frozen netlist's unit areas (placed cell
outlines before scan flops and repair): three lanes of 1,585 um2, two add/subtract units of
1,776 um2, seven crossbar destinations of 314 um2, and 567 um2 of scratch write selection and
crossbar control, 11,074 um2 in all. The columns have equal density by construction. The count
leaves the 6 um strips of W2 and E1 to their bank registers (about 430 um2 in 2,016 um2 of rows), so
the columns' own rows are those between x 54.4 and 151.6 um less the keep-out's rows, 17,785 um2.
The last column gives the placement of ``runs/route_4.rst``, after its setup repair and before the
clock tree, with the strips counted in the regions beside them. The released layout
(``runs/route_5.rst``) keeps that floorplan and its placement settings, and was not recounted.

==================================  =============  =============  =======  ========  ========
Region                              x (um)         y (um)         Rows     Planned   Placed
==================================  =============  =============  =======  ========  ========
field west of the keep-out          54.4 - 79.6    0 - 203.0      5,100    62%       64%
field above the keep-out            79.6 - 123.6   72.9 - 203.0   5,726    62%       72%
band under the keep-out             79.6 - 123.6   0 - 28.6       1,259    62%       31%
field east of the keep-out          123.6 - 151.6  0 - 203.0      5,699    62%       68%
strips of W2 and E1                 6 um each      34.1 - 203.0   2,016    21%       (in the above)
south band under the east block     157.6 - 304.7  0 - 34.1       4,961    (none)    4%
channels 1 to 3                     10 um each     34.1 - 203.0   4,516    (none)    32%
==================================  =============  =============  =======  ========  ========

The columns are planned at 62% of their rows before repair buffers, near the aim of 60%. The
placer packs the rows above the keep-out tighter (72%), where the lanes' sums and multipliers stand,
and leaves the band under it at 31%. The sequencer and the schedule ROM,
which the earlier floorplans placed under E1, now stand in the field's south-east corner, and the
south band under the east block holds little more than the output port registers.

Pins
~~~~

=====  ==================================================================  =====  ========
Side   Pins                                                                Count  Layers
=====  ==================================================================  =====  ========
West   ``s_axis_*`` (132), ``s_axil_*`` (106), ``axil_clk``,                258    M4, M6
       ``axil_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``
East   ``m_axis_*`` (131), ``scan_out[15:0]``                              147    M4, M6
South  ``clk``, ``rst_n``, between the keep-out and the east block          2      M5
=====  ==================================================================  =====  ========

Each bus is placed in bit order as one group. On the west edge the stream input sits beside the
input unit and the AXI4-Lite group north of it. On the east edge the output pins run from y 1.0 to
26.2 um at 0.192 um, inside the south band beside the output port registers, because stack E7
closes M4 at the edge above the band. Each ``scan_out[k]`` sits at the height of its chain's band. The north
edge has no pins.

Layers
~~~~~~

Signals and clocks route on M1 to M7. M8 and M9 carry only the supply mesh and the block's supply
pins. M7 carries signals, and the power grid uses it only for the vias between M6 and M8.

Routing demand
~~~~~~~~~~~~~~

Because east-west wiring crosses a stack only on M6, every stack boundary is counted against the M6
tracks over the stack plus the south band. Over a stack, 168 um at the ASAP7 M6 pitch of 0.064 um
gives 2,625 tracks. The M6 power straps come in pairs every 10.8 um, and each pair (two 0.288 um
straps, 0.096 um apart, with spacing to signals) takes 12 tracks. Sixteen pairs take 192, and 2,433
remain. The band, 35.0 um high, has 729 M4 and 547 M6 tracks. Less three M6 strap pairs (36 tracks)
and a fifth kept for the band's own cells, 890 remain for through wiring. In the field beside the
keep-out the cut is 155.5 um high (the height less the square and its halo), and M6 with M4 at half
gives 3,870 tracks there after 15 strap pairs.

Demand is counted in wires. A read bus carries 128 wires per macro third from the bank read
registers to the field, and a scratch write bus 128 per third from the field to the bank. Every bus
runs at its bit height, so bits 0 to 68 of each third 0 (69 wires) run in the band and the rest on
M6, 315 wires for a whole bus. The host paths between the edges and the banks stay 128 bits wide.
The input unit assembles a points element in a register at the east edge of the field, beside the
scratch write selection. The output unit holds its element in channel 3 and reads it from S1's read
registers in channel 1 over a 384-bit path that follows the same rule. No region holds the output
unit, and in the released layout the placer put its 539 registers between x 120 and 210 um, 250 of
them in the south band and none in channel 3. The host beat path from the
input unit is 144 wires (128 data and 16 address and enable). Bank control is 14 wires per bank and
channel from the sequencer. The link between the register slave and the core, with resets, is 24
wires, and the one between the sequencer and the output unit 10. Scan adds 16. Host, control and
links run in the band.

.. list-table::
   :header-rows: 1
   :widths: 17 11 30 10 20 12

   * - Boundary
     - x (um)
     - On M6
     - M6 use
     - In the band
     - Band use
   * - West block (W1 and W2, back to back)
     - 15.0 to 48.4
     - C0 thirds 0 and 2 187, scan 16
     - 203 of 2,433 (8%)
     - C0 69, host 144, link 24, C0 control 14
     - 251 of 890 (28%)
   * - Field beside the keep-out, between lane 2 and add/subtract unit 0
     - 79.6 to 123.6
     - read buses 2,304, write buses 768, host 144, link 24, control 28, scan 16 over the whole
       height (M6 and M4 at half)
     - 3,284 of 3,870 (85%)
     - counted with M6
     - (none)
   * - E1 and E2 (field to channel 1)
     - 157.6 to 191.1
     - S0 third 1 128, S1 315, C1 thirds 0 and 1 187, C2 315, C3 315, S0 write third 1 128,
       S1 write 315, scan 16
     - 1,719 (71%)
     - S1, C1, C2, C3 and S1 write 345, host 144, control 84, output link 10
     - 583 (66%)
   * - E3 and E4 (channel 1 to channel 2)
     - 201.1 to 234.5
     - C1 thirds 0 and 1 187, C2 315, C3 315, S1 to the output unit 315, scan 16
     - 1,148 (47%)
     - C1, C2, C3 and the output path 276, host 144, control 56, output link 10
     - 486 (55%)
   * - E5 and E6 (channel 2 to channel 3)
     - 244.5 to 278.0
     - C2 third 1 128, C3 315, S1 to the output unit 315, scan 16
     - 774 (32%)
     - C3 and the output path 138, host 144, control 28, output link 10
     - 320 (36%)
   * - E7 (channel 3 to east edge)
     - 288.0 to 304.7
     - ``m_axis_*`` 131, ``scan_out`` 16
     - 147 (6%)
     - counted with M6
     - (none)

All counts are planned estimates. The field beside the keep-out is the tightest boundary, because
all six read buses cross it inside the lane group and the square takes 44 um of its height. Its count
leaves out M2 and takes M4 at half. Global routing checks every boundary, and its overflow at each
is recorded with the first full-size placement (``runs/place_1.rst``).

The table gives the global route's use of each cut, upper part and band, in the first placement
(``runs/place_1.rst``, cuts taken in the middle of a routing cell, which also counted local nets), in
the layout of the frozen netlist on the earlier floorplan (``runs/route_2.rst``, cuts at routing-cell
edges) and in ``runs/route_4.rst``. Every cut is inside its tracks on average. The overflow of
route_4 (1,540 tracks) lay over E1's west edge (717), where the buses from the east block leave M6,
in the rows just above the keep-out (494) and in the passage east of it (307). The released layout
(``runs/route_5.rst``) leaves 1,765, over E1's west edge (923), where the SRAMs' own M7 supply
straps now close tracks too, above the keep-out (485) and east of it (343), and detailed routing
closes it.

==============================  ==================  ==================  ==================
Boundary                        place_1             route_2             route_4
==============================  ==================  ==================  ==================
W1                              74% / 38%           30% / 9%            20% / 12%
W2                              159% / 64%          71% / 31%           (with W1)
Field beside the keep-out       229% / 173%         54% / 84%           47% / 34%
E1 and E2                       176% / 154%         84% / 65%           85% / 25%
E3 and E4                       58% / 106%          42% / 44%           51% / 16%
E5 and E6                       34% / 48%           35% / 15%           39% / 9%
E7                              2% / 14%            1% / 7%             1% / 7%
==============================  ==================  ==================  ==================

Power grid
----------

=====  ==========  =====================================================  ===========  ============
Layer  Direction   Use                                                    Width (um)   Pitch (um)
=====  ==========  =====================================================  ===========  ============
M1     horizontal  rails on the row boundaries                            0.018        0.54 per net
M2     horizontal  rails over the M1 rails                                0.018        0.54 per net
M5     vertical    strap pairs, continued over every macro and tied to    0.12         2.16
                   its M4 rails at each crossing
M6     horizontal  strap pairs                                            0.288        10.8
M7     vertical    narrow straps under every second M9 pair, which carry  0.288        21.6
                   the vias between M6 and M8 and nothing else
M7     vertical    strap pairs over every macro, from its M6 straps to    0.288        10.8
                   the M8 mesh
M8     horizontal  mesh, straps over every M6 pair                        1.6          10.8
M9     vertical    mesh, the block's supply pins                          1.6          10.8
=====  ==========  =====================================================  ===========  ============

The grid leaves the keep-out square open on M1 to M7. M8 and M9 run on over it, except for the
10.8 um opening reserved at its centre for the monitor's connections, where the straps stop at the
opening's edge and stay tied to the mesh on both sides.

The static drop limit is 3% of the supply on each net (VDD drop and VSS rise separately), at the
power of the sustained workload with each SRAM at 2 mW. The sign-off takes it at the typical corner,
where 3% of 0.7 V is 21 mV. The budget is shared out between the levels of the grid.

===========================================  =========  ===============
Part of the path                             Share      Measured
===========================================  =========  ===============
M9 and M8 mesh, feed point to M6             1.0%       not split out
M6 and M5 straps with their vias             1.0%       not split out
M2 and M1 rails with the cell vias           0.5%       not split out
Reserve                                      0.5%
Total per net                                3.0%       2.26% VDD, 1.51% VSS
===========================================  =========  ===============

The block is fed at points on its M9 straps at the chip grid's pitch of 43.2 um in both directions,
about 35 points per net. It is not fed over whole straps. In the chip the supply reaches the block
only through the via arrays where the chip's top-level straps cross the block's M9 straps, and
feeding whole straps would hide the drop along them. The chip's straps are laid over the block's
mesh: the columns of each net stand on its M9 straps and the rows on its M8 straps, so every point is
a crossing of the mesh. The pitch is a multiple of both strap pitches, and the columns and rows of
each net are centred on the block (VDD columns at x = 25.2 + 43.2k um, VSS at 1.0 + 43.2k, VDD rows
at y = 14.2 + 43.2k um, VSS at 11.6 + 43.2k). Points
that would fall on the keep-out move to the nearest strap beside it. Integration must feed the block
at least this densely and at these places (integration.rst).

The mesh is dense because M9 has 0.4 ohm a square in the sign-off's rules. With 1.0 um straps at
21.6 um and the VDD columns off-centre, the drop was 9.35% on VDD and 5.12% on VSS. Centred columns,
1.6 um straps with M9 at 10.8 um, and rows on the M8 straps brought it to 4.35% and 2.61%
(runs/signoff_2.rst), with the worst points just north of the keep-out, where the mesh was open.
With the mesh running on over the square, the drop was 4.63% on VDD and 2.02% on VSS
(runs/signoff_3.rst), with the worst points at the SRAMs.

The SRAMs draw most of the current. The sign-off takes each at its Liberty power for the workload
plus the 2 mW of the limits, 5.9 mW in all, so 18 macros draw 107 mW of the block's 146 mW. The core
M7 straps, every 21.6 um, miss half of the macros, which then drew their current sideways along
M6. Each macro therefore has M7 strap pairs of its own at 10.8 um, and M8 runs over every M6 pair,
which took the drop to 2.26% on VDD and 1.51% on VSS (runs/route_5.rst, runs/signoff_4.rst). The
worst point on both nets is now a clock leaf buffer in the west part of the field.

Because the SRAM model has only a typical view, every figure that rests on its power or timing is an
estimate.


Clock tree
----------

``clk`` enters at the south edge between the keep-out and the east block, near the sequencer, and a
trunk is buffered north to the centre of the field. From there a balanced tree covers the field, the
west strip, the four channels and E1's strip. Branches to the west pass north or south of the
keep-out, never over it. The SRAM clock pins join the register tree, each through a buffer of its
own in the channel or strip beside the pin, fed two levels above the leaf of the macro's address
register so that the macro's inputs keep their hold margin. Clock gates stand at the centre of the
registers they gate, one for each 64-bit segment of a wide register.

``axil_clk`` enters on the west edge and feeds only the west strip. A delay at its root matches its
insertion delay to the mean ``clk`` latency, and crossing paths need no bulk hold repair.

=============================================  ===================  ===============
Item                                           Target               Measured
=============================================  ===================  ===============
``clk`` insertion delay                        about 250 ps         308 ps (SS), 226 ps (TT), 180 ps (FF)
skew at port registers                         within 30 ps         15.5 ps (SS)
clock slew at every register and macro pin     <= 60 ps (typical)   42.8 ps worst, none over
``axil_clk`` insertion against ``clk`` mean    within 30 ps         0.9 ps below (SS), 0.6 ps above (TT)
=============================================  ===================  ===============

The slew limit is checked at the typical corner, and the tree is built to meet it at SS. Flops and
clock buffers are LVT. SLVT is used only on paths that need it, and its share stays within 32% of
cells (6.8% at the first synthesis).


Routed timing ECO
-----------------

The flow's repairs work on estimated wires, and the detailed routes come out longer in places. A
stage on the routed layout (``flow/route_eco.tcl``, after detailed routing) extracts the routes and
moves every logic cell on a path with under 15 ps of setup to the low threshold voltage of its own
footprint, together with the driver of every pin within 20 ps of the 320 ps slew limit. The 15 ps
cover the sign-off's own extraction, whose via resistances differ from the platform's. A change of
threshold keeps the footprint, the pins and every wire, so nothing is placed or routed again. A
driver that is still over the slew limit takes the next drive strength; that cell alone is
legalized, with every other held in place, and its nets alone are routed again. The stage stops
with an error if any other cell changed its footprint, place or nets.

An earlier form of the stage also added and resized cells for setup and hold, and routed a few
hundred nets again. Every run of it left router faults beside the keep-out's halo, where the wires
that pass the square turn (``runs/route_4.rst``). On the present layout the stage changes 261 cells
and routes the nets of one again (``runs/route_5.rst``).

Sizes and margins
-----------------

Lane count
~~~~~~~~~~

The requirement plans six lanes and accepts three to nine in steps of three after trial synthesis.
The rule is to come nearest 90,000 synthesized cells while the routed netlist stays under about
110,000, the most that one sign-off run handles on this machine.

=====  ========  ==========  ==================================================================
LANES  Cells     Area (um2)  Outcome
=====  ========  ==========  ==================================================================
3      78,617    37,031      11,400 below 90,000, full loop 18% inside the throughput bound
6      121,709   42,435      over 110,000 before the layout adds any cell
9      157,890   47,562      24,320, 24,928 and 31,008 cycles per step at L = 1, 2 and 3, about
                             31,211 at L = 6 and 26,636 over the full loop, against a bound of
                             21,111
=====  ========  ==========  ==================================================================

The cells and areas come from the trial synthesis (``runs/synth_trial.rst``), the three-lane row
from the committed RTL and the others from the RTL before it. The nine-lane cycles come from the
present schedule generator, run for nine lanes in a scratch folder (``runs/lanes_9.rst``). It gives
the batch lengths at L = 1, 2, 3 and 63, and the figure at L = 6 adds its step lengths to that at
L = 3. At nine lanes the
add/subtract units, not the lanes, bound the step, and the square takes 13 periods instead of 12.
``LANES`` is 3 in ``rtl/mle.v``, and the schedule is generated for three lanes.

Outline
~~~~~~~

A, the synthesized area of standard cells and SRAMs, sets the outline. At 62% starting utilization
the core area is A / 0.62, and at 1.5:1 the height is the square root of area / 1.5, rounded to
whole rows (0.27 um) and sites (0.054 um). The flow takes A from the cells' LEF outlines, in which
each SRAM is 16.72 x 84 um (1,404.5 um2) against the 1,375.9 um2 of its Liberty, so its A is 514 um2
above the synthesis report's.

The RTL is frozen at commit 293c931 (``runs/synth_2.rst``), and the outline below is fixed with it.
The limits hold the die area to it as a goal (``die_area_um2``, 61,800 to 61,920 um2).

============================  ====================  ===============================
Quantity                      First synthesis       Frozen (RTL freeze, 293c931)
============================  ====================  ===============================
Synthesized area (Liberty)    37,031 um2            37,842.6 um2
Synthesized area (LEF)        37,548 um2            38,356.3 um2
Core area                     60,561 um2            61,865 um2
Width x height                301.43 x 200.88 um    304.67 x 203.04 um (5,642 sites, 752 rows)
Die area                      60,551 um2            61,859.8 um2
South band                    32.9 um               35.0 um
Compute field width           76.0 um               109.2 um
Strip between halo and E1     16.9 um               34.1 um
============================  ====================  ===============================

The west block is 15 + 2 x 16.72 = 48.44 um wide with its strip and clears the halo for W >= 211 um.
The east block, seven stacks and three 10 um channels, is 147.04 um wide. With a 15 um strip between
the halo and E1 it needs W - 147.04 >= W/3 + 37, or W >= 276.1 um, which the frozen outline meets by
28.6 um. The field is W - 195.48 um wide, 109.2 um.

Placeable area outside macros, keep-out and halo is about 34,700 um2, and the synthesized cells
average about 38% over it. The columns' own rows in the field come to 17,785 um2 after the keep-out
and its halo, and the lanes, add/subtract units and crossbar fill 62% of them (Region density).
Before the west block stood back to back and the channels were narrowed, the field was 79.2 um wide
with a blocked sliver beside the halo, and the same units filled 76% of it (``runs/route_3.rst``).

Channels
~~~~~~~~

Every cell must lie within 30 um of a tap. Each row piece beside a macro ends in tap cells, which
the flow uses as end caps, so a 10 um channel is tapped like a wider one (the floorplan check's
taps test). A channel holds four macros' bank registers (up to about 1,070 flops, about 385 um2 as
``SDFHx1``), their SRAM input hold buffers (up to about 1,900 ``HB1xp67``, about 110 um2) and four
clock buffers, against 1,680 um2 of channel, about 30%. That leaves room for the vertical wiring that
moves bits from pin heights to bus heights (208 M5 and 156 M7 tracks per channel, less straps, and
M5 and M7 over the macros on either side). The strips of W2 and E1 at the field's edges and the west
strip each hold the same for two macros.

The channels were 15 um in the earlier floorplans. At 10 um each, the east block is 15 um narrower,
the field's east passage beside the keep-out grows from 19.1 to 34.1 um, and the global route's
overflow fell from 15,589 to 1,681 tracks (``runs/floorplan_5.rst``).

Read latency
~~~~~~~~~~~~

=========================================  ===============================================  ==============
Stage                                      Path                                             Slack (SS)
=========================================  ===============================================  ==============
address register to macro                  channel, under 20 um, 50 ps setup                +168 ps
macro to bank read register                218 ps clock to output (typical model), +10%     +371 ps
bank read register to crossbar register    up to about 350 um, from channel 3 to the        +54 ps
                                           westmost lane column (about 234 um east-west
                                           and the climb to bit height), through a
                                           6-to-1 select
crossbar register to operand register      inside the column                                +25 ps
=========================================  ===============================================  ==============

The third stage is the long one: from channel 3 (x up to 288 um) to the westmost lane column
(x from 54 um) it is about 350 um with the climb to bit height. The slacks are the worst endpoint of
each stage at SS in ``runs/signoff_3.rst`` (route_4, before the supply straps and the routed ECO,
not measured again on route_5); the last is on a lane's operand
load enable, the operand data itself has 405 ps.

Cycle budget
~~~~~~~~~~~~

Per signature, the full loop does 62 squares (2,232 lane products), 136 line evaluations (544) and
136 sparse multiplies less the folded one (5,265), 8,041 lane products in all. A batch of four over
63 steps averages 510.5 lane products per step. The bound of 190,000 / LANES cycles per step then
allows 190,000 / 510.5 = 372 cycles per lane product, whatever the number of lanes. A Montgomery
product needs at least 288 cycles (LANE_INTERVAL <= 292), which leaves about 22% for packing losses,
operand staggering and the START and END sections.

At three lanes the bound is 63,333 cycles per step. The generator's schedule gives 52,075 for the
full loop, 18% inside, and 49,248 for the testbench's workload at L = 2 (Schedule). The losses are
the round of 304 cycles against the 288-cycle floor and the START and END sections, because the
lanes are nearly full in every section.

Cell budget
~~~~~~~~~~~

================================================  ==================  ==========================
Item                                              Estimate            Measured (route_5)
================================================  ==================  ==========================
Synthesized netlist (LANES = 3)                                       89,948 (frozen), 88,544 kept
Hold buffers, SRAM inputs and scan shift          about 7,500         6,918
Clock trees, clock-gate enable buffers, SRAM      about 1,000         808
clock buffers
Scan enable tree                                                      895
Timing and slew repair (with cloned gates)        about 2,000         10,353
Routed netlist                                    about 110,000       107,518
================================================  ==================  ==========================

Each of the 18 macros has its own input registers, so the SRAM input nets are 18 times 128 write
data, 8 address and 2 enable nets, 2,484 in all. Their pins need 50 ps of hold at every corner. The
layout has 6,918 hold buffers for these nets and the scan shift paths together, and hold is met at
FF (``runs/signoff_4.rst``). The HB delay cells are left free for hold repair alone. One sign-off
run handles up to about 110,000 cells, so the routed netlist keeps 2.3% in reserve. The measured
figures count the cells of the released layout by name, less fill, taps and end caps, and the
synthesized netlist's row gives the 88,544 of its cells that repair kept.
