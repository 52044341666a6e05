fast_1: study of the speed grade at 666 ps
===========================================

Release 1.1's function (the frozen RTL with ``eco/rtl.patch``) synthesized at the grade's clock and
laid out with release 1.0's flow and settings unchanged: the grade's constraints
(``constraints/fast``), release 1.1's outline, keep-out, pins and pin order, eight threads. Commit
967c41a with the work tree's ``tools/fast.mk``, before ``flow/fast.mk`` had any setting of its own
(``make fast_synth fast_grt``, then ``make fast_final``). The classes below were written by
``make fast_classes CLASS_STAGE=3_place``, ``5_1_grt`` and ``6_final`` on this run's databases,
which read each failing endpoint's worst path and the router's own table of where its time goes.

Synthesis
---------

89,783 cells, 21,362 registers, 37,842.8 um2 with the macros (release 1.1's patched synthesis at
709 ps: 90,177 cells, 37,842.6 um2). The synthesis's own layout estimate meets 666 ps with 67 ps to
spare (141 ps at 709). SLVT is 11.6% of cells. 33 s.

Flow figures
------------

==============================  ==================  ==============================================
Stage                           Setup WNS / TNS     Note
==============================  ==================  ==============================================
placement (ideal clocks)        -62.4 / -1,476 ps   after the placement's setup repair
clock tree, before its repair   -318.4 ps           the repair after the tree was taken back by
                                                    the tool (it ended worse, as in release 1.0)
global route, after its repair  -105.4 ps           the flow's metric before that repair is -582.5
final, after the routed ECO     -27.9 / -91 ps      hold +4.8 ps; 0 router violations
==============================  ==================  ==============================================

Global-route overflow 1,326 tracks (release 1.0: 1,765): 745 on M6, 290 on M2 and 265 on M4, over
the east block's west edge, in the field above the keep-out and in the passage east of it, as in
release 1.0. 110,439 routed cells (taps and end caps left out), over the flow gate's 110,000 for
release 1.0; 8,993 of them are hold buffers (release 1.0: 6,918). The routed ECO changed
6,162 cells to the low threshold, and SLVT is then 21.2% of 110,111 cells (``make fast_vt_share``).
The stages took 5 min 13 s to the GDS.

Sign-off of the layout
----------------------

``signoff run signoff/mle_fast.toml --only slack,electrical,clocks,frozen,sdc`` (four jobs):

- frozen: pass. The outline, the pins and their order are release 1.1's.
- slack: setup at SS in func mode -21.9 ps, 10 of 46,136 endpoints, -90.8 ps in all, every one
  from ``u_sequencer.adder_op_q`` into stage 1 of the add/subtract units. Hold met in both modes at
  every corner: +3.8 ps at FF, +10.0 at TT, +12.5 at SS. Setup at TT +124.8 ps, at FF +167.3.
- electrical: two pins over the 320 ps slew limit at SS, both data inputs of lane 2's result
  register (``r_q[10]`` 338.7 ps, ``r_q[66]`` 333.8 ps), one of them also at TT (322.6 ps).
- clocks: fail. Port registers up to 58.2 ps off the mean ``clk`` latency at SS (36 of 400 over
  the 33.3 ps allowed; 35 at TT, 11 at FF), and five bank address registers' clock pins at 66.2 ps
  of slew at TT (limit 60).
- sdc: pass.

Power and the static drop were not run on this layout: its timing already failed, and the grade's
are in ``runs/signoff_8.rst``.

The sign-off reads the setup of the worst path 6.0 ps better than the flow's extraction (release
1.0: 11.2 ps).

Misses by class
---------------

Each row is the worst endpoint of the class. Times in ps: the launch register's clock-to-output
(or the input delay of a port), the data path's logic, its buffers and its wires, and the wires'
time with ideal buffering; skew is the capture clock's latency less the launch's (negative: the
capture clock comes first). um is the Manhattan distance from start to end, detour the routed
length over it. The bound is read from those figures and from the path itself.

Placement, ideal clocks, placement parasitics (114 endpoints):

