ECO 1 on the released layout, whole cones
=========================================

ECO 1 adds CLEAR_BATCHES and the REVISION field (doc/eco1.rst) to release 1.0's final database
(``runs/route_5.rst``) without rebuilding it. The patched copy was synthesized with release 1.0's
script, the ECO stage (``make eco1``, ``eco/layout.tcl``) ran on eight threads at commit 50934c5,
and the whole sign-off of ``signoff/mle_eco1.toml`` followed (``runs/signoff_5.rst``). Release 1.0's
database was rebuilt at the same commit before the ECO, and its ``6_final.odb`` and DEF came out
byte for byte as before (its GDS differs only in the time stamps that the merge writes).


Patched synthesis and cones
---------------------------

Synthesis of the patched copy gave 90,195 cells against 89,948 for release 1.0. It maps the whole
design afresh, so 15,519 registers have cones that differ gate by gate from release 1.0's although
their logic is the same, and the changed registers are listed by hand in
``eco/changed_registers.txt``: the 32 bits of ``u_status.batch_count_q`` and ``u_csr.r_data_q[8]``.
The new registers are found by name. ``scripts/eco_cones.py`` then took these cones::

    new registers      4: u_csr.batches_toggle_q u_csr.w_bit1_q u_status.batches_seen_q u_status.clear_batches_q
    changed registers  33
    cone cells         172
    cone inputs        74 (73 register outputs, 1 ports)
    new nets           176

With the batch counter left out of the list the script stops, because the counter's logic reads the
new clear register (``make bad_eco_cones``).

The goals of ``signoff/mle_eco1.toml`` were set from these figures before the layout ran.

===============  =====================================================================  =====
Goal             Derivation                                                             Bound
===============  =====================================================================  =====
cells_added      172 cone cells, 4 registers and 1 input buffer (177), and a tenth      195
                 more for the repairs' buffers
nets_rerouted    176 new nets and 74 cone inputs; at most as many again for the old     615
                 cones' nets (250); 12 clock, scan and enable nets of 4 registers (512
                 in all), and a fifth more for the neighbours that the router moves
===============  =====================================================================  =====


Layout
------

The stage's report (``build/pnr/reports/asap7/mle/eco1/eco1.rpt``)::

    fillers removed 1733
    scan u_csr.batches_toggle_q$_DFFE_PP_ on chain 0 at position 80 of 81
    scan u_csr.w_bit1_q$_DFFE_PP_ on chain 0 at position 31 of 82
    scan u_status.batches_seen_q$_DFF_P_ on chain 4 at position 22 of 1417
    scan u_status.clear_batches_q$_SDFF_PP0_ on chain 1 at position 0 of 1417
    chain lengths 83 1418 1418 1418 1418 1418 1418 1418 1417 1418 1418 1418 1417 1418 1418 1418
    clock u_csr.batches_toggle_q$_DFFE_PP_ on clknet_leaf_2_axil_clk
    clock u_csr.w_bit1_q$_DFFE_PP_ on clknet_leaf_1_axil_clk
    clock u_status.batches_seen_q$_DFF_P_ on clknet_leaf_68_clk
    clock u_status.clear_batches_q$_SDFF_PP0_ on clknet_leaf_251_clk
    cells added 181 (177 from the cones, 4 from the repairs)
    cells removed 88
    nets rerouted 297

The 88 removed cells are 79 of the old batch counter's logic, three of the read-data bit's, one
top-level gate and five hold buffers of those cones. Legalization moved one new register,
``u_csr.w_bit1_q``, 4.2 um from its place, since no nearer site was free, and no start cell. The
repairs, with every start cell and untouched net held, resized and restructured only new cells and
added four buffers, one of them for hold. The router routed the 297 nets with 0 violations, and the
threshold-voltage ECO of release 1.0 changed 6 cells, none of them in the clock tree. The stage
took about a minute and the final stage with the GDS about 30 s.

``doc/eco1.png`` shows the west strip (x 0 to 30 um, y 20 to 65 um) with the ECO's cells in green,
beside the SRAM stack that ends at x 14.7 um.

Before and after
----------------

The flow's figures are its own extraction at the final stage; the sign-off's come from
``runs/signoff_4.rst`` and ``runs/signoff_5.rst``.

