# mle

`mle` is the precomputed-line Miller-loop engine of a fixed-key BLS12-381 signature verifier. For
each signature of a batch of four it returns, as one Fp12 element in Montgomery form, the product of
the Miller loops of (hashed message, public key) and (signature, negated generator), from line
coefficients that are loaded once. It is one flat ASAP7 macro with 18 `fakeram_256x128` SRAMs and
three Montgomery lanes, targeted at 1.41 GHz (709 ps) at SS, 0.63 V, 100 C, with hold met at FF,
and in a second speed grade at 1.5 GHz (666 ps) in the same outline and pins.

![routed layout](doc/routed.png)

The picture is the released layout (runs/route_5.rst): macros in two-high stacks along the north
edge, the west pair back to back, the compute field between the west and east blocks with the
keep-out square a third of the way in and a quarter up, the south band below. The placed layout is
in doc/placed.png.

**Release 1.4. STATUS busy across the hand-off, in metal only.** Release 1.4 is release 1.3's
routed layout with one spare AND2 wired into the engine's idle term (doc/eco2.rst), so that
STATUS.BUSY or STATUS.OUTPUT_BUSY reads 1 from the time a points packet becomes a job until the last
beat of its last result packet (doc/interface.rst). In releases 1.0 to 1.3 and in the 1.5 GHz grade
both bits read 0 in the one cycle in which a job is handed to the output unit, when no other job is
queued. The fix is eco2/rtl.patch on top of ECO 1's patches. The testbench patch eco2/tb.patch adds
the run status_handoff, which fails on release 1.3's RTL (`make bad_eco2_handoff`). The layout
change is a scripted stage on release 1.3's final database (`make eco2`, eco2/layout.tcl with the
change list eco2/changes.tcl), which adds, moves and removes no cell and reroutes four nets with 0
router violations (runs/eco2_1.rst). The whole sign-off ends SIGNOFF PASS in both modes at SS, TT
and FF, with pins, pin order, outline, base layers and clock tree frozen against release 1.3, 0
cells added and 26 nets rerouted, +28.1 ps of setup at SS and +6.8 ps of hold at FF on release
1.3's paths (runs/signoff_12.rst). Every project check passes on it, the read-back of its views
included. CONFIG.REVISION still reads 1, so software cannot tell release 1.4 from releases 1.1 to
1.3. doc/eco2.png shows the cells of the change. Releases 1.0 to 1.3 and the 1.5 GHz grade still
rebuild byte for byte, and the grade does not carry the fix. Release 1.4 is commit 905354b (tag
v1.4). From a clean checkout of it with an empty home folder, `make signoff LEVELS=mle_eco2` ended
SIGNOFF PASS with every recorded figure equal and every project check and bad input passed, and
`.ci/run` ended "39 passed, 0 failed" (runs/signoff_13.rst).

| Target of release 1.4 | Limit | Result | Source |
|---|---|---|---|
| Function | BUSY or OUTPUT_BUSY from job to last result beat; every other rule as release 1.1 | status_handoff and the other 10 runs pass on the RTL and on the synthesized and final netlists; three 63-step batches exact | runs/signoff_12.rst, `make eco2_full_loop` |
| Test of the fix | fails without it | status_handoff: 4 reads without a busy bit on release 1.3's RTL | `make bad_eco2_handoff`, runs/eco2_1.rst |
| Metal only | no cell added, moved or removed; base layers, pins, outline and clock tree of release 1.3 | 0 changes each; 0 cells added; 26 nets rerouted (goal 40) | runs/signoff_12.rst |
| Equivalence | final netlist proved equal to the patched RTL | proved | `make eco2_equiv` |
| Setup at SS, hold at FF | no negative slack | +28.1 ps, +6.8 ps (release 1.3: +28.1, +6.7) | runs/signoff_12.rst |
| Static drop, power | 3% per rail | 2.261% VDD, 1.507% VSS; 145.2 mW | runs/signoff_12.rst |
| Spare cells | | 1 used, 1,099 left; reach as release 1.3 (listed) | `make eco2_spare_report` |
| Views | read back within 3 ps, abstract of release 1.1's size and pins | 1.3 ps at SS, 0.6 ps at FF; abstract equal | `make eco2_views`, `make eco2_lef_same` |
| Synthesized cells | at most 135,000 (1.5 times the 90,000 planned) | 89,677 by the size check (90,115 with buffers and ties) | runs/signoff_12.rst |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF PASS | runs/signoff_12.rst |

