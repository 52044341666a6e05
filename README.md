# mle

`mle` is the precomputed-line Miller-loop engine of a fixed-key BLS12-381 signature verifier. For
each signature of a batch of four it returns, as one Fp12 element in Montgomery form, the product of
the Miller loops of (hashed message, public key) and (signature, negated generator), from line
coefficients that are loaded once. It is one flat ASAP7 macro with 18 `fakeram_256x128` SRAMs and
three Montgomery lanes, targeted at 1.41 GHz (709 ps) at SS, 0.63 V, 100 C, with hold met at FF.

![placed layout](doc/placed.png)

The picture is the placed design of runs/place_2.rst (macros in two-high stacks along
the north edge, the keep-out square west of the field, the south band below).

**The design is not signed off.** It is placed at full size but not routed, and placed timing at
SS misses the clock. Every open item stands in signoff/pending with its figure.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | all nine testbench runs pass; three 63-step batches exact | `make bench`, `make full_loop` |
| Throughput | at most 190,000 / LANES = 63,333 cycles a loop step | 49,248 (workload, loop length 2); 52,076 (full loop) | testbench FIGURE lines |
| Synthesized cells | about 90,000 | 78,617 (LANES = 3) | runs/synth_trial.rst |
| Outline | 1.5:1 at 62% starting utilization | 301.43 x 200.88 um, 62.01% | `make layout_check` |
| Setup at SS, func | no negative slack | -774 ps placed, -825 ps at global route | runs/place_3.rst |
| Hold at FF | no negative slack | not measured: no routed layout | |
| Global-route overflow | none | 429,820 tracks | runs/place_3.rst |
| Cells after global route | about 110,000 | 127,560 | runs/place_3.rst |
| SLVT share | at most 32% of cells | 6.8% (synthesis) | `make vt_share` |
| Slice placement | 95% within 2 um after routing, none out of its column | not measured after routing | `make slice_check` |
| Static IR drop | 3% per rail | not measured | |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants |
| Equivalence | last netlist of the flow proved equal to the RTL | synthesized netlist proved; clock-tree netlist inconclusive | `make equiv` |
| Sign-off | SIGNOFF PASS at SS and FF | not run: no routed layout | |

The layout figures come from commit 6c80315 (runs/place_3.rst), the others from the runs that the
source column names on the same commit.

## Using it

The repository needs the installed `signoff` command (the project's sign-off; configuration in
signoff/mle.toml with the locked limits in signoff/mle.limits.toml), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the synthesis, place-and-route, simulation and equivalence
tools that tools/README.rst lists with the step each one runs.

    make test        # what CI runs: model tests, testbench with coverage and mutants, four-state
                     # reset check, synthesis, the flow as far as it goes, equivalence, early
                     # sign-off, the floorplan and scan check; ends on "N passed, M failed"
    make synth       # netlist in build/synth
    make place       # floorplan and placement in build/pnr
    make full_loop   # three 63-step batches against the model
    make signoff     # the whole sign-off and the project's own checks, from a clean checkout

`build` may be a link to a folder outside the checkout. Stages rerun when the content of their
inputs changes.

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

The design is one flat level, so there is no timing across levels to check.