=============================  ====  ======  =====  ======  =====  =====  =====  ============================
Class                          Ends  Worst   Logic  Buffers Wire   um     Stages Bound
=============================  ====  ======  =====  ======  =====  =====  =====  ============================
lane multiply (row0, row1)     111   -62.4   558.6  0       60.8   39.6   11     logic depth: 32x32 partial
                                                                                  products to rows in a cycle
add/subtract units             1     -2.1    314.7  160.0   95.2   58.6   13     logic depth and fanout
stream units (input checks)    2     -3.1    453.9  0       53.6   54.9   11     logic depth
other classes                  0     met
=============================  ====  ======  =====  ======  =====  =====  =====  ============================

Global route, the built tree, after the stage's repair (960 endpoints):

=================================  ====  ======  =====  =====  =====  =====  ======  =====  ======  ========================
Class                              Ends  Worst   clk-Q  Logic  Buf.   Wire   Best w. Skew   um      Bound
=================================  ====  ======  =====  =====  =====  =====  ======  =====  ======  ========================
lane accumulate                    35    -36.6   78.2   418.5  146.7  95.1   9.7     +73.4  30.7    logic depth (15 stages)
lane multiply                      293   -45.6   71.3   518.0  0      59.2   12.7    -14.2  39.6    logic depth (12 stages)
scratch-bank read to lane operand  37    -67.4   71.9   151.5  257.3  185.8  29.7    -23.4  88.8    wire length (detour 2.4)
crossbar                           13    -36.4   100.8  80.7   268.2  147.3  19.5    -40.4  60.3    wire and skew
coefficient read                   42    -79.6   103.4  100.6  75.7   382.2  57.3    -29.7  172.0   wire length, east block
                                                                                                    to the field
add/subtract units                 384   -115.4  73.7   353.6  310.2  72.9   34.7    +66.4  109.3   logic depth and the op
                                                                                                    decode's fanout
sequencer and control              16    -80.3   76.9   266.0  0      173.6  6.0     -148.9 18.0    clock skew, and a
                                                                                                    detour of 2.3
stream ports                       4     -19.3   285.0  85.6   246.3  28.0   56.7    +42.2  169.4   wire length from the
                                                                                                    east edge
stream units                       2     -31.6   106.9  385.8  0      99.0   25.0    -56.0  79.0    clock skew
register interface                 0     met
reset and test bypass              0     met
SRAM address and data in           66    -129.0  55.5   133.1  83.5   302.2  40.4    -122.7 121.0   clock skew and a
                                                                                                    detour of 2.3
=================================  ====  ======  =====  =====  =====  =====  ======  =====  ======  ========================

SRAM clock-to-output bounds no class: the macro's read into the bank read register meets at every
stage, and the coefficient and scratch classes start at that register.

Final, the flow's extraction after release 1.0's routed ECO (15 endpoints): only the add/subtract
units miss, -27.9 ps, from ``u_sequencer.adder_op_q[1]`` to ``g_adder[0].u_addsub.s1_propagate[2]``,
21 stages: clock-to-output 78.5, the operation decode (``subtract``, which inverts all 384 bits of
the second operand) through an OR and two buffer levels of fanout 44 and 25, then the 64-bit
segment's carry network. Two hold buffers from the global route's hold repair, ``hold23057`` and
``hold23058``, add 42.5 ps to it, and the path through them has +114 ps of hold at FF: they were put
in against the skews of the global route's clock estimate (up to -149 ps above), which routing does
not keep. The other classes that missed at global route meet once routed: their wires' detours and
the clock skews came from the global route's estimate.

What decided
------------

- No class but the add/subtract units' stage 1 misses on the routed layout, and that by 22 ps at
  sign-off; logic depth bounds it with the decode's fanout, and 42 ps of it are hold buffers with
  hold to spare.
- The stages end their setup repair with about 17,000 um2 free (as much as the cells take), and the
  tool reports that it prices 1% of the period at 1.1 to 1.6% of area, far below what area costs
  in a fixed outline.
- The grade's plan (``doc/fast.rst``) takes these two findings into run fast_2.