**Release 1.3. Spare cells for metal-only fixes.** Release 1.3 is release 1.1's routed layout with
41 groups of spare cells, 1,100 cells in all, on its free row sites (doc/spare.rst): every cell of
release 1.1 keeps its place, and the clock tree and routing are kept but for the groups' tie nets
and the neighbouring wires that the router moved to reach their pins. Every spare input is on its
group's tie-low cell, so no spare flop or clock gate is on the clock tree or in a scan chain, and a
later change of function can be wired to the spares in metal alone. Its function, RTL, constraints,
outline and pins are release 1.1's. The stage is scripted (`make spare`, spare/layout.tcl) and
runs on release 1.1's final database, which it leaves as it is, and releases 1.0, 1.1 and 1.2 still
rebuild byte for byte. The whole sign-off ends SIGNOFF PASS in both modes at SS, TT and FF, with
pins, pin order, outline, placement and clock tree frozen against release 1.1, +28.1 ps of setup at
SS and +6.7 ps of hold at FF, as release 1.1 (runs/signoff_10.rst). The spare report meets its
targets but one: the channels between the east stacks hold no group by the plan, so 84.25% of the
free sites, all of them outside the channels, lie within 25 um of a spare (signoff/pending,
`spare_reach`). doc/spare.png marks the groups (control groups in red) and their 25 um reach.
The 1.5 GHz grade has no spare cells yet. Release 1.3 is commit 5033ff0 (tag v1.3); its layout is
that of the stage at commit f7e2f7e (runs/spare_1.rst). From a clean checkout of 5033ff0 with an
empty home folder, `make signoff LEVELS=mle_spare` ended SIGNOFF PASS with every recorded figure
equal and every project check and bad input passed in 55 minutes, and `make final eco1 fast` gave
the final DEFs of releases 1.0 and 1.1 and of the 1.5 GHz grade byte for byte (runs/signoff_11.rst).

![spare groups](doc/spare.png)

| Target of release 1.3 | Limit | Result | Source |
|---|---|---|---|
| Spare cells | about 1% of the routed cells (0.8 to 1.5%) | 1,100 in 41 groups, 1.02% of release 1.1's 107,552 | `make spare_report`, doc/spare_report.txt |
| Reach | every free row site outside the macros and the keep-out within 25 um of a group | 100% of the west strip, south band and field (24.8 um at most); 3.3% of channels 1 to 3, which hold no group; 84.25% in all (listed) | `make spare_report` |
| ECO 1 again in metal | spares of each function within 40 um of ECO 1's registers, against its 120 added cells | 201 spares, every one of the 21 functions covered | `make spare_report` |
| Ties, clock and scan | no floating input; spares off the clock tree and the chains, the chains unchanged | 2,563 inputs tied, 0 floating, 0 outputs loaded; 21,351 flops on the chains in release 1.1's order | `make spare_report`, `make spare_chains_same`, `make spare_scan_check` |
| Frozen layout | pins, pin order, outline, placement and clock tree of release 1.1 | 0 changes each; 1,059 cells added, 298 nets rerouted (goals 1,100 and 320) | runs/signoff_10.rst |
| Setup at SS, hold at FF | no negative slack | +28.1 ps, +6.7 ps (release 1.1: the same) | runs/signoff_10.rst |
| Static drop, power | 3% per rail | 2.261% VDD, 1.506% VSS; 145.2 mW, leakage +1.3 uW | runs/signoff_10.rst, runs/spare_1.rst |
| Router violations | none | 0; a trial change on a copy wired every spare output and routed with 0 | runs/spare_1.rst |
| Views | read back within 3 ps, abstract of release 1.1's size and pins | 1.3 ps at SS, 0.6 ps at FF; abstract equal to release 1.1's | `make spare_views`, `make spare_lef_same` |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF PASS | runs/signoff_10.rst |

