Design specification
====================

``mle`` is a BLS12-381 Miller-loop engine for a fixed-key signature verifier. For each signature of
a batch of four it multiplies two Miller loops, of (hashed message, public key) and (signature,
negated generator), using line coefficients of the two G2 points that are precomputed off-chip and
loaded once. It is one flat hard macro on ASAP7 with 18 ``fakeram_256x128`` macros and about 90,000
standard cells. Its timing target is 709 ps (1.41 GHz) at SS, 0.63 V and 100 C, with hold met at FF.
The chip carries 16 of them.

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
temporaries, the next batch's points and the previous batch's results. Six Montgomery lanes and two
add/subtract units do all arithmetic, fed from the stores through a crossbar. A step sequencer walks
a generated schedule table and drives every bank, the crossbar and the units in fixed cycles.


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
     - 6 (LANES)
     - 384-bit Montgomery product in CIOS order with 32-bit limbs, result below p. A 32x32
       multiplier in two pipeline stages and a 64-bit accumulate closed in one cycle. The reduction
       factor m comes from a separate low-half multiplier and never stalls the main multiplier.
   * - Fp2 group
     - ``mle_fp2_group``
     - 2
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
     - Three ``sram_256x128`` side by side, 256 words of 384 bits, with its address, write and read
       registers.
   * - Crossbar
     - ``mle_xbar``
     - 1
     - Six 384-bit read buses to ten destinations (one operand port per lane, two per add/subtract
       unit). Write-back from the lanes, the add/subtract units, the constants zero and one, and the
       input unit to the two scratch banks.
   * - Step sequencer
     - ``mle_sequencer``, ``mle_schedule``
     - 1
     - Job queue, batch sections, line index, host cycles, and the generated schedule ROM.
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
     - ``mle_csr``
     - 1
     - AXI4-Lite slave in the ``axil_clk`` domain.
   * - Wrappers
     - ``sram_256x128``, ``clock_gate``, ``reset_sync``
     - 18, one per gated group, 2
     - The SRAM macro, the ASAP7 integrated clock gate (``ICGx1_ASAP7_75t_R``, test enable on
       ``scan_en``) and the reset synchronizer.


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
Two areas are fixed. The schedule generator allocates all other words, and its printout gives the
map.

====  ===========  ==================================================  ============================
Bank  Offsets      Content (per slot)                                  User
====  ===========  ==================================================  ============================
S0    56 to 59     next batch's P1.x, P1.y, P2.x, P2.y                 input unit writes, START reads
S1    52 to 63     result element k at offset 52 + k, model order      END writes, output unit reads
====  ===========  ==================================================  ============================

The next-batch area may be written only while it is free. START copies it into the batch's own point
words and frees it. The result area is rewritten by END only after the output unit has read the
previous results.

Host cycles
~~~~~~~~~~~

A free-running 4-bit counter ``host_phase`` in the sequencer marks one cycle in 16. When host_phase
is 15 in a bank's address-register cycle, S0 belongs to the input unit (one write) and S1 to the
output unit (one read). The schedule never uses S0 or S1 in that cycle. The input unit holds one
element meanwhile (``s_axis_tready`` low), and the output unit reads at most one element per 16
cycles.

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
register. The fifth is held in reserve for one transport register, to be added only if placed timing
needs it before RTL freeze.

A write is selected from its source's result register into the bank's write data and address
registers at the end of cycle t - 1, and the macro writes at the end of cycle t. A read whose
address register cycle is t + 1 or later returns the new data.

Two assertions in the RTL check these rules in every simulation: no bank sees two requests in one
cycle, and every operand load lands exactly READ_LATENCY cycles after its read.


Unit timing
-----------

The lanes and add/subtract units export their timing as parameters, which the sequencer and the
generator read. A lane product started in cycle c uses A and B as they stand in cycle c and has its
result in R from cycle c + LANE_LATENCY, with a one-cycle ``done``. A and B may be reloaded from
cycle c + LANE_HOLD while the product still runs. An add/subtract operation issued in cycle c has
its result in cycle c + 3 and keeps it until the next result.

