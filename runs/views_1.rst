Views 1: timing models timed as the sign-off times them
=======================================================

Release 1.1's SS timing model read the hold of ``s_axil_wready`` 8.4 ps below the block (447.8
against 456.2 ps), where the read-back allowed 8.0 ps (``runs/eco1_2.rst``). This run finds the
cause in the model writer's delay calculation and builds the views of both releases again from the
same final layouts.

Cause
-----

The block's shortest path to the port runs from the reset synchronizer's ``sync_q`` through the
``OA222x2`` cell ``_10015_``, whose B2 and C2 pins share the synchronizer's net. The router's timer,
which writes the model, times two inputs on one net as switching together and takes 8.1 ps off
that cell's early delay. OpenSTA, which reads the model back and is also the sign-off's timer, takes
each input on its own. The same path in both timers, SS, ``func`` mode:

=====================================  ===============  ===============
Point on the path                      OpenSTA          router's timer
=====================================  ===============  ===============
``_10015_/Y``, B2 rising, early        38.56 ps         30.82 ps
arrival at ``s_axil_wready``           464.21 ps        456.33 ps
hold slack at the port                 456.2 ps         447.8 ps (model)
=====================================  ===============  ===============

The model thus carried the router's reading into every table, on the safe side. Release 1.0's
largest difference (6.1 ps, same port) had the same cause through another path.

Fix
---

The model session now sources a settings file that has the router's timer take each input of a
gate on its own, as the sign-off does. The tolerance of the read-back goes from 8 to 3 ps, because
the two timers no longer differ in kind.

==================================  ===========  ===========  ===========  ===========
Largest model difference            1.0 at SS    1.0 at FF    1.1 at SS    1.1 at FF
==================================  ===========  ===========  ===========  ===========
before (``runs/eco1_2.rst``)        6.1 ps       3.4 ps       8.4 ps       2.7 ps
after                               1.3 ps       0.6 ps       1.3 ps       0.6 ps
==================================  ===========  ===========  ===========  ===========

``make layout_views`` and ``make eco1_views`` built and read back every view of both layouts
(GDS, abstract, SPEF at both corners and the models) in the working tree, at eight threads, and all
passed. ``make bad_view_lib`` still refuses its faulty model at the new tolerance. The layouts, the
sign-off configurations and their figures are unchanged, so ``signoff/pending`` loses its row
``eco1_view_model_ss``.