**Release 1.2. Both speed grades are signed off.** Release 1.2 adds the 1.5 GHz grade of release
1.1 (doc/fast.rst): release 1.1's function laid out afresh with `clk` at 666 ps and `axil_clk` at
1,332 ps, in release 1.1's outline with its pins in the same order, so that the chip can take either
grade in the same place. The grade is a variant of its own (constraints/fast, flow/fast.mk and two
hooks in tools/), and releases 1.0 and 1.1 still rebuild byte for byte. A study of release 1.0's
flow at 666 ps (runs/fast_1.rst) found one class that missed once routed, the add/subtract units'
first stage behind the operation decode, and the plan's review found that release 1.0's routed ECO
moved the clock tree (doc/design_review.rst, W1 to W4). The grade's layout prices speed higher in
its repairs and adds a routed repair that holds the clock tree (runs/fast_2.rst, runs/fast_3.rst),
with no change to the RTL. Its whole sign-off ends SIGNOFF PASS in both modes at SS, TT and FF, with +12.2 ps of setup at SS
and +7.1 ps of hold at FF, and with pins, pin order and outline frozen against release 1.1
(runs/signoff_8.rst), and the project's checks and the read-back of its views pass on it
(runs/fast_3.rst). doc/fast_placed.png and doc/fast_routed.png show
its layout. Release 1.2 is commit 6712aa9 (tag v1.2). Its layout figures come from the flow of
commit 10c246a with the grade's settings file as 6712aa9 commits it (runs/fast_3.rst), and the whole
sign-off ran on that layout (runs/signoff_8.rst). `make signoff` from a clean checkout signs off
both releases and the grade and passes every project check on all three layouts
(runs/signoff_9.rst).

**Release 1.1.** Release 1.1 adds the CLEAR_BATCHES command and the
REVISION field (doc/interface.rst) as ECO 1 on release 1.0's routed layout (doc/eco1.rst). The RTL
and layout scripts of release 1.0 are unchanged and `make` still builds its database byte for byte.
The change is a patch in eco/, applied to a copy under build/, and the ECO is a scripted stage on
release 1.0's final database that adds 120 cells, reuses 58 equal gates of the database, removes 86
and routes 234 nets again (runs/eco1_2.rst). The whole sign-off of the ECO's layout ends SIGNOFF
PASS in both modes at SS, TT and FF, with pins, pin order, outline, placement and clock tree frozen
against release 1.0 (runs/signoff_6.rst), and the project's own checks pass on it, the read-back of
its views included (runs/views_1.rst). doc/eco1.png shows the west strip with the ECO's cells highlighted.
Release 1.1 is commit bd51b81 (tag v1.1). Its design and layout are those of commit 5980211 and of
the ECO stage of f864745, and bd51b81 writes the timing models as the sign-off times the block
(runs/views_1.rst). `make signoff` from a clean checkout of bd51b81 signs off both releases and
passes every project check on both layouts (runs/signoff_7.rst).