===============  ============================================  ========  ===================
Parameter        Meaning                                       Target    Value
===============  ============================================  ========  ===================
LANE_LATENCY     start to result in R                          <= 300    to be entered
LANE_HOLD        cycles A and B must stay unchanged            (none)    to be entered
LANE_INTERVAL    minimum cycles between two starts             <= 292    to be entered
ADDSUB_LATENCY   issue to result                               3         3
READ_LATENCY     bank address register to operand register     4         4
===============  ============================================  ========  ===================

A Montgomery product of 12 limbs takes 144 limb products for a*b and 144 for m*p, one a cycle on the
lane's multiplier. The floor for LANE_INTERVAL is therefore 288 cycles.


Schedule
--------

Time is divided into rounds of RL cycles, RL a multiple of 16 chosen by the generator (about 304).
Lanes 0 to 2 form group 0 and lanes 3 to 5 group 1, each an Fp2 multiplier. Slots form two pairs,
pair 0 = {0, 1} and pair 1 = {2, 3}.

In round r the two groups run one macro-step of pair r mod 2, group 0 for the pair's first slot and
group 1 for its second. A macro-step is one Fp2 product per group with its operand loads and
write-backs. In the same round the add/subtract units run the bundle of additions that follows the
previous round's macro-step of the other pair, which prepares that pair's next operands. Every table
entry is issued for both slots of the pair, the second copy one cycle after the first, with the slot
field of the scratch address set. Operand loads of a group are staggered over a few cycles, because
the two scratch banks give at most two scratch reads per cycle.

Because RL is a multiple of 16 and rounds start at a fixed host_phase, host cycles fall at the same
offsets in every round. The generator keeps S0 and S1 free at those offsets.

A batch is a sequence of sections.

===========  ================================================================================
Section      Work
===========  ================================================================================
START        Copies the next-batch points into the batch's own words and frees the area.
LINE_FIRST   Step 0's doubling lines (line 0), with f = 1 folded into point 1's line.
SQUARE       f = f^2 for every slot.
LINE         Both points' lines at the current line index, evaluated and multiplied into f.
             The line index advances by one.
END          Conjugates f into the result area. Waits until the output unit has read the
             previous results, then hands the batch to the output.
===========  ================================================================================

Step 0 is LINE_FIRST followed by LINE for its addition line. A later step is SQUARE and LINE, and an
addition step adds a second LINE. A batch of loop length L is START, step 0 to step L - 1, and END.
ENABLE and LOOP_LEN are copied into ``clk``-domain registers at START and held until END.

The generator (Python, standard library only, committed with the RTL) writes ``rtl/mle_schedule.v``,
a ROM in one case statement marked as generated in its first line. It simulates the table cycle by
cycle, with banks, crossbar and units as black boxes with the latencies above, compares every stored
value with the model, and checks bank conflicts, read-after-write distances, unit occupancy, host
cycles and READ_LATENCY. It prints the cycle count of every section and of whole batches.

The figures below are entered from the generator's printout. A cell that reads "to be entered" has
not been filled.

==============================================  =============  =============
Item                                            Rounds         Cycles
==============================================  =============  =============
RL                                                             to be entered
START                                           to be entered  to be entered
LINE_FIRST                                      to be entered  to be entered
SQUARE                                          to be entered  to be entered
LINE                                            to be entered  to be entered
END (output idle)                               to be entered  to be entered
Doubling step (SQUARE + LINE)                   to be entered  to be entered
Addition step (SQUARE + LINE + LINE)            to be entered  to be entered
Batch, L = 2, cycles per step                                  to be entered
Batch, L = 63, cycles per step                                 to be entered
==============================================  =============  =============

The design targets are about 26,000 cycles per step for the full loop and at most 30,000 for L = 2,
against the bound of 31,666 at six lanes.


Job flow
--------

