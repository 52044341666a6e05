ECO 2: busy status across the hand-off to the output
====================================================

Release 1.4 makes STATUS.BUSY or STATUS.OUTPUT_BUSY read 1 from the time a points packet becomes a
job until the last beat of its last result packet, as interface.rst gives it. It is made in metal
only, on the spare cells of release 1.3, whose cells, fill and clock tree it keeps in place.


Logic change
------------

The sequencer hands a job to the output unit by raising ``job_valid_q`` for one cycle, and at the
same edge clears ``zero_pending_q`` (a rejected job) or ``good_pending_q`` (a computed batch). The
output unit takes the job at the next edge and only then raises its busy register, which is
OUTPUT_BUSY. BUSY registers the inverse of the engine's idle term, or a queued token. The idle term
lacked ``job_valid_q``, so that STATUS read neither bit for the one cycle in which ``job_valid_q``
was high and no other job was queued. The idle term now includes ``job_valid_q``
(``eco2/rtl.patch``, on top of ECO 1's patches).

The idle term also lets a waiting coefficient packet in. That packet is now taken one cycle later
when it waits behind a job that is being handed over, which every rule of interface.rst allows.

No register is added or changed in kind. The testbench test ``status_handoff``
(``eco2/tb.patch``) reads STATUS back to back across the hand-off of a rejected job, with and
without a coefficient packet waiting behind it, and of a computed batch with a rejected job behind
it. It starts the reads at each of three ``axil_clk`` phases after a round boundary, for rejected
jobs under a core reset released in either half of ``axil_clk`` and for computed batches under one
(design_review.rst, Y2), and fails on release 1.3's RTL.


Physical change
---------------

The layout's gates are those of release 1.0's synthesis, since ECO 1 left the sequencer as it
was. Synthesis builds the idle term as an AND4 of the sequencer's flags whose last input is an AND3 of
``in_batch_q``, ``zero_pending_q`` and ``good_pending_q``. The change (``eco2/changes.tcl``) puts a
spare AND2 between the two. Its inputs are the AND3's output and the QN of ``job_valid_q``, which is
the flag's complement, and its output drives the AND4's input. The stage (``eco2/layout.tcl``,
``make eco2``) finds the gates from the register names, so that it does not depend on the names that
synthesis gave the gates, and takes the unused spare AND2 nearest the pins that it joins. It then
routes the changed nets, with the router's incremental global route and detailed route, and counts
the other nets whose wires the router moved. No cell is added, moved or removed, and the fill stays
as it is.


Results
-------

The stage took spare ``spare_g20_and2_1``, 29.6 um from the centre of the pins that it joins, and
routed the four nets whose pins changed with 0 router violations (``runs/eco2_1.rst``). The router
moved the wires of 16 other start nets, none of them a clock net. The idle term reaches the input
unit's state, element count and lane registers, its ready and coefficient flags, and
``u_status.busy_q``. Its slowest path, from ``good_pending_q`` to ``u_host_in.element_q[7]``, gains
52.9 ps at SS through the spare and its wires, and keeps +33.2 ps by the router's timer.

The whole sign-off of the new layout passes (``runs/signoff_12.rst``). The frozen check finds 0
cells added, removed, resized or moved, 26 nets rerouted, and no change of the pins, pin order,
outline, base layers or clock tree against release 1.3. Setup at SS (+28.1 ps) and hold at FF
(+6.8 ps) are set by release 1.3's paths, and the idle term's paths are not among the five worst.
The new netlist is proved equal to the twice-patched RTL. One spare AND2 of the 1,100 is used, and
the spare report of the 1,099 others gives release 1.3's figures.

.. image:: eco2.png

The picture shows the region of the change with its cells highlighted: the spare AND2 of group
g20, the AND3 and AND4 of the idle term and the flop of ``job_valid_q`` (``make eco2_picture``).


Notes for integration
---------------------

CONFIG.REVISION reads 1 in release 1.4, as in releases 1.1 to 1.3, so software cannot tell release
1.4 from them by a register. A points packet becomes a job up to 24 ``clk`` cycles after its last
beat, and a read returns a level up to 4 cycles old, so a host that polls STATUS for an idle block
must start polling at least 28 ``clk`` cycles after its last beat. A ``rst_n`` drops the jobs and
their results.
