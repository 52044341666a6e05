# mle

`mle` is the precomputed-line Miller-loop engine of a fixed-key BLS12-381 signature verifier. For
each signature of a batch of four it returns, as one Fp12 element in Montgomery form, the product of
the Miller loops of (hashed message, public key) and (signature, negated generator), from line
coefficients that are loaded once. It is one flat ASAP7 macro with 18 `fakeram_256x128` SRAMs and
three Montgomery lanes, targeted at 1.41 GHz (709 ps) at SS, 0.63 V, 100 C, with hold met at FF.

![routed layout](doc/routed.png)

The picture is the routed layout of runs/route_3.rst: macros in two-high stacks along the north
edge, the compute field between the west and east blocks, the keep-out square a third of the way in
and a quarter up, the south band below. The placed layout is in doc/placed.png.

**The design is not signed off.** It is routed at full size to a GDS, but the compute field is
congested: detailed routing leaves 257,115 violations, so the layout has shorts, the routed timing
misses at SS and at FF, and the whole sign-off fails on routing, rules, LVS, timing, slew and static
drop. Every miss stands in signoff/pending with its figure. The RTL is frozen (commit 293c931).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | all nine testbench runs pass; three 63-step batches exact | `make bench`, `make full_loop` |
| Throughput | at most 190,000 / LANES = 63,333 cycles a loop step | 49,248 (workload, loop length 2); 52,076 (full loop) | testbench FIGURE lines |
| Synthesized cells | about 90,000 | 89,948 (LANES = 3) | runs/synth_2.rst |
| Outline | 1.5:1 at 62% starting utilization, frozen with the RTL | 304.67 x 203.04 um, 62.0% | runs/synth_2.rst, `make layout_check` |
| Setup at SS, func | -35 ps placed; no negative slack routed | -17.7 ps placed; -194 ps after routing (1,308 endpoints) | runs/route_3.rst, runs/signoff_2.rst |
| Hold at FF | no negative slack | -8.5 ps after routing (5 scan-input endpoints) | runs/signoff_2.rst |
| Global-route overflow | none | 77,223 tracks, nearly all inside the compute field | runs/route_3.rst |
| Router violations | none | 257,115 | runs/route_3.rst |
| Cells after global route | about 110,000 | 105,355 (taps and end caps left out) | runs/route_3.rst |
| SLVT share | at most 32% of cells | 16.6% of the routed netlist | `make vt_share` |
| Slice placement | 95% within 2 um after routing, none out of its column | 100% (12,583 registers), none out | `make slice_check` |
| Scan chains | every chain shifts on the final netlist | 16 chains, 21,347 flops | `make scan_check` |
| Static IR drop | 3% per rail | 4.35% VDD, 2.61% VSS, fed on the 43.2 um chip grid | runs/signoff_2.rst |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20; the seven survivors in runs/mutants.rst | sign-off mutants |
| Equivalence | last netlist of the flow proved equal to the RTL | routed netlist proved (two jobs, 20 s) | `make equiv` |
| Sign-off | SIGNOFF PASS at SS and FF | SIGNOFF OPEN: 21 checks pass; routing, drc, lvs, slack, electrical, clocks and ir miss as listed, none fails unlisted | runs/signoff_2.rst |

The layout and sign-off figures come from the flow of commit 5c9a310 on the frozen RTL with the feed
points of commit 4836792 (runs/route_3.rst, runs/signoff_2.rst), the others from the runs that the
source column names.

## Status

Closed: the specification, model and RTL at full size with three lanes, the bench with coverage
and mutants in CI and its runs within 40 s, synthesis at 89,948 cells, placed setup at SS within
35 ps (-17.7 ps, with a setup repair on the placement), the RTL freeze and its outline, the floorplan and scan
targets, scan chains that shift on the routed netlist, the slice placement after routing, the
equivalence of the routed netlist with the RTL, a routed layout with its GDS, and the whole sign-off
in both modes, run by `make signoff` from a clean checkout with every miss listed.

Open: the compute field does not route. The lanes, add/subtract units and crossbar fill about 76% of
its rows, and the keep-out, closed to M1 to M7, cuts three of its five columns, so global route
overflows by 77,223 tracks there and detailed routing gives up. Routed timing, slew, LVS and the rule
decks follow from that (runs/route_3.rst). The static drop on VDD (4.35%) misses too, at the clock
buffers just north of the keep-out, where the mesh is open. The next step is a floorplan that takes
a unit out of the field, which goes through the design review first (runs/route_3.rst).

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
    make signoff     # from a clean checkout: the layout to its GDS, the whole sign-off and the
                     # project's own checks (vt_share, reset4, layout_check, slice_check,
                     # scan_check, full_loop, bad_inputs)

From a clean checkout of commit dd061b7 with an empty home folder, `make test` took 25 minutes on
eight threads and ended "16 passed, 0 failed", with the final stage counted as the listed miss
`flow_final`; the layout figures matched those of runs/route_3.rst exactly.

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
| detailed route | `make route` | the global route, or the router's time limit (`PNR_ROUTE_SECONDS`) |
| final layout and GDS | `make final` | the detailed route, or the version of the GDS writer |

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