The input unit checks each element against p as it arrives. A points packet is written into the
next-batch area in S0 host cycles. At its last beat the packet becomes a token, good or reject, in a
four-entry queue to the sequencer. A packet received while COEF_VALID is 0 is drained and gives a
reject token. A coefficient packet waits at its first beat until the queue is empty and the
sequencer is idle, then clears COEF_VALID and writes C0 to C3 directly.

While ENABLE is 1, the sequencer takes the next token when the previous batch has passed END. A good
token starts a batch. A reject token is passed to the output unit, which sends four all-zero results
in its turn. The output unit reads a computed batch's results from the S1 result area, one element
per S1 host cycle at most, and keeps one element while ``m_axis_tready`` is low. Results therefore
leave in token order.


Clocks and resets
-----------------

=============  ==========  =========  ==========================================================
Clock          Port        Period     Domain
=============  ==========  =========  ==========================================================
``clk``        south       709 ps     everything except the register slave
``axil_clk``   west        1,418 ps   AXI4-Lite slave, CTRL, command toggle, CORE_RESET copy
=============  ==========  =========  ==========================================================

``axil_clk`` is divided from the same source outside the block and rises with every second rising
edge of ``clk``. It has its own port and its own tree. The clocks are related. Every path between
them is timed as a single ``clk`` period, and there are no synchronizers between them. Events cross
as levels or toggles, never as pulses.

=====================================================  ================  ======================
Signal                                                 Direction         Form
=====================================================  ================  ======================
ENABLE, LOOP_LEN                                       axil to clk       level, copied at START
CLEAR_ERRORS                                           axil to clk       toggle
counters, sticky bits, COEF_VALID, BUSY, OUTPUT_BUSY   clk to axil       level
core reset state                                       clk to axil       registered level
=====================================================  ================  ======================

The counters and sticky bits are ``clk``-domain registers placed in the west strip beside the
register slave. Only single-bit events cross the field.

Each domain has one ``reset_sync`` (two flops with asynchronous clear and synchronous release,
bypassed in ``test_mode``). The ``clk`` synchronizer stands beside ``rst_n`` in the south band and
the ``axil_clk`` synchronizer beside ``axil_rst_n`` in the west strip. The synchronizer output
drives one further register stage, the distribution register, which is replicated by region (west
strip, field, each channel, south band). All replicas of a domain load from the same synchronizer
output, and every part of a domain leaves reset in the same cycle. All other registers use the
distributed level as a synchronous reset and can be ASAP7 scan flops, which have no asynchronous
reset. Control state is reset. Operand, accumulator and SRAM data are not.

Every ready and valid output is the AND of its logic with the synchronizer output and with the
distributed level. It drops as soon as the reset asserts and rises only after the logic behind it
has left reset.

The core reset state reaches the ``axil_clk`` domain only as the distributed level captured by one
``axil_clk`` register. STATUS.CORE_RESET, the refusal of CMD writes and the clearing of the command
toggle all use that one register and cannot disagree. The command toggle in the ``axil_clk`` domain
flips on every accepted CLEAR_ERRORS. It is cleared only by an ``axil_clk`` reset while that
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

Clock gates sit on the lane operand (A, B), sum (T) and result (R) registers, on the crossbar
registers of each destination and on idle add/subtract units. Their test enable is ``scan_en``, so
every gated clock runs in shift. In ``test_mode`` the synchronizers are bypassed and each reset
comes straight from its port. The flow's SDC leaves ``scan_en`` and ``test_mode`` free so that
shift paths get hold repair.


Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, at 62% starting utilization (standard cells and
macros over the core). The die and the core are the same rectangle. With the planning cell area of
16,000 um2 this gives 315.9 x 210.6 um (5,850 sites by 780 rows). The figure is fixed at RTL freeze
from the frozen synthesis, as derived in the last section. Coordinates below are for the planning
outline, with the origin at the south-west corner.

