# mle

`mle` is the precomputed-line Miller-loop engine of a fixed-key BLS12-381 signature verifier. For
each signature of a batch of four it returns, as one Fp12 element in Montgomery form, the product of
the Miller loops of (hashed message, public key) and (signature, negated generator), from line
coefficients that are loaded once. It is one flat ASAP7 macro with 18 `fakeram_256x128` SRAMs and
three Montgomery lanes, targeted at 1.41 GHz (709 ps) at SS, 0.63 V, 100 C, with hold met at FF.

![routed layout](doc/routed.png)

The picture is the released layout (runs/route_4.rst): macros in two-high stacks along the north
edge, the west pair back to back, the compute field between the west and east blocks with the
keep-out square a third of the way in and a quarter up, the south band below. The placed layout is
in doc/placed.png.

**The design is not signed off.** The released layout routes with no violation, and the whole
sign-off passes setup and hold at SS, TT and FF in both modes, LVS, the router rules and the rule
decks, but two checks stay open: 20 pins over the 320 ps slew limit at SS (worst 445 ps) and a
static drop of 4.63% on VDD (limit 3%) at the SRAMs on the east edge. Both stand in
signoff/pending with their causes. The RTL is frozen (commit 293c931).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | all nine testbench runs pass; three 63-step batches exact | `make bench`, `make full_loop` |
| Throughput | at most 190,000 / LANES = 63,333 cycles a loop step | 49,248 (workload, loop length 2); 52,076 (full loop) | testbench FIGURE lines |
| Synthesized cells | about 90,000 | 89,948 (LANES = 3) | runs/synth_2.rst |
| Outline | 1.5:1 at 62% starting utilization, frozen with the RTL | 304.67 x 203.04 um, 62.0% | runs/synth_2.rst, `make layout_check` |
| Setup at SS | no negative slack | +15.3 ps (func); +3.57 ns (shift) | runs/signoff_3.rst |
| Hold at FF, TT and SS | no negative slack | +1.0 ps at FF, +15.2 at TT, +25.2 at SS | runs/signoff_3.rst |
| Global-route overflow | none | 1,540 tracks, closed by detailed routing | runs/route_4.rst |
| Router violations | none | 0 | runs/route_4.rst, sign-off routing |
| LVS and rule decks | no class of error beyond a stock block's | no short or open; no rule-deck violation outside the stock classes | runs/signoff_3.rst |
| Slew, load | 320 ps | 20 pins over at SS (worst 445 ps), none at TT and FF; loads within limits | runs/signoff_3.rst |
| Clock slew, skew | 60 ps at every clock pin; port registers within 30 ps | 42.8 ps worst; 15.5 ps at port registers | runs/signoff_3.rst |
| Routed cells | under about 110,000 | 107,260 (taps, fill and end caps left out) | runs/signoff_3.rst |
| SLVT share | at most 32% of cells | 10.3% of the routed netlist | `make vt_share` |
| Slice placement | 95% within 2 um after routing, none out of its column | see runs/route_4.rst | `make slice_check` |
| Scan chains | every chain shifts on the final netlist | 16 chains, 21,347 flops | `make scan_check` |
| Static IR drop | 3% per rail | 4.63% VDD, 2.02% VSS, fed on the 43.2 um chip grid | runs/signoff_3.rst |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20; the seven survivors in runs/mutants.rst | sign-off mutants |
| Equivalence | last netlist of the flow proved equal to the RTL | routed netlist proved | sign-off equiv, `make equiv` |
| Sign-off | SIGNOFF PASS at SS and FF | not signed off: every layout item passes but slew at SS and the VDD drop, both listed | runs/signoff_3.rst |

The layout and sign-off figures come from the flow of commit 15ab450 on the frozen RTL
(runs/route_4.rst, runs/signoff_3.rst), the others from the runs that the source column names.

## Status

Closed: the specification, model and RTL at full size with three lanes, the bench with coverage
and mutants, synthesis at 89,948 cells, the RTL freeze and its outline, a floorplan that routes
(the west stacks back to back, 10 um channels between the east stacks, the sums of the lanes in the
middle of their columns), setup and hold at every corner in both modes, LVS, router rules and rule
decks, clock slew and skew, the slice placement, scan chains, the equivalence of the routed netlist
with the RTL, and the hand-off views with their read-backs (`make views`).