Release 1.0 is the design of commit eebf3ae (tag v1.0, RTL frozen at 293c931, layout flow of
a039baf). Its whole sign-off ends SIGNOFF PASS (runs/signoff_4.rst). signoff/pending lists one
figure of the flow itself, the global-route overflow that detailed routing closes, which both
releases share, and notes that the sign-off models
each SRAM at 5.9 mW rather than 2 mW.

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 (ECO 1) | 1.5 GHz grade (release 1.2) | Source |
|---|---|---|---|---|---|
| Core clock at SS | 709 ps (1.41 GHz); 666 ps (1.5 GHz) for the faster grade, `axil_clk` at twice the period | 709 ps | 709 ps | 666 ps | constraints/flow.sdc, constraints/fast/flow.sdc |
| Function | bit-exact against the model | all nine testbench runs pass; three 63-step batches exact | all ten runs pass, with clear_batches; three 63-step batches exact | all ten runs pass at 666 ps; three 63-step batches exact | sign-off bench, `make full_loop`, `make eco1_full_loop`, `make fast_full_loop` |
| Throughput | at most 190,000 / LANES = 63,333 cycles a loop step | 49,248 (workload, loop length 2); 52,076 (full loop) | 49,248; 52,076 | 49,248; 52,076 (cycles, as the 1.41 GHz grade) | testbench FIGURE lines |
| Synthesized cells | about 90,000 | 89,948 (LANES = 3) | 90,195 for the patched copy, whose cones of the change hold 177 cells | 89,783 at 666 ps from the patched copy | runs/synth_2.rst, runs/eco1_1.rst, runs/fast_1.rst |
| Outline | 1.5:1 at 62% starting utilization, frozen with the RTL | 304.67 x 203.04 um, 62.0% | unchanged (frozen check) | release 1.1's (frozen check) | `make layout_check`, `make eco1_layout_check`, `make fast_layout_check` |
| ECO cells added | at most 195 (from the cones) | | 120 |  | runs/signoff_6.rst (frozen) |
| ECO nets rerouted | at most 615 (from the cones) | | 344 |  | runs/signoff_6.rst (frozen) |
| Frozen layout | pins, pin order, outline, placement and clock tree of release 1.0 | | 0 changes each; 86 removed cells and 4 new sinks listed | pins, pin order and outline of release 1.1: 0 changes each | runs/signoff_6.rst, runs/signoff_8.rst |
| Setup at SS | no negative slack | +28.1 ps (func); +3.55 ns (shift) | +28.1 ps; +3.55 ns | +12.2 ps at 666 ps (func); +3.56 ns (shift) | runs/signoff_4.rst, runs/signoff_6.rst, runs/signoff_8.rst |
| Hold at FF, TT and SS | no negative slack | +7.7 ps at FF, +14.5 at TT, +18.4 at SS | +6.7 ps at FF, +14.5 at TT, +18.4 at SS | +7.1 ps at FF, +15.0 at TT, +22.0 at SS | runs/signoff_4.rst, runs/signoff_6.rst, runs/signoff_8.rst |
| Global-route overflow | none | 1,765 tracks, closed by detailed routing (listed in signoff/pending) | the same global route, kept by the ECO | 1,355 tracks, closed by detailed routing (listed) | runs/route_5.rst, runs/fast_3.rst |
| Router violations | none | 0 | 0 | 0 | sign-off routing, `make eco1_flow_gate`, `make fast_flow_gate` |
| LVS and rule decks | no class of error beyond a stock block's | no short or open; no rule-deck violation outside the stock classes | the same | the same | sign-off lvs and drc |
| Slew, load | 320 ps | no pin over; worst 304.6 ps at SS | no pin over; worst 304.6 ps | no pin over; worst 278.5 ps | sign-off electrical |
| Clock slew, skew | 60 ps at every clock pin; port registers within 30 ps | 48.2 ps worst; 25.0 ps at port registers (SS) | 48.2 ps; 25.0 ps | 46.4 ps; 10.6 ps | sign-off clocks |
| Routed cells | under about 110,000; 120,000 for the faster grade | 107,518 (taps, fill and end caps left out) | 107,552 | 106,610 | sign-off, `make eco1_vt_share`, `make fast_vt_share` |
| SLVT share | at most 32% of cells | 11.6% | 11.6% | 19.5% | `make vt_share`, `make eco1_vt_share`, `make fast_vt_share` |
| Slice placement | 95% within 2 um after routing, none out of its column | 12,583 of 12,583 within 2 um | 12,583 of 12,583 | 12,583 of 12,583 | `make slice_check`, `make eco1_slice_check`, `make fast_slice_check` |
| Scan chains | every chain shifts on the final netlist; clk chains within one flop | 16 chains, 21,347 flops | 16 chains, 21,351 flops | 16 chains, 21,351 flops | `make scan_check`, `make eco1_scan_check`, `make fast_scan_check` |
| Static IR drop | 3% per rail | 2.26% VDD, 1.51% VSS | 2.26% VDD, 1.51% VSS | 2.42% VDD, 1.66% VSS at 152.7 mW | sign-off ir |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | 99.8%, 99.7% on the patched copy | 99.8%, 99.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 on the patched copy | 26 of 30, 17 of 20 | runs/mutants.rst, runs/signoff_6.rst, runs/signoff_8.rst |
| Equivalence | last netlist of the flow proved equal to the RTL | routed netlist proved | routed netlist proved equal to the patched RTL | routed netlist proved equal to the patched RTL | `make equiv`, `make eco1_equiv`, `make fast_equiv` |
| Timing models | read back within 3 ps of the block at every port | 1.3 ps at SS, 0.6 ps at FF | 1.3 ps at SS, 0.6 ps at FF | 0.9 ps at SS, 0.4 ps at FF | `make views`, runs/views_1.rst, `make fast_views`, runs/fast_3.rst |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_4.rst, runs/signoff_6.rst, runs/signoff_7.rst and runs/signoff_9.rst (clean checkout), runs/signoff_8.rst |

