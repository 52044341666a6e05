Design review
=============

The plan was reviewed twice, each time by working concrete cases through it: area and pin counts
against the floorplan, timing budgets, clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. Findings R1 to R13 come from the first
review, S1 to S5 from the second, T1 to T5 from the review of the revised floorplan (west stacks
back to back, columns sized by row area, the supply mesh over the keep-out), U1 to U4 from the
review of the 10 um channels that followed it, V1 to V3 from the review of ECO 1 (eco1.rst),
which worked clears through each cycle of the command path and each reset, the scan chain lengths
and the new paths before the ECO was written, and W1 to W4 from the review of the 1.5 GHz grade's
plan (fast.rst), which worked the worst path of each class, hold at FF, the SRAM paths, the port
budgets, scan shift, the drop and the SLVT share through the sign-off's reports of the grade's
first layout (runs/fast_1.rst), and X1 to X4 from the review of the spare-cell plan (spare.rst),
which worked a floating spare input, a spare on a scan chain or clock net, pin access under the
global route's overflow, the drop and leakage of the new cells, the equivalence and structure
checks, and a register beside the stream output unit through the plan's first layout, and Y1 to
Y4 from the review of ECO 2 (eco2.rst), which traced the hand-off cycle by cycle for rejected and
computed jobs, queued jobs, ENABLE = 0, waiting coefficient packets, resets and backpressure,
checked the metal change against the synthesized netlists and timed the idle term's paths on
release 1.0's routed layout. The plans in plan.rst, interface.rst, fast.rst, spare.rst and eco2.rst
include every fix.

