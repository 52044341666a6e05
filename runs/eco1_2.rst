ECO 1 with the start database's gates reused
============================================

The first ECO run (``runs/eco1_1.rst``) added whole cones, so 58 of its 177 cells duplicated gates
that the start database already drives from the same nets, among them the inverter of
``rst_axil_q``'s output that moved the shortest path to ``s_axil_wready``. The ECO stage now looks,
from the cones' inputs onward, for a start cell of the same footprint on exactly the same input
nets, and takes its output instead of adding the cell. Everything else is as in ``runs/eco1_1.rst``.
The stage ran on eight threads at commit f864745, and the whole sign-off followed
(``runs/signoff_6.rst``).

The stage's report::

    fillers removed 1405
    scan u_csr.batches_toggle_q$_DFFE_PP_ on chain 0 at position 78 of 81
    scan u_csr.w_bit1_q$_DFFE_PP_ on chain 0 at position 31 of 82
    scan u_status.batches_seen_q$_DFF_P_ on chain 4 at position 22 of 1417
    scan u_status.clear_batches_q$_SDFF_PP0_ on chain 1 at position 0 of 1417
    chain lengths 83 1418 1418 1418 1418 1418 1418 1418 1417 1418 1418 1418 1417 1418 1418 1418
    clock u_csr.batches_toggle_q$_DFFE_PP_ on clknet_leaf_3_axil_clk
    clock u_csr.w_bit1_q$_DFFE_PP_ on clknet_leaf_1_axil_clk
    clock u_status.batches_seen_q$_DFF_P_ on clknet_leaf_266_clk
    clock u_status.clear_batches_q$_SDFF_PP0_ on clknet_leaf_262_clk
    cells added 120 (119 from the cones, 1 from the repairs)
    cone cells found in the start database 58
    cells removed 86
    nets rerouted 234

The 58 reused cells are 34 of the register slave's read and write decode, 23 top-level inverters of
register outputs and one of the status logic. The old batch counter's gates are not among them,
since the new counter is mapped differently, and 86 cells are removed: 78 of the status logic,
three of the read-data bit and five hold buffers. The placement of the new cells moved, so each new
``clk`` register now takes the leaf of a nearer register (``clknet_leaf_266_clk`` and
``clknet_leaf_262_clk``). The repairs added one buffer, the router left 0 violations, and the
threshold-voltage ECO changed 7 cells. The flow's final setup and hold are +16.9 and +8.9 ps, as in
release 1.0.

=====================================  ==============  ==============  ==============
Figure                                 release 1.0     eco1_1          eco1_2
=====================================  ==============  ==============  ==============
cells added (stage / frozen check)                     181 / 176       120 / 120
cells removed                                          88              86
nets rerouted (stage / frozen check)                   297 / 410       234 / 344
flow setup / hold, final stage         +16.9 / +8.9    +16.9 / +8.9    +16.9 / +8.9
flow cells (taps and fill left out)    107,846         107,934         107,880
SLVT share of the routed netlist       11.6%           11.6%           11.6%
sign-off setup WNS, SS, func           +28.1 ps        +28.1 ps        +28.1 ps
sign-off hold WNS, FF, shift / func    +7.7 / +8.2     +6.5 / +8.2     +6.7 / +8.2
static drop VDD / VSS                  2.26% / 1.51%   2.26% / 1.51%   2.26% / 1.51%
SS model read-back, largest difference 6.1 ps          8.4 ps          8.4 ps
=====================================  ==============  ==============  ==============

``make eco1_layout_check`` passed its 12 checks, ``make eco1_slice_check`` found 12,583 of 12,583
slice registers within 2 um of their sites, ``make eco1_scan_check`` shifted all 16 chains with no
mismatch, ``make eco1_vt_share`` gave 11.6% SLVT of 107,552 cells, and ``make eco1_equiv`` proved the
final netlist equal to the patched RTL. ``make eco1_flow_gate`` passed with the listed overflow of
release 1.0's global route. ``signoff/mle_eco1_frozen.toml`` was generated again from this run's
report.

``make eco1_views`` built every view and read each back. The SS timing model still reads the hold
of ``s_axil_wready`` 8.4 ps below the block (447.8 against 456.2 ps), where 8.0 ps is allowed; the
FF model passes with 2.7 ps. The new logic now reads ``rst_axil_q`` through the start database's
inverter ``_10006_``, which drives the block's shortest path to the port, so that path slows as
before and the shortest path moves to the reset synchronizer's OA222. The miss stays listed in
signoff/pending (``eco1_view_model_ss``), on the safe side.
