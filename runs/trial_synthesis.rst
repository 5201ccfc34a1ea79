Trial synthesis and the lane count
==================================

The first synthesis of the full RTL decides ``LANES``, which the plan allows to be 6 or 4. We mapped the
design to the slow library with a plain Yosys script (``synth``, ``dfflibmap``, ``abc -D 7000``), counted
cells without buffers and ties, and ran it once at each lane count. The RTL was the tree of commit
``f1c27bf`` with only ``LANES`` changed.

=========  ========  =====  =============
lanes      cells     flops  cell area
=========  ========  =====  =============
6          70,462    8,003  1.041 mm2
4          57,088    6,499  0.843 mm2
=========  ========  =====  =============

Both counts are far above the planned 31,000, and 4 lanes is the nearer, so ``LANES`` is 4. Each row of the
floorplan then holds two banks. The pass takes 504 cycles, and the block sequence 678 cycles at N = 56.

Count by unit
-------------

Each unit was synthesized alone with the same script (6-lane RTL).

================  ======  =====  ===============================================
unit              cells   flops  main contents
================  ======  =====  ===============================================
``cpi_lane``      5,407   681    four 10 x 10 multipliers, start values, table
``cpi_sequencer`` 14,438  1,046  model evaluator with two 41 x 27 multipliers
``cpi_ls``        13,031  1,077  six 21-bit multipliers, three s51 accumulators
``cpi_cordic``    4,093   491    eight stages of two 22-bit iterations
``cpi_lane_tree`` 1,567   363    capture registers and the s28 adders
``cpi_result_out`` 1,412  428    four-record queue
``cpi_regs``      932     233
``cpi_pilot_in``  413     92
``cpi_apb_bridge`` 232    89
``cpi_writer``    149     49
================  ======  =====  ===============================================

The plan's estimate was 3,400 cells a lane and 5,000 for the estimator's multiply-accumulates together with
the block-start multiplier. The lane is 60% over, mostly in the rotator and the per-lane start values. The
evaluator and the estimator hold five wide multipliers and are five times over, because the evaluator
computes ``r * tau`` and ``tau * (f + h)`` in one cycle each so that sweep 2 can take one position a cycle.
One shared multiplier would save about 6,000 cells for about 56 more cycles a block, and the live weight
multiply could reuse the sweep multipliers. Neither was done before the first placement.

The flow's own synthesis (ABC with its area script and the flow's adder choices) gives more cells than this
count; its figure is in the placement records.