The macros stand in two-high stacks of 168 um flush with the north edge, which leaves a south band
of 42.6 um. A macro's pins are all on one long edge on M4 and its obstruction covers M1 to M4. A
wire crosses a stack east-west only on M6 (M5 and M7 run north-south). Stacks therefore face each
other pin to pin across a 15 um channel, which is placeable and tapped and holds the bank registers,
the SRAM input hold buffers and the macros' last clock buffers. No stack can stand in the keep-out's
columns, and the macros split into a west block and an east block either side of the compute field.
Data moves west to east: stream input and coefficients, lanes, scratch, stream output.

Regions
~~~~~~~

=============  ================  ==============  ====================================================
Region         x (um)            y (um)          Contents
=============  ================  ==============  ====================================================
West strip     0 to 15.0         0 to 210.6      stream-input and AXI4-Lite port registers, input
                                                 unit, register slave, counters, ``axil_clk``
                                                 reset synchronizer
West block     15.0 to 80.16     42.6 to 210.6   stacks W1 to W3 and channel A, banks C0 and C1
Compute field  80.16 to 170.58   0 to 210.6      lane and add/subtract columns, crossbar registers,
                                                 scratch write selection, the keep-out
East block     170.58 to 315.9   42.6 to 210.6   stacks E1 to E6 and channels 1 to 3, banks S0, S1,
                                                 C2 and C3, output unit in channel 3
South band     0 to 315.9        0 to 42.6       sequencer and schedule ROM below the field east of
                                                 the keep-out, ``clk`` reset synchronizer, output
                                                 port registers at the east end, buses that do not
                                                 fit on M6
Keep-out       85.3 to 125.3     32.65 to 72.65  reserved for the chip's monitor
=============  ================  ==============  ====================================================

Macros
~~~~~~

Each upper macro spans y 126.6 to 210.6 and each lower macro y 42.6 to 126.6. Orientation R0 has the
pins on the west edge, MY on the east edge, and R180 on the east edge with the pin order reversed
north to south. The bit range is the third of the bank word that the macro holds.

=====  ================  ============  =====================  =====================
Stack  x (um)            Pins face     Upper macro            Lower macro
=====  ================  ============  =====================  =====================
W1     15.00 to 31.72    channel A     C0 383:256, MY         C0 127:0, MY
W2     46.72 to 63.44    channel A     C1 383:256, R0         C0 255:128, R0
W3     63.44 to 80.16    field         C1 255:128, MY         C1 127:0, R180
E1     170.58 to 187.30  channel 1     S0 383:256, MY         S0 127:0, MY
E2     202.30 to 219.02  channel 1     S1 383:256, R0         S0 255:128, R0
E3     219.02 to 235.74  channel 2     S1 255:128, MY         S1 127:0, MY
E4     250.74 to 267.46  channel 2     C2 383:256, R0         C2 127:0, R0
E5     267.46 to 284.18  channel 3     C3 383:256, MY         C2 255:128, MY
E6     299.18 to 315.90  channel 3     C3 255:128, R0         C3 127:0, R0
=====  ================  ============  =====================  =====================

The channels are A (31.72 to 46.72), 1 (187.30 to 202.30), 2 (235.74 to 250.74) and 3 (284.18 to
299.18). The scratch banks, which carry most operand traffic, stand next to the field. The
add/subtract units use nothing else, and coefficient reads are under a tenth of lane operands.

W3 faces the keep-out across 3.1 um to its halo. Its lower macro is turned (R180) so that its read
data pins sit at y 90.0 to 126.6, above the keep-out. Its write data pins from bit 52 up, and its
address, enable and clock pins (about 87 pins), still face the keep-out and are reached on M3 and M5
through the 5.1 um between the stack and the square. The sliver between W3 and the halo (x 80.16 to
83.3, y 42.6 to 74.65) is blocked for placement, because its rows are too short for taps.

Keep-out
~~~~~~~~

The keep-out is the 40 x 40 um square centred at (W/3, H/4), reserved for the chip's thermal and
supply monitor. Because the requirement exempts no layer, the block keeps every wire of its own, on
M1 to M7, out of the square, and leaves the square open in the M8 and M9 mesh for the monitor's
supply and signal connections. A placement blockage covers the square and a 2 um halo around it. A
routing blockage on M1 to M7 covers the square itself, and the grid script leaves the square free of
straps on every layer. Filler and metal fill are kept out of it too.