Bench runs are runs of ``tb/mle_tb.sv`` with the plusarg shown. R1 and R4 in the last column are
the assertions in ``rtl/mle_sequencer.v``, active in every bench run. Flow runs are named by their
record in ``runs/``, and a record that does not exist yet is marked "to be run".

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 10 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R1
     - A batch reads S0 for a lane operand in the cycle in which the input unit writes the next
       batch's point to S0 and the output unit reads the last batch's result from S1. With one
       port, an access is lost.
     - high
     - The generator keeps one host cycle in 16 free on each scratch bank. The input and output
       units hold one element until their cycle.
     - fixed
     - ``+test=workload`` and ``+test=backpressure``, bit-exact with both streams busy during
       batches. Assertion R1 and the host-cycle assertion. The host-cycle check of
       ``gen/schedule.py``.
   * - R2
     - At a batch's first step f held the last batch's data or power-up contents, and nothing
       applied the final conjugation.
     - high
     - LINE_FIRST folds f = 1 into the first line and writes constant zeros. END conjugates.
     - fixed
     - ``gen/schedule.py``, every section checked against the model from random scratch contents.
       ``+test=workload`` (different batches back to back) and ``+test=reload``, both against the
       model.
   * - R3
     - A coefficient packet cut at beat 1,800, or with element 500 at or above p, has already
       overwritten the stored set. One arriving mid-batch changes lines the batch still reads.
     - medium
     - The packet waits at its first beat until no batch runs or is queued, then clears COEF_VALID,
       which is set only after a complete, good packet. Points packets are rejected while it is 0.
     - fixed
     - ``+test=bad_packets`` (short, long and element-500 coefficient packets, a coefficient packet
       behind queued jobs, points without valid coefficients), ``+test=reload``.
   * - R4
     - The read-latency check needs bank addresses and operand enables, which the bench cannot
       reach.
     - low
     - An RTL assertion, and the generator's static check against the same READ_LATENCY.
     - fixed
     - Assertion R4. ``gen/schedule.py`` checks the table against READ_LATENCY, and the RTL does
       not elaborate with a table made for other timing.
   * - R5
     - Three A operands of a group cannot load in one cycle, since two scratch banks give two
       reads.
     - low
     - Operand loads of a group are staggered inside the round.
     - fixed
     - ``gen/schedule.py`` (bank conflicts and cycle count). ``+test=workload`` figure.
   * - R6
     - Ten one-beat error packets in ten ``clk`` cycles gave five counts on an ``axil_clk``
       counter. A one-cycle ``axil_clk`` command strobe acted twice.
     - high
     - Counters and sticky bits live in the ``clk`` domain and are read as levels. Commands cross as
       a toggle. The clocks are declared related.
     - fixed
     - ``+test=crossing`` (ten events back to back in both phases of ``axil_clk``, clears among
       them, counters exact). Sign-off crossing check in ``runs/signoff_1.rst``.
   * - R7
     - ``rst_n`` falls just after an edge with ``s_axis_tvalid`` high, and a synchronously reset
       ``s_axis_tready`` stays high one more edge, and the beat is lost. An AXI4-Lite write taken at
       the ``axil_rst_n`` edge never gets its response.
     - medium
     - Every ready and valid output is gated by the synchronizer output and the distributed reset
       level.
     - fixed
     - ``+test=reset_core``, ``+test=reset_axil`` and ``+test=reset_both`` (each reset in every
       phase of a transfer, no handshake while asserted, an access in the first cycle after).
       ``+test=registers`` (each reset alone at every phase).
   * - R8
     - An AXI4-Lite reset at step 3 of an 8-step batch returned LOOP_LEN to 63, and the batch ran 63
       steps. A smaller value written mid-batch could overshoot an equality end test.
     - medium
     - LOOP_LEN is copied when a batch starts and held until it ends, and ENABLE only gates the
       start. LOOP_LEN is 1 to 63, and 0 is refused.
     - fixed
     - ``+test=reset_axil`` (register resets and CTRL writes while a batch runs),
       ``+test=registers`` (refused loop lengths).
   * - R9
     - Two full batches take about 6.6 million cycles at three lanes, too long for every bench run
       at gate level and for every mutant.
     - medium
     - The workload cuts the loop to its first steps and runs at least three batches. A make target
       runs full batches against the model.
     - fixed
     - ``+test=workload`` at L = 2 (step_cycles 49,248, lanes 3, product 147,744).
       ``make full_loop`` with the whole sign-off (``make signoff``, ``runs/signoff_1.rst``).
   * - R10
     - Strips of 8 to 10 um and a 10.8 um sliver beside the keep-out had rows under 14 um beside a
       macro, which get no taps, failing the 30 um tap rule.
     - high
     - Channels and strips of 15 um. The sliver between the west block and the keep-out's halo is
       blocked.
     - fixed in the flow
     - ``make layout_check`` (tap test of ``flow/check_floorplan.tcl``) and ``signoff run --early``
       on the placed design in CI (``runs/place_3.rst``). The placement check of the whole sign-off in
       ``runs/signoff_1.rst``.
   * - R11
     - Only M6 crosses a stack east-west. About 2,600 wires crossed the first east stack against
       about 2,100 free M6 tracks.
     - high
     - Stacks in pin-to-pin pairs, 128-bit host paths, scratch next to the field, the south band for
       what does not fit, and a demand table per stack boundary.
     - fixed in the plan
     - Demand table in plan.rst. Global-route demand and overflow per boundary from
       ``flow/route_demand.tcl`` in ``runs/place_1.rst`` to ``runs/place_3.rst``,
       ``runs/route_2.rst`` and ``runs/route_3.rst``. Every stack boundary is now inside its tracks, and the overflow left is
       inside the field (open).
   * - R12
     - Blocked 4 um channels left no sites beside 14 of 18 macros. A far SRAM clock pin fed over
       108 um of M6 had about 97 ps of slew against the 60 ps limit.
     - high
     - Placeable, tapped 15 um channels with the last clock buffer beside each pin.
     - fixed in the flow
     - Clock tree in ``runs/route_2.rst``. Sign-off clock-pin slew (clocks check) in
       ``runs/signoff_1.rst`` and ``runs/signoff_2.rst`` (3 pins over), ``runs/signoff_3.rst`` and
       ``runs/signoff_4.rst`` (none over, 48.2 ps worst).
   * - R13
     - The cell count had no line for hold buffers. SRAM inputs and scan shift add 10,000 to 16,000
       cells, near the 110,000 that one sign-off run handles.
     - medium
     - The layout's additions are budgeted (plan.rst), HB delay cells are freed, and LANES is set to
       3.
     - budgeted
     - Synthesis counts in ``runs/synth_trial.rst`` and ``runs/synth_2.rst`` (89,948 frozen).
       Routed counts in ``runs/route_2.rst`` and ``runs/route_3.rst`` (105,355).
   * - S1
     - Points packets A, B and C back to back, B with an element at or above p. B gives no result,
       so the receiver takes C's results as B's, and every later verdict is shifted by four.
     - high
     - Every rejected points packet gives four all-zero results in packet order. A computed result
       is never zero.
     - fixed
     - ``+test=bad_packets`` (results counted and compared in order, zeros included).
   * - S2
     - ``rst_n`` rises close to a ``clk`` edge and a synchronizer copy at the west strip releases a
       cycle before the core's. The first coefficient beat is taken while the write logic is still
       in reset, and COEF_VALID is later set over a stale word.
     - high
     - One ``reset_sync`` per domain, whose output loads distribution registers of equal depth.
       Ready and valid outputs are gated by both, so they rise only after the logic behind them has
       left reset.
     - fixed
     - ``+test=reset_core`` and ``+test=reset_both`` (release at every phase, a packet offered in
       the first cycle after). Timing of the distribution registers in ``runs/signoff_1.rst``.
       Four-state reset simulation (``make reset4``, in CI).
   * - S3
     - After an odd number of commands, an ``axil_rst_n`` alone clears the toggle and the core runs
       a command that nobody sent. An ``rst_n`` alone clears the core's copy and repeats the old
       command.
     - medium
     - The toggle is kept through an AXI4-Lite reset alone and cleared only while both domains are
       in reset. During a core reset the core's copy is loaded from the toggle.
     - fixed
     - ``+test=reset_axil`` (register resets after an odd number of clears, CMD writes cut at each
       handshake, counters checked), ``+test=reset_core``.
   * - S4
     - ``rst_n`` falls just before an ``axil_clk`` edge during a CMD write. The response sees the
       core running while the toggle logic sees it in reset. The host gets OKAY for a command
       never issued, or SLVERR with a toggled command.
     - medium
     - The core reset state enters the ``axil_clk`` domain only as one registered level, which the
       status, the response and the toggle all use.
     - fixed
     - ``+test=reset_core`` (CMD refused during a core reset), ``+test=reset_both`` (a CMD write
       in every reset case). Sign-off crossing check in ``runs/signoff_1.rst``.
   * - S5
     - The plan kept only M1 to M4 out of the keep-out and let block signals and straps cross on M5
       to M7. The monitor's connections meet 384-bit buses and straps at integration.
     - high
     - The requirement reserves the square for the chip's monitor and exempts no layer. A routing
       blockage on M1 to M7 covers the square and its halo, and the M8/M9 mesh has an opening over
       it. The bus tracks beside the square were recounted (plan.rst).
     - fixed in the flow
     - ``make layout_check`` (blockage and grid-opening tests of ``flow/check_floorplan.tcl``).
       Routing beside the keep-out in ``runs/route_1.rst`` and ``runs/route_2.rst``: the worst
       router conflicts are at the halo's corners.
   * - T1
     - The plan claimed that a mesh running on over the keep-out fixes the 4.35% VDD drop north of
       the square. M9 straps reach those cells either way, VSS passes at the same place, and the
       M8 and M9 level has only 1.0% of the budget, so the claim rests on no measurement.
     - high
     - The claim is withdrawn. The drop of the revised grid is measured by the sign-off, and the
       plan states the measured figure: the drop north of the square was gone, and VDD peaked at
       4.63% at the SRAMs, whose current ran sideways along M6 where no core M7 strap stood over
       them. M7 straps over each macro and M8 over every M6 pair took it to 2.26%.
     - fixed in the flow
     - Sign-off ``ir`` in ``runs/signoff_3.rst`` (4.63%) and ``runs/signoff_4.rst`` (2.26%, passed);
       grid variants in ``runs/route_5.rst``.
   * - T2
     - The plan put the stream output pins over stack E7, up to 170 um from their port registers
       in the south band, against 79 ps left of the 285 ps output budget at 324 ps of insertion.
     - high
     - The pins already run from y 1.0 to 38.7 um beside the port registers (``flow/floorplan.tcl``).
       The plan's text said otherwise and is corrected. The port budgets and the clock slew are
       judged by the sign-off at SS and FF.
     - fixed in the plan
     - Sign-off ``slack`` (port budgets) and ``clocks`` in ``runs/signoff_3.rst``, both passed.
   * - T3
     - The mesh over the keep-out covers 93% of the square on M8 and M9, which leaves the monitor's
       connections only the 10.8 um opening.
     - medium
     - The block's own wiring stays off M1 to M7 over the square. The mesh on M8 and M9 over it and
       the reserved opening are stated to integration as part of the block's outline
       (integration.rst), so the monitor's connections are planned against them.
     - stated
     - ``make layout_check`` (the grid-opening test holds M1 to M7 clear and the opening free).
   * - T4
     - The cell budget listed 5,516 hold buffers against the plan's own three or four buffers on
       each of 2,484 SRAM input nets, and its measured parts summed to 111,207, not 105,260.
     - medium
     - The budget is recounted from the layout of the revised floorplan, by cell name, and the hold
       need of the SRAM inputs is stated from the sign-off's FF hold figure, not estimated.
     - fixed in the plan
     - Cell budget in plan.rst from ``runs/floorplan_2.rst``. Sign-off hold at FF.
   * - T5
     - The density table counted the strips of W2 and E1 as column rows. Without them the columns
       sit at 75%, and the relief needed to reach 60% is about 2,200 um2, more than one
       add/subtract unit.
     - medium
     - The table is recounted on the columns' own rows. With the east channels at 10 um the field
       grows by 15 um and the columns are planned at 62% of their rows; the layout routes with no
       violation.
     - fixed
     - ``runs/floorplan_1.rst`` to ``runs/floorplan_5.rst`` (overflow by region), ``runs/route_4.rst``.
   * - U1
     - Over E1 and E2 every bus runs at its bit height on M6, the only east-west layer there. The
       band of third 1 (bits 128 to 255, y 97.3 to 150.2 um) has about 767 tracks for about 900
       wires, 117%, while y 35 to 72.9 over the east block carries only scan.
     - high
     - The global route moves wires off their bit heights where a band is full, so the overflow
       over E1 is 453 tracks, not the 130 wires a band each, and detailed routing closes it. No
       bits were moved. The cut is recounted by height band in the run record.
     - measured
     - ``runs/floorplan_5.rst`` and ``runs/route_4.rst`` (overflow over E1, router violations
       by place).
   * - U2
     - The cell budget still rested on the first synthesis (95,600), and the reserve under
       110,000 cells is 4.3%, not 13%. By the plan's three or four hold buffers on each SRAM
       input at FF, 7,452 to 9,936 buffers would be needed.
     - medium
     - The budget is recounted from the frozen netlist and the routed layout of the revised
       floorplan, by cell name, and the SRAM input hold need is taken from the sign-off's hold
       figure at FF.
     - fixed in the plan
     - Cell budget in plan.rst from ``runs/route_5.rst``; sign-off hold at FF in
       ``runs/signoff_4.rst``.
   * - U3
     - The read path's fifth cycle was kept "in reserve before RTL freeze", but the RTL is frozen
       with READ_LATENCY = 4, and the channels moved the scratch banks 12.5 to 15 um east. The
       longest read, from C3 in channel 3 to lane 0, is about 350 um.
     - medium
     - The reserve claim is removed. The stage slacks of the read path are taken from the
       sign-off of the routed layout and entered in plan.rst.
     - fixed in the plan
     - Sign-off ``timing`` in ``runs/signoff_3.rst`` (bank read register to crossbar register).
   * - U4
     - The 131 stream output pins ran from y 1.0 to 38.4 um at 0.288 um on M4 and M6, so 12 of
       them sat above the south band at the east edge, where E7 closes M4.
     - low
     - The output pins are placed at 0.192 um and end at y 26.2 um, inside the band, with 8 M4
       and 6 M6 tracks between pins of one layer.
     - fixed in the flow
     - ``make layout_check`` (pin sides), ``runs/route_4.rst`` (no router fault at the east edge).
   * - V1
     - The plan ran the setup, hold and slew repairs after the incremental route. The hold buffers
       that the new paths need (release 1.0 has them on the CLEAR_ERRORS toggle and on
       ``s_axil_wdata[0]``) would then have no wires, and the repair's legalization would move
       start cells, which the frozen placement does not allow.
     - high
     - The repairs run on the placement, before routing, with every start cell and every net that
       the ECO leaves alone held (dont_touch), and the repair buffers are legalized with the start
       cells locked. The changed nets are routed once after that, and only the threshold-voltage
       ECO of release 1.0 runs on the routes. It holds the clock tree, so that it swaps no clock
       buffer.
     - fixed
     - Sign-off ``frozen`` (placement, clock_tree), ``routing`` and ``slack`` of ``mle_eco1``,
       ``make eco1_flow_gate`` (0 router violations); ``runs/eco1_2.rst``.
   * - V2
     - The plan listed no testbench change. The bench checks CONFIG bits 31:8 to be 0 at power-on,
       so every run fails once REVISION reads 1, and nothing exercises CLEAR_BATCHES.
     - high
     - The testbench patch in eco/ accepts REVISION = 1 and adds the CLEAR_BATCHES cases of
       interface.rst. Coverage and mutants run on the patched copy.
     - fixed
     - Sign-off ``bench``, ``coverage`` and ``mutants`` of ``mle_eco1`` (``make eco1_bench``), with
       the run ``clear_batches``; ``runs/signoff_6.rst``.
   * - V3
     - The sign-off configuration lists ``s_axil_wdata[1]`` as an unread input. After the ECO it
       feeds ``w_bit1_q``, and an allowed name that matches no finding fails the structure check.
     - medium
     - ``signoff/mle_eco1.toml`` lists the unread inputs without ``s_axil_wdata[1]``, with CMD bits
       0 and 1 in its reason.
     - fixed
     - Sign-off ``structure`` of ``mle_eco1``.
   * - W1
     - Release 1.0's routed ECO takes every cell of a failing path to the low threshold, the launch
       clock's buffers too. On the grade's first layout 154 clock buffers were SLVT, port
       registers stood up to 58.2 ps from the mean clock latency at SS (36 of 400 over the 33.3 ps
       allowed) and the sign-off's clocks check failed.
     - high
     - The grade's routed ECO holds every driver of a clock net (dont_touch) through release 1.0's
       swaps and its own routed repair, as ECO 1 does. Port skew is one of the grade's targets.
     - fixed in the flow
     - Sign-off ``clocks`` of ``mle_fast`` (port skew, clock slew); ``runs/fast_3.rst``.
   * - W2
     - With the input register's clock branch swapped and the macro's own clock buffer not, the
       SRAM's clock came 15 ps after its write data register's, and
       ``g_bank[5].u_bank.g_macro[0].wdata_q[33]`` to ``wd_in[33]`` held by +4.7 ps at FF, against
       a macro model that is typical only. 36 SRAM pins had under 10 ps. The plan said the SRAM
       inputs keep their 50 ps hold buffers, which holds only while the tree is left alone.
     - high
     - W1's fix keeps the SRAM clocks ahead of their input registers, as ``cts_post.tcl`` places
       them. The routed repair aims at release 1.0's hold margin of 10 ps, not 5.
     - fixed in the flow
     - Sign-off ``slack`` (hold at FF, TT and SS) of ``mle_fast``; ``runs/fast_3.rst``.
   * - W3
     - Two data pins of lane 2's result register were over the 320 ps slew limit at SS (338.7 ps),
       at the end of a 274 um net from one buffer. Release 1.0's ECO can only swap threshold or go
       one drive size up, and the plan had no step for long nets.
     - medium
     - The grade's routed repair works to a slew aim of 300 ps, which its repair of limits meets
       by buffering and routing those nets again; both pins had over 120 ps of setup to spare.
     - fixed in the flow
     - Sign-off ``electrical`` of ``mle_fast``; ``runs/fast_3.rst``.
   * - W4
     - The plan's third measure for the add/subtract units (registered copies of the decoded
       operation) claimed equivalence with release 1.1's RTL, but the grade's equivalence check
       compares the netlist with the grade's own copy of the sources, and its register pairing
       cannot pair registers that release 1.1 lacks.
     - medium
     - The measure was not needed (W1 to W3 and the first two measures closed the class) and is
       not in the grade. Were it taken, it would need its own proof between the two RTLs.
     - closed, measure not taken
     - ``make fast_equiv`` proves the grade's routed netlist equal to release 1.1's patched RTL,
       which the grade's copy holds unchanged; ``runs/fast_3.rst``.
   * - X1
     - Channels 1 to 3 hold no spares, and the plan gave the global route's overflow there as a
       reason, which release 1.0's route does not show: it has no overflow in the channels. Of the
       channels' 188,650 free sites, 182,426 lie beyond 25 um of a spare, and a channel register is
       58 um (median, channel 1) to 164 um (channel 3) from the nearest spare flop, about the wire
       at which an SDFHx1 output reaches the 320 ps slew limit at SS.
     - high
     - The channels stay clear, for the reason that holds: their rows are the only sites beside
       the SRAM pins, for the input hold buffers, bank registers and last clock buffers that a
       later fix of an SRAM path needs. The reach target gives way there, as the plan now says,
       and a fix in a channel takes a buffer and cells of the south band's group below it. The
       stream output unit's registers stand in the south band (x 135 to 200 um), 12 to 16 um from
       groups g10 and g11, not in channel 3 as plan.rst said.
     - open, listed (``spare_reach``)
     - ``make spare_report``, reach by region; ``runs/spare_1.rst``.
   * - X2
     - The placer chose places by free rows alone, and five field groups (g23, g24, g25, g28, g41)
       stood on or within 10 um of the overflow that signoff/pending lists. Only 43% of the V1
       access points of their outputs were free against 84% elsewhere, and
       ``spare_g23_buf_1/Y``, ``spare_g24_and2_1/Y`` and ``spare_g41_buf_2/Y`` had none.
     - medium
     - The placer reads the start's congestion report and takes the nearest place with room and
       no overflow within 6 um. A clearance of 10 um left 2,026 of the field's 295,724 free sites
       beyond reach, and 6 um with the field's east column at 142 um leaves none. Two groups still
       stand within 6 um of overflow, at (99, 85) with 16 tracks and at (138, 70) with one.
     - fixed in the stage
     - The trial metal change of ``runs/spare_1.rst``, which wires every spare output of every
       group and routes them.
   * - X3
     - The plan clocked a used spare flop from the leaf of the nearest ungated register. At the
       east end of the south band every near register is gated, and the nearest such leaf is 43
       to 69 um from groups g12 to g14, a stub that puts the flop's clock about 17 ps behind its
       leaf's other sinks against +6.7 ps of hold at FF.
     - medium
     - A used spare flop takes the nearest pin of any ungated clock net, a clock gate's clock
       input included, 22 to 37 um from those groups, and the spare report gives each group's
       distance to it.
     - fixed in the plan
     - ``make spare_report`` (clock reach); the trial metal change of ``runs/spare_1.rst`` clocks
       ``spare_g14_sdfh_1`` so and reports its setup and hold.
   * - X4
     - The stage rerouted 424 nets of release 1.1 besides the tie nets, among them
       ``clknet_leaf_126_clk``, by under 2 um each, and nothing bounded it: the frozen table
       kept no layers and set no goal for rerouted nets.
     - medium
     - The plan says that the router moves neighbouring wires. The stage reports the start nets
       whose wires changed and the clock nets among them (212 and 1, +0.25 um, on the released
       layout), and the sign-off configuration bounds ``nets_rerouted``.
     - fixed in the stage
     - ``spare.rpt`` of the stage and the frozen check's ``nets_rerouted`` goal of ``mle_spare``;
       sign-off ``clocks`` and ``slack``; ``runs/spare_1.rst``.
   * - Y1
     - The spare stands 29.6 um from the pins that it joins, and the idle term's slowest path,
       ``good_pending_q`` to ``u_host_in.element_q[7]``, falls from +99.3 ps on release 1.0's
       layout to +33.2 ps by the router's timer, near the block's worst of +28.1 ps. The stage
       reports only paths through the spare, while it also reroutes the QN net of
       ``job_valid_q``, which feeds the output unit's job start and a scan input.
     - medium
     - None in the change. Every path of the block is judged by the sign-off of the new layout.
     - closed by the sign-off
     - Sign-off ``slack`` and ``electrical`` of ``mle_eco2``: +28.1 ps of setup at SS and +6.8 ps
       of hold at FF, release 1.3's paths; the idle term's paths are not among the five worst
       (``runs/signoff_12.rst``).
   * - Y2
     - A read samples every second ``clk`` cycle, and a computed batch's hand-off falls on a fixed
       parity after ``rst_n``. ``status_handoff`` sweeps the read phase for rejected jobs under
       ``rst_n`` released in either half of ``axil_clk``, but for computed batches under the
       second half only, where release 1.3's miss is seen. A miss on the other parity would
       pass the test.
     - low
     - None. The full sweep of computed batches would double the test's 117 us of simulated time,
       beyond the bench's run budget, and the idle term is internal, which a test that also runs on
       the gate netlist cannot probe. The review's own cycle-by-cycle run of the patched RTL, outside
       the project, found no cycle without a busy bit at either parity.
     - open, listed weakness
     - ``status_handoff`` (bench run, ``eco2/tb.patch``); ``make bad_eco2_handoff``.
   * - Y3
     - The BUSY row did not say that the bit covers the hand-off cycle from release 1.4, eco2.rst
       called the idle term the inverse of BUSY, which also takes a queued token, and nothing
       said that CONFIG.REVISION reads 1 in release 1.4 as in releases 1.1 to 1.3.
     - low
     - interface.rst's BUSY row gives the hand-off from release 1.4, and eco2.rst gives BUSY's
       terms and says that no register tells release 1.4 apart.
     - fixed in the documents
     - interface.rst (STATUS, CONFIG); eco2.rst.
   * - Y4
     - After a points packet's last beat, STATUS reads neither busy bit until the packet becomes
       a job, 15 ``clk`` cycles in the review's runs into an idle engine and 17 in the test's. A
       host that polls at once sees an idle block.
     - low
     - The interface gives the job's latency (24 ``clk`` cycles at most) and the age of a read
       (4 cycles), and eco2.rst tells the host to start polling 28 cycles after its last beat.
     - fixed in the documents
     - ``status_handoff`` checks rejected jobs from 5 cycles after the last beat and computed
       ones from their first busy read.
