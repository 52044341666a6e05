ECO 1: batch-counter clear and revision field
=============================================

Release 1.1 adds the CLEAR_BATCHES command (CMD bit 1) and the REVISION field (CONFIG bits 11:8,
reading 1), as interface.rst gives them. It is made as an ECO on the routed database of release 1.0.
The RTL and the layout scripts of release 1.0 are not changed, so that the build still gives release
1.0's database, and the ECO is a scripted stage on that database.


Logic change
------------

CLEAR_BATCHES follows the path of CLEAR_ERRORS. The register slave flips a toggle of its own for
each command, and the ``clk`` domain turns each change of the toggle into a one-cycle clear. The two
clocks come from one source, so the toggle is sampled directly at the next ``clk`` edge, as the
CLEAR_ERRORS toggle is. The new toggle is reset only when both domains are in reset, and its seen
copy follows it during a core reset, exactly as for CLEAR_ERRORS, so that no reset alone gives a
clear.

==============================  ==========  ===========  ==============================================
Register                        Clock       Kind         Function
==============================  ==========  ===========  ==============================================
``u_csr.w_bit1_q``              axil_clk    new          bit 1 of the held write data
``u_csr.batches_toggle_q``      axil_clk    new          flips on a CMD write with bit 1 and byte 0 set,
                                                         refused while the core is in reset
``u_status.batches_seen_q``     clk         new          the toggle as sampled one edge earlier
``u_status.clear_batches_q``    clk         new          one-cycle clear, toggle XOR seen copy
``u_status.batch_count_q``      clk         changed      loads the batch-done bit in a clear cycle
                                                         instead of adding it
``u_csr.r_data_q[8]``           axil_clk    changed      reads 1 for CONFIG (REVISION = 1)
==============================  ==========  ===========  ==============================================

A clear and a counted batch in one cycle leave BATCHES_DONE at 1, as a clear of the error counters
does with a counted event.


Physical change
---------------

The patched RTL is synthesized with the release 1.0 synthesis script and settings. From that netlist
the ECO takes the four new registers and the fan-in cones of the changed and new registers, back to
register outputs, ports and macro outputs. The new registers are those whose names the release 1.0
netlist lacks. The changed ones are listed in ``eco/changed_registers.txt``, because synthesis maps
the whole design afresh and no cone can be compared gate by gate. The cone script refuses a list
that leaves out a register reading a new one, and the equivalence of the final netlist with the
patched RTL shows that no other register changed. Registers are matched to the database by name,
with the type suffix that synthesis appends left aside. A cone input that is a register output is
connected to that register's output net in the database. An input port is taken from the output of
its input buffer, and ``s_axil_wdata[1]``, which release 1.0 leaves unread, gets a buffer of its own
beside its pin. A cone cell whose inputs all come from the start database, and which a start cell of
the same footprint already drives from exactly those nets, is not added, and the new logic takes
that cell's output. The other cone cells are added under new names, the old cones' cells that then
drive nothing are removed, and every other cell and net keeps its name, master, place and wires.

The new and changed registers sit beside the register slave and status logic at the west edge, at x
0 to 9 um and y 27 to 58 um. Each new cell is placed at the centre of the placed pins that it joins,
and a cell that joins only new cells at the centre of its new neighbours. The filler and decap cells
within a few sites of those places are removed, every start cell is locked, and the new cells are
legalized onto the free sites nearest their places. Fill is placed again at the end.

Each new register is the scan twin (SDFH) of the flop that synthesis gives it, as the scan swap of
release 1.0 makes it. It is stitched into its clock's chain at its position from west to east, but
never after the chain's last flop, whose path to ``scan_out`` is timed against ``clk`` in the flow
and stays as it is. The two ``axil_clk`` registers join chain 0, the only ``axil_clk`` chain. Each
``clk`` register joins the nearest of the ``clk`` chains that have the fewest flops, one register a
chain, so that the 15 ``clk`` chains still differ by at most one flop. Its scan enable is taken from
its successor on the chain. Each new register is clocked from the leaf net of the nearest register
of its clock that has no clock gate above it. No clock buffer is added, and the tree is unchanged.

The setup, hold and slew repairs of the layout then run on the placement, with every start cell and
every net that the ECO leaves alone held, so that they size and buffer only the new logic and the
nets that it joins. Their buffers are legalized with the start cells locked. Only the nets whose
pins changed are then routed again: the new nets, the nets that gained or lost a pin (cone inputs,
the changed registers' data inputs, the clock leaves and scan nets at the insertion points, and the
scan-enable nets), and the inputs of removed cells. Their wires are deleted, global routing runs
incrementally, and the router routes them with every other wire in place. The routed timing ECO of
release 1.0, which changes threshold voltage only, runs last, with the clock tree held.

The ECO's goals bound ``cells_added`` and ``nets_rerouted``. Both are derived from the patched
netlist and the cones before any layout run, with a margin for the repair buffers and the router,
and are given in the ECO's run record.


Sign-off
--------

signoff/mle_eco1.toml includes the same limits as release 1.0, names the patched copy's design, and
has a ``[frozen]`` table whose start is release 1.0's final database. It keeps the pins, their order,
the outline, the placement and the clock tree. The new registers, which join the tree as sinks, and
the removed cells of the old cones are the only exceptions. The release 1.0 checks of the
project (scan shift through every chain, slice check, SLVT share, floorplan targets, equivalence of
the final netlist with the RTL) run on both layouts.