Open, each listed in signoff/pending: 20 slew pins at SS on long nets, most of them the enables of
cloned clock gates; the static drop on VDD at the east edge, where the last VDD feed column of the
assumed chip grid stands 12 um short of stack E7; and the flow's own extracted setup figure
(-10.7 ps), which the sign-off reads as +15.3 ps. A timing ECO on the routed layout
(flow/route_eco.tcl) mends the slew pins and keeps setup, but its new routes leave router faults
beside the keep-out, so it is off by default (`make final PNR_ECO=1`, runs/route_4.rst).

## Using it

The repository needs the installed `signoff` command (the project's sign-off; configuration in
signoff/mle.toml with the locked limits in signoff/mle.limits.toml), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the synthesis, place-and-route, simulation and equivalence
tools that tools/README.rst lists with the step each one runs.

    make test        # what CI runs: model tests, testbench with coverage and mutants, four-state
                     # reset check, synthesis, the flow to the final layout, the flow's figures
                     # against signoff/pending, equivalence, early sign-off, the floorplan, slice
                     # and scan checks, and every project check on a bad input; ends on
                     # "N passed, M failed"
    make synth       # netlist in build/synth
    make place       # floorplan and placement in build/pnr
    make final       # the routed layout, its DEF and GDS
    make full_loop   # three 63-step batches against the model
    make views       # hand-off views in build/views from the final layout: GDS, LEF, Liberty
                     # at SS and FF, netlists, SPEF and SDC, each read back
    make signoff     # from a clean checkout: the layout to its GDS, the whole sign-off, the
                     # views and the project's own checks (vt_share, reset4, layout_check,
                     # slice_check, scan_check, full_loop, bad_inputs)

From a clean checkout of commit 53e46e3 with an empty home folder, `make test` took 24 minutes on
eight threads and ended "17 passed, 0 failed"; the layout figures (final setup -10.7 ps and hold
+3.3 ps by the flow's extraction, overflow 1,540, 107,588 cells, 0 router violations) matched those
of runs/route_4.rst exactly.

`build` may be a link to a folder outside the checkout. A stage reruns when the content of its
inputs or its settings changes, never on file dates alone, so a fresh checkout or a `touch` of
every file reruns nothing that is built.

Every layout stage reads `flow/config.mk`, `constraints/flow.sdc`, the flow scripts and ASAP7 kit
in `$FLOW_HOME`, the version of the place-and-route tool and the thread count (`PNR_THREADS`, from
`THREADS`), since a result repeats only at a fixed thread count. A change to any of these reruns
the whole layout. Each stage also reads the inputs below.

| Stage | Target | Also reruns when this changes |
|---|---|---|
| netlist load | | the synthesized netlist in build/synth |
| floorplan | `make floorplan` | the loaded netlist, or flow/outline.tcl, floorplan.tcl, scan_swap.tcl, pdn.tcl or pdn_open.tcl |
| placement | `make place` | the floorplan, or flow/slice_place.tcl, place_post.tcl, scan_stitch.tcl or place_repair.tcl |
| clock tree | `make cts` | the placement, or flow/cts_pre.tcl or cts_post.tcl |
| global route | `make grt` | the clock tree, or flow/global_route.tcl, grt_post.tcl or route_demand.tcl |
| detailed route | `make route` | the global route, the router's time limit (`PNR_ROUTE_SECONDS`), or `PNR_ECO` (with `PNR_ECO=1`, also flow/route_eco.tcl) |
| final layout and GDS | `make final` | the detailed route, flow/final_pre.tcl, or the version of the GDS writer |

A stage that is rerun and writes the same database as before does not rerun the stages after it,
so an edit that changes no result (a comment in a hook, say) costs that one stage. tools/README.rst
gives the details.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), ports and registers (interface.rst), review table (design_review.rst), integration notes |
| model/ | Python reference model and the generator of tests/cases/ |
| gen/ | schedule generator; writes rtl/mle_schedule.v and checks it against the model |
| rtl/ | the design, one module per file |
| tb/ | top-level testbench and simulation models |
| tests/ | unit tests, the four-state reset check, test vectors |
| constraints/ | func, shift and flow constraints |
| flow/ | floorplan, power grid, scan, slice placement, clock tree and check scripts |
| tools/ | synthesis script and the make includes of the tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and records |

The design is one flat level, so there is no timing across levels to check, and no script for it.