The layout and sign-off figures of release 1.0 come from the flow of commit a039baf on the frozen
RTL (runs/route_5.rst, runs/signoff_4.rst), those of release 1.1 from the ECO stage of commit
f864745 on that layout (runs/eco1_2.rst, runs/signoff_6.rst), the others from the runs that the
source column names. The clean-checkout sign-off of commit bd51b81 gave every one of these figures
again (runs/signoff_7.rst). The faster grade's come from its layout of commit 10c246a
(runs/fast_3.rst) and its whole sign-off (runs/signoff_8.rst).

## Status

Closed: the specification, model and RTL at full size with three lanes, the bench with coverage
and mutants, synthesis at 89,948 cells, the RTL freeze and its outline, a floorplan that routes
(the west stacks back to back, 10 um channels between the east stacks, the sums of the lanes in the
middle of their columns), setup and hold at every corner in both modes, slew and load, LVS, router
rules and rule decks, clock slew and skew, the static drop with the SRAMs fed through M7 straps of
their own, the slice placement, scan chains, the equivalence of the routed netlist with the RTL,
and the hand-off views with their read-backs (`make views`). A timing ECO on the routed layout
(flow/route_eco.tcl) moves the cells of paths with under 15 ps of setup to the low threshold
voltage, which keeps every wire, and sizes up the one slew driver that the swap leaves over.
Release 1.1 closes ECO 1: the interface and its review, the RTL and testbench patches, the ECO
stage on the routed layout, its frozen check and goals, its sign-off, checks and views. Release 1.2
closes the 1.5 GHz grade: the study by path class, the plan and its review, the grade's layout in
release 1.1's outline and pins with a routed repair that holds the clock tree, its sign-off, checks
and views. No class needed restructured RTL. Release 1.3 closes the spare cells: the plan and its
review, the stage on release 1.1's layout, the spare report with its bad inputs, a trial metal-only
change, and the sign-off, checks and views of the new layout. Release 1.4 closes the STATUS
hand-off: the RTL and testbench patches, their review, the metal-only stage on release 1.3's
layout, and its sign-off, checks and views.

Open: global routing leaves 1,765 tracks of overflow, over the east block's west edge and beside
the keep-out, which detailed routing closes with no violation (signoff/pending); the 1.5 GHz
grade's global route leaves 1,355 in the same places, also closed by detailed routing. The power and drop
figures rest on the SRAM's typical-only model, with each SRAM at its Liberty power plus the 2 mW of
the limits (5.9 mW), and are estimates. Channels 1 to 3 hold no spare group, so 15.75% of release
1.3's free sites lie beyond 25 um of a spare, up to 140.5 um (signoff/pending, `spare_reach`), and
the 1.5 GHz grade has no spare cells yet and does not carry release 1.4's fix. status_handoff sweeps
the read phase of computed batches under one alignment of `rst_n` only (doc/design_review.rst, Y2).

## Using it