========================================  ==================  ==================
Figure                                    release 1.0         ECO 1
========================================  ==================  ==================
flow setup / hold, final stage            +16.9 / +8.9 ps     +16.9 / +8.9 ps
router violations, antenna nets           0, 0                0, 0
flow cells (taps and fill left out)       107,846             107,934
sign-off setup WNS, SS, func              +28.1 ps            +28.1 ps
sign-off hold WNS, FF, shift / func       +7.7 / +8.2 ps      +6.5 / +8.2 ps
static drop VDD / VSS                     2.26% / 1.51%       2.26% / 1.51%
power at the workload (TT)                145.2 mW            145.2 mW
SLVT share of the routed netlist          11.6%               11.6%
scan flops on 16 chains                   21,347              21,351
chain 0 / ``clk`` chains                  81 / 1417 to 1418   83 / 1417 to 1418
cells added / removed (frozen check)                          176 / 88
cells moved or resized (frozen check)                         0 / 0
nets rerouted (frozen check)                                  410
========================================  ==================  ==================

The frozen check kept the pins, their order, the outline, the placement and the clock tree (0
changes each), with the four new registers as the clock tree's only new sinks and the 88 removed
cells as the placement's only changes. ``make eco1_layout_check`` passed its 12 floorplan checks on
the routed database, ``make eco1_slice_check`` found 12,583 of 12,583 slice registers within 2 um of
their sites, ``make eco1_scan_check`` shifted all 16 chains with no mismatch, ``make eco1_vt_share``
gave 11.6% SLVT, and ``make eco1_equiv`` proved the final netlist equal to the patched RTL.


Views
-----

``make eco1_views`` built every view of the ECO's layout and read each back. The GDS, abstract,
both SPEF files and the FF timing model pass (largest difference 2.9 ps). The SS timing model
misses its read-back by 0.4 ps, at the hold of ``s_axil_wready``::

    FAIL s_axil_wready hold: block 456.1, model 447.7
    FAIL: timing model ss, 405 ports, largest difference 8.4 ps, limit 8.0 ps

In release 1.0 the block's shortest path to that port starts at ``rst_axil_q``, whose output drives
one inverter toward the port (452.8 ps, model 446.8, 6.1 ps apart, the largest difference there).
The ECO's cone of ``batches_toggle_q`` brought its own inverter of that output (``eco1__09887_``),
which the start database already has as ``_10006_``. The extra load slowed that path, and the
shortest path moved to the reset synchronizer's output through an OA222. There the block's slack is
3.3 ps higher than before and the model's 1.0 ps. The model errs on the safe side, and the miss is
listed in signoff/pending (``eco1_view_model_ss``). This run took whole cones and reused no equal
gate of the start database, which is why the inverter was added. The next run (``runs/eco1_2.rst``)
reuses such gates, and the miss remained, since the new logic then loads the start database's
inverter.


Faults on the way
-----------------

The first run put ``batches_toggle_q`` after chain 0's last flop, so it took over that flop's long
path to ``scan_out[0]``, which the flow's SDC times against ``clk`` with the scan enable free. The
repair strung ten inverters along it and the flow's setup fell to -9.3 ps. New registers now go in
before the last flop of a chain, and the flow's setup is +16.9 ps as in release 1.0.

The frozen check then failed its clock tree on two clock buffers (``clkbuf_5_6__f_clk``,
``clkbuf_leaf_251_clk``) that the threshold-voltage ECO had swapped to SLVT on the path into
``clear_batches_q``. The ECO stage now holds every driver of a clock net through that step. It also
reported the 88 removed cells, which ``signoff/mle_eco1_frozen.toml`` lists, generated from the
stage's report by ``make eco1_frozen``. A check that names a cell no longer removed fails, so the
list cannot go stale unseen.

The input buffer of ``s_axil_wdata[1]`` and its output net first had the same name, which the
sign-off's netlist reader refused; the net now ends in ``_out``.


Not checked
-----------

The cells and nets that the ECO touched were counted by the stage and by the sign-off's frozen
check, which differ in what they count (181 and 297 against the sign-off's figures above). That no
register outside the listed ones changed rests on the equivalence of the final netlist with the
patched RTL, not on the list itself.
