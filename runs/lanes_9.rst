Nine lanes
==========

The schedule generator was run for nine lanes on a scratch copy of ``rtl``, ``gen`` and ``model``,
to give the Lane count table of plan.rst the figures of the present generator. The committed files
were not changed. The same run for three lanes wrote ``rtl/mle_schedule.v`` identical to the
committed one.

.. code-block:: text

   python3 gen/schedule.py --lanes 9 --out SCRATCH/rtl
   python3 gen/schedule.py --lanes 9 --out SCRATCH/rtl --check-only --full-loop

From its report:

.. code-block:: text

   round length 304 cycles, 3 slot copies, 2 teams
   section     products  periods adder ops     dual    words  cycles
   START              0        1         4        0        0     608
   LINE_FIRST        26        9        80        0       23    5472
   SQUARE            36       13       161        5       73    7904
   LINE              86       29       228        2       39   17632
   END                0        1        12        0        0     608
   doubling step                 25536 cycles
   doubling and addition step    43168 cycles
   L =  1: batch    24320 cycles,  24320 per step (limit 21111)
   L =  2: batch    49856 cycles,  24928 per step (limit 21111)
   L =  3: batch    93024 cycles,  31008 per step (limit 21111)
   L = 63: batch  1678080 cycles,  26636 per step (limit 21111)
   check batches L=63 x1 pass (last batch 1678080 cycles, 407000 bank requests)
   schedule check: all passed

At three lanes the square takes 12 periods, and at nine lanes 13. Loop steps 3 and 4 are doubling
steps and step 5 adds a line for the point, so L = 6 takes 93,024 + 2 x 25,536 + 43,168 = 187,264
cycles, about 31,211 a step. The bound at nine lanes is 190,000 / 9 = 21,111, so no loop length
meets it. The RTL was not simulated at nine lanes.

==========  ============  ============
L           3 lanes       9 lanes
==========  ============  ============
1           48,640        24,320
2           49,248        24,928
3           61,205        31,008
63          52,075        26,636
bound       63,333        21,111
==========  ============  ============