The repository needs the installed `signoff` command (the project's sign-off; configuration in
signoff/mle.toml with the locked limits in signoff/mle.limits.toml), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the synthesis, place-and-route, simulation and equivalence
tools that tools/README.rst lists with the step each one runs.

    make test        # what CI runs: model tests, testbench with coverage and mutants, four-state
                     # reset check, synthesis, the flow to the final layout, the flow's figures
                     # against signoff/pending, equivalence, early sign-off, the floorplan, slice
                     # and scan checks, every project check on a bad input, and for ECO 1 its
                     # synthesis, layout stage, flow figures, equivalence, bench with coverage,
                     # mutants and the frozen check, and its floorplan, slice and scan checks,
                     # the 1.5 GHz grade's synthesis, layout, flow figures and equivalence, and
                     # the spare-cell stage with its flow figures, frozen check and spare report,
                     # and ECO 2's synthesis, stage, flow figures, equivalence, bench with
                     # coverage and mutants, and frozen check; ends on "N passed, M failed"
    make synth       # netlist in build/synth
    make place       # floorplan and placement in build/pnr
    make final       # release 1.0: the routed layout, its DEF and GDS
    make eco1        # release 1.1: ECO 1 on release 1.0's final layout (built first if needed),
                     # in build/pnr/results/asap7/mle/eco1
    make full_loop   # three 63-step batches against the model (eco1_full_loop on the patched copy)
    make views       # hand-off views of both releases, in build/views and build/eco1/views:
                     # GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC, each read back
    make fast        # the 1.5 GHz grade: release 1.1's function synthesized at 666 ps and laid
                     # out afresh, in build/fast/pnr
    make fast_views  # the grade's hand-off views, in build/fast/views, each read back
    make spare       # release 1.3: the spare groups on release 1.1's final layout (SPARE_START
                     # names another final database), in build/pnr/results/asap7/mle/spare
    make spare_report  # the groups against the plan's targets, from the routed DEF
    make spare_trial # a trial metal-only change on a copy of release 1.3's database
    make eco2        # release 1.4: ECO 2 in metal on release 1.3's final layout (ECO2_START
                     # names another final database), in build/pnr/results/asap7/mle/eco2
    make eco2_views  # release 1.4's hand-off views, in build/eco2/views, each read back
    make signoff     # from a clean checkout: release 1.0's layout, its whole sign-off, views and
                     # project checks (vt_share, reset4, layout_check, slice_check, scan_check,
                     # full_loop, equiv, bad_inputs), then the same for ECO 1 (mle_eco1), for
                     # the 1.5 GHz grade (mle_fast, with fast_lef_same) and for the spare cells
                     # (mle_spare, with spare_lef_same, spare_chains_same, spare_report and their
                     # bad inputs) and for ECO 2 (mle_eco2, with eco2_lef_same, eco2_chains_same,
                     # eco2_spare_report, bad_eco2_handoff and bad_eco2_spare_report);
                     # LEVELS="mle_eco2" signs off a subset of the five levels and
                     # builds what they start from; the five worst setup paths at SS and hold
                     # paths at FF of each level go to build/signoff/LEVEL.worst.rst

Release 1.0 is built by `make final` from this checkout or from tag v1.0, and gives the same
database. Release 1.1 is built by `make eco1`, which applies eco/rtl.patch and eco/tb.patch to a
copy in build/eco1/src, synthesizes it, takes the cones of eco/changed_registers.txt and of the new
registers into release 1.0's final database with eco/layout.tcl, and runs the final stage on it.
`make eco1_frozen` regenerates signoff/mle_eco1_frozen.toml from the ECO's report, and
`make eco1_picture` draws doc/eco1.png. The 1.5 GHz grade is built by `make fast`, which applies
the same patches to a copy in build/fast/src with the grade's constraints (constraints/fast),
synthesizes it at 666 ps and runs every layout stage with flow/fast.mk in build/fast/pnr; `make
fast_picture` draws its placed and routed pictures, and `make fast_classes` lists a stage's setup
misses by class (doc/fast.rst). Release 1.3 is built by `make spare`, which places the groups of
spare/plan.toml on release 1.1's final database with scripts/spare_plan.py and spare/layout.tcl,
ties and routes them, and runs the final stage; `make spare_picture` draws doc/spare.png. Release
1.4 is built by `make eco2`, which applies eco2/rtl.patch and eco2/tb.patch after ECO 1's patches
to a copy in build/eco2/src, synthesizes it for the equivalence and sign-off, wires the spares that
eco2/changes.tcl names into release 1.3's final database with eco2/layout.tcl, and runs the final
stage; `make eco2_picture` draws doc/eco2.png.