Lane and add/subtract columns that meet the keep-out hold their bits in the rows above and below it.
To keep the buses straight, every column uses the same bit-to-height map, which skips the keep-out's
rows (y 30.65 to 74.65). In columns clear of the keep-out those rows hold logic that is not
scripted.

Bit slices
~~~~~~~~~~

Each lane and each add/subtract unit is a vertical column. Bit i of its operand, sum and result
registers sits at the i-th of 384 heights of the map above, and the read and write buses run
east-west at the same heights. The adders take the two columns next to the scratch banks and the
lanes the six columns to the west. Each destination's crossbar register sits in its column. Control
to a column is registered in that column and replicated for each 64-bit segment. A script places the
scripted registers (lane ``a_q``, ``b_q``, ``t_q``, ``r_q``, add/subtract ``a_q``, ``b_q``,
``s1_*``, ``s2_*``, ``r_q``) on their sites before global placement. After detailed routing at least
95% of them lie within 2 um of their sites and none has left its column.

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
input unit and the AXI4-Lite group north of it. On the east edge the output pins sit over stack E6
on M6 and in the south band. Each ``scan_out[k]`` sits at the height of its chain's band. The north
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
remain. The band, 42.6 um high, has 887 M4 and 665 M6 tracks. Less four M6 strap pairs (48 tracks)
and a fifth kept for the band's own cells, 1,203 remain for through wiring. Below the keep-out the
band is 32.65 um high and has 923.

The input unit assembles a points element in a register in channel 1, beside the S0 write registers,
and the output unit holds its element in channel 3. The host paths between the edges and the banks
stay 128 bits wide. Demand is counted in wires. A read bus carries 128 wires per macro third from
the bank read registers to the field. A scratch write bus carries 128 wires per third from the field
to the channel. The host beat path from the input unit is 144 wires (128 data and 16 address and
enable). Bank control is 14 wires per bank from the sequencer (address, chip enables, write
enables). The link between the register slave and the core, with resets, is 24 wires. Scan adds 16.
Third 0 of the read buses of the east banks, whose pins and bit heights lie lowest, the host beat
path and all control run in the band. Everything else runs on M6 at its bit height.

.. list-table::
   :header-rows: 1
   :widths: 17 11 30 10 20 12

   * - Boundary
     - x (um)
     - On M6
     - M6 use
     - In the band
     - Band use
   * - W1 (west strip to channel A)
     - 15.0 to 31.7
     - scan 16
     - 16 of 2,433 (1%)
     - host 144, link 24
     - 168 of 1,203 (14%)
   * - W2 and W3 (channel A to field)
     - 46.7 to 80.2
     - C0 384, C1 third 2 128, scan 16
     - 528 (22%)
     - host 144, link 24, C0 and C1 control 28
     - 196 (16%)
   * - Field beside the keep-out
     - 85.3 to 125.3
     - read buses 2,304, write buses 768, scan 16, on M6 and M4 over 170.6 um (4,250 tracks, M4
       at half)
     - 3,088 of 4,250 (73%)
     - host 144, link 24, control 28, under the square
     - 196 of 923 (21%)
   * - E1 (field to channel 1)
     - 170.6 to 187.3
     - S0, S1, C2, C3 thirds 1 and 2 (1,024), write buses 768, scan 16
     - 1,808 (74%)
     - S0, S1, C2, C3 third 0 (512), host 144, control 56, output link 10
     - 722 (60%)
   * - E2 and E3 (channel 1 to channel 2)
     - 202.3 to 235.7
     - S1 third 1, C2 thirds 1 and 2, C3 thirds 1 and 2 (640), S1 write thirds 0 and 1 (256),
       S1 third 2 to the output unit 128, scan 16
     - 1,040 (43%)
     - S1, C2, C3 third 0 (384), host 144, control 42, output link 10
     - 580 (48%)
   * - E4 and E5 (channel 2 to channel 3)
     - 250.7 to 284.2
     - C2 third 1, C3 thirds 1 and 2 (384), S1 thirds 1 and 2 to the output unit 256, scan 16
     - 656 (27%)
     - C3 third 0 128, S1 third 0 to the output unit 128, host 144, control 28, output link 10
     - 438 (36%)
   * - E6 (channel 3 to east edge)
     - 299.2 to 315.9
     - ``m_axis_*`` 131, ``scan_out`` 16
     - 147 (6%)
     - counted with M6
     - (none)

The field's east edge carries about 2,530 wires against 3,636 tracks. The counts are planned. Global
routing checks them, and its overflow at each boundary is recorded with the placement run.

==============================  ==========================
Boundary                        Global-route overflow
==============================  ==========================
W1                              to be measured
W2 and W3                       to be measured
Field beside the keep-out       to be measured
E1                              to be measured
E2 and E3                       to be measured
E4 and E5                       to be measured
E6                              to be measured
==============================  ==========================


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
M7     vertical    vias between M6 and M8 only                            (none)       (none)
M8     horizontal  mesh, straps over every second M6 pair                 1.0          21.6
M9     vertical    mesh, the block's supply pins                          1.0          21.6
=====  ==========  =====================================================  ===========  ============

The grid leaves the keep-out square open on every layer. M8 and M9 straps that would cross it stop
at its edge and stay tied to the mesh on both sides.

The static drop limit is 3% of the supply on each net (VDD drop and VSS rise separately), at the
power of the sustained workload with each SRAM at 2 mW. The sign-off takes it at the typical corner,
where 3% of 0.7 V is 21 mV. The budget is shared out between the levels of the grid.

===========================================  =========  ===============
Part of the path                             Share      Measured
===========================================  =========  ===============
M9 and M8 mesh, feed point to M6             1.0%       to be measured
M6 and M5 straps with their vias             1.0%       to be measured
M2 and M1 rails with the cell vias           0.5%       to be measured
Reserve                                      0.5%
Total per net                                3.0%       to be measured
===========================================  =========  ===============

The block is fed at points on its M9 straps at the chip grid's pitch of 43.2 um in both directions,
that is on every second M9 pair at 43.2 um intervals along it, about 35 points per net. It is not
fed over whole straps. In the chip the supply reaches the block only through the via arrays where
the chip's top-level straps cross the block's M9 straps, and feeding whole straps would hide the
drop along them. The pitch is a multiple of the M9 strap pitch, which puts every point on a strap of
its net. Integration must feed the block at least this densely (integration.rst).

Because the SRAM model has only a typical view, every figure that rests on its power or timing is an
estimate.


Clock tree
----------

``clk`` enters at the south edge between the keep-out and the east block, near the sequencer, and a
trunk is buffered north to the centre of the field. From there a balanced tree covers the field, the
west strip and the four channels. Branches to the west pass north or south of the keep-out, never
over it. The SRAM clock pins join the register tree, with their last buffer in the channel beside
the pin. For the lower macro of W3, whose clock pin faces the keep-out, that buffer stands in the
band below the halo. Clock gates stand in the columns they gate.

``axil_clk`` enters on the west edge and feeds only the west strip. A delay at its root matches its
insertion delay to the mean ``clk`` latency, and crossing paths need no bulk hold repair.

=============================================  ===================  ===============
Item                                           Target               Measured
=============================================  ===================  ===============
``clk`` insertion delay                        about 250 ps         to be measured
skew at port registers                         within 30 ps         to be measured
clock slew at every register and macro pin     <= 60 ps (typical)   to be measured
``axil_clk`` insertion against ``clk`` mean    within 30 ps         to be measured
=============================================  ===================  ===============

The slew limit is checked at the typical corner, and the tree is built to meet it at SS. Flops and
clock buffers are LVT. SLVT is used only on paths that need it, and its share stays within 32% of
cells.


Sizes and margins
-----------------

Outline
~~~~~~~