From a clean checkout of commit 905354b (release 1.4) with an empty home folder, `make signoff
LEVELS=mle_eco2` took 104 minutes and `.ci/run` 95 minutes side by side; the sign-off ended SIGNOFF
PASS with every recorded figure equal, CI ended "39 passed, 0 failed", and the five final DEFs were
byte-identical to the working tree's (runs/signoff_13.rst).
From a clean checkout of commit 5033ff0 (release 1.3) with an empty home folder, `.ci/run` ended
"33 passed, 0 failed" in 39 minutes, and `make signoff LEVELS=mle_spare` took 55 minutes and
ended with SIGNOFF PASS for mle_spare and every check and bad input of release 1.3 passed; the four
final DEFs were byte-identical to the working tree's (runs/signoff_11.rst).
From a clean checkout of commit bd3e5d7 with an empty home folder, `make signoff` took 3 h 17 min
on eight threads and ended with SIGNOFF PASS for mle, mle_eco1 and mle_fast, every recorded figure
equal, and every project check and bad input passed on all three layouts (runs/signoff_9.rst).
From a clean checkout of the same commit, `.ci/run` (`make test`) took 49 minutes beside that
sign-off and ended "29 passed, 0 failed"; all three final DEFs were byte-identical to the working
tree's. Before release 1.2, `.ci/run` of commit 49e7ad9 ended "25 passed, 0 failed" in 38 minutes.
`make signoff` from a clean checkout of commit bd51b81 with an empty home folder took 2 h 7 min on
eight threads and ended with SIGNOFF PASS for mle and mle_eco1, every recorded figure equal, and
every project check and bad input passed on both layouts (runs/signoff_7.rst).
`make signoff` from a clean checkout of commit eebf3ae took 51 minutes and ended SIGNOFF PASS for
release 1.0 (runs/signoff_4.rst).

`build` may be a link to a folder outside the checkout. A stage reruns when the content of its
inputs or its settings changes, never on file dates alone, so a fresh checkout or a `touch` of
every file reruns nothing that is built.

Every layout stage reads `flow/config.mk`, `constraints/flow.sdc`, the flow scripts and ASAP7 kit
in `$FLOW_HOME`, the version of the place-and-route tool and the thread count (`PNR_THREADS`, from
`THREADS`), since a result repeats only at a fixed thread count. A change to any of these reruns
the whole layout. Each stage also reads the inputs below.

| Stage | Target | Also reruns when this changes |
|---|---|---|---|---|---|
| netlist load | | the synthesized netlist in build/synth |
| floorplan | `make floorplan` | the loaded netlist, or flow/outline.tcl, floorplan.tcl, scan_swap.tcl, pdn.tcl or pdn_open.tcl |
| placement | `make place` | the floorplan, or flow/slice_place.tcl, place_post.tcl, scan_stitch.tcl or place_repair.tcl |
| clock tree | `make cts` | the placement, or flow/cts_pre.tcl or cts_post.tcl |
| global route | `make grt` | the clock tree, or flow/global_route.tcl, grt_post.tcl or route_demand.tcl |
| detailed route | `make route` | the global route, flow/route_eco.tcl, or the router's time limit (`PNR_ROUTE_SECONDS`) |
| final layout and GDS | `make final` | the detailed route, flow/final_pre.tcl, or the version of the GDS writer |

A stage that is rerun and writes the same database as before does not rerun the stages after it,
so an edit that changes no result (a comment in a hook, say) costs that one stage. tools/README.rst
gives the details.

## Contents

| Folder | Contents |
|---|---|---|---|---|---|
| doc/ | specification (plan.rst), ports and registers (interface.rst), ECO 1 (eco1.rst), the 1.5 GHz grade (fast.rst), spare cells (spare.rst, spare_report.txt), review table (design_review.rst), integration notes |
| model/ | Python reference model and the generator of tests/cases/ |
| gen/ | schedule generator; writes rtl/mle_schedule.v and checks it against the model |
| rtl/ | the design, one module per file |
| tb/ | top-level testbench and simulation models |
| tests/ | unit tests, the four-state reset check, test vectors, the checks' bad inputs, and the comparison and model checks of the surviving mutants (tests/mutants.mk, outside CI) |
| eco/ | ECO 1: the RTL and testbench patches, the changed registers, the layout ECO script and its picture script |
| spare/ | release 1.3: the spare-cell plan's parameters, ECO 1's registers, the stage and the trial change |
| constraints/ | func, shift and flow constraints; the 1.5 GHz grade's func and flow constraints in constraints/fast |
| flow/ | floorplan, power grid, scan, slice placement, clock tree and check scripts; the 1.5 GHz grade's settings (fast.mk) |
| tools/ | synthesis script and the make includes of the tools |
| signoff/ | sign-off configurations of the releases, of the 1.5 GHz grade and of the spare cells, locked limits and the pending list |
| runs/ | run table and records |

The design is one flat level, so there is no timing across levels to check, and no script for it.