The macro area is 18 x 16.72 x 84 = 25,281 um2. At 62% starting utilization the core area is
(A_cells + 25,281) / 0.62, and at 1.5:1 the height is the square root of area / 1.5.

==========================  ==================  ===============================
Quantity                    Planning            Frozen (RTL freeze)
==========================  ==================  ===============================
Synthesized cell area       16,000 um2          to be measured
Core area                   66,529 um2          to be entered
Width x height              315.9 x 210.6 um    to be entered
South band                  42.6 um             to be entered
Compute field width         90.4 um             to be entered
==========================  ==================  ===============================

The west block is 3 x 16.72 + 15 = 65.16 um wide and the east block 3 x 48.44 = 145.32 um. The
keep-out's halo must clear W3. This needs W/3 - 22 >= 80.16, or W >= 306.5 um. At 62% that is a cell
area of at least 13,540 um2, about 15% below the planning figure. A smaller synthesis would need
another floorplan. The field is W - 225.5 um wide, 90.4 um at the planning outline.

Placeable area outside macros, keep-out, halo and sliver is about 39,200 um2, and cells average
about 41% over it. The field itself is about 17,100 um2 after the keep-out and its halo.

Channels
~~~~~~~~

A row beside a macro needs at least 14 um to get taps, and every cell must lie within 30 um of a
tap. The channels and the west strip are 15 um, a small margin above that. A channel holds four
macros' bank registers (up to 1,024 flops, about 370 um2 as ``SDFHx1``), their SRAM input hold
buffers (up to about 1,900 ``HB1xp67``, about 110 um2) and four clock buffers, against 2,520 um2 of
channel. The density of about 20% leaves room for the vertical wiring that moves bits from pin
heights to bus heights (312 M5 and 234 M7 tracks per channel, less straps).

Read latency
~~~~~~~~~~~~

=========================================  ===============================================  ============
Stage                                      Path                                             Slack (SS)
=========================================  ===============================================  ============
address register to macro                  channel, under 20 um, 50 ps setup                to be measured
macro to bank read register                218 ps clock to output (typical model), +10%     to be measured
bank read register to crossbar register    up to about 330 um, from channel 3 to the        to be measured
                                           westmost column, through a 6-to-1 select
crossbar register to operand register      inside the column                                to be measured
=========================================  ===============================================  ============

The third stage is the long one. The fifth cycle that the requirement allows is the reserve if
placed timing cannot close it.

Cycle budget
~~~~~~~~~~~~

Per signature, the full loop does 62 squares (2,232 lane products), 136 line evaluations (544) and
136 sparse multiplies less the folded one (5,265), 8,041 lane products in all. A batch of four over
63 steps averages 510.5 lane products per step. The bound of 190,000 / LANES cycles per step then
allows 190,000 / 510.5 = 372 cycles per lane product, whatever the number of lanes. A Montgomery
product needs at least 288 cycles (LANE_INTERVAL <= 292), which leaves about 22% for packing losses,
operand staggering and the START and END sections.

At six lanes a step holds about 85 rounds. With RL = 304 that is about 25,900 cycles per step, 18%
inside the bound of 31,666. This is an estimate. The generator's figures in the schedule table are
the ones to track.

Cell budget
~~~~~~~~~~~

================================================  ==================  ===============
Item                                              Planned             Measured
================================================  ==================  ===============
Synthesized netlist (LANES = 6)                   about 90,000        to be measured
SRAM input hold buffers (about 1,300 nets)        about 4,500         to be measured
Scan shift hold buffers (one per four flops)      about 5,000         to be measured
Clock trees                                       about 1,000         to be measured
Timing repair                                     about 2,000         to be measured
Routed netlist                                    about 102,500       to be measured
================================================  ==================  ===============

The SRAM input nets are the two scratch write words (768), the four coefficient write registers
(512), six addresses (48) and the enables (36). Their pins need 50 ps of hold at every corner, which
at FF takes three or four buffers per net. The HB delay cells are left free for this. One sign-off
run handles up to about 110,000 cells. The plan keeps about 7% in reserve, and nine lanes is out of
reach.
