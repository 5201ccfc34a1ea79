Placement runs
==============

The bar for the trial netlist was placed timing at the slow corner within 5% of the period, so a worst
setup slack no worse than -0.36 ns, with scan flops, clock gates, OCV and uncertainty in. Three runs of the
flow (``make flow-place``) led there. Each was judged at detailed placement with ideal clocks, and the worst
endpoints were grouped by unit with a short OpenSTA script on the placed database (our layer RC).

P1: six lanes, first RTL
------------------------

The first placement of the six-lane RTL missed by 3.8 ns, with failures in every arithmetic unit. The flow's
report::

    detailed place report_wns
    wns max -3.84
    tns max -1088.80

Worst endpoint by unit (our RC):

=====================  ============  ===================================================
unit                   slack (ns)    cause
=====================  ============  ===================================================
model evaluator        -4.69         41 x 27 multiplies in one cycle, operand select ahead
estimator              -3.42         21-bit multiplies in one cycle
lane phase recursion   -3.10         pass/live select in front of the 40-bit adders
pilot input            -2.35         ``pilot_gap`` port straight into the gap sum
sequencer              -2.11         block time sum fed from the pilot input
CORDIC                 -1.42         two dependent 22-bit iterations per stage
lane tree              -1.13         one-cycle sum of captures far apart
sine and cosine        -0.76         table lookup behind the lane's select
=====================  ============  ===================================================

The trial synthesis then moved the design to four lanes (``trial_synthesis.rst``), which changed none of
these paths.

P2: four lanes, partly pipelined RTL
------------------------------------

The first four-lane placement was made on the RTL while the multipliers were being pipelined. The flow's
checks read ``worst slack max -1.97``, ``tns max -315.23`` and ``worst slack min -0.65``. The paths left were
the estimator's products (-2.25 ns), the pilot input (-1.93 ns), the rotator (-1.92 ns) and the evaluator
(-1.63 ns). Their logic depth pointed at the adders. A registered 40-bit ``a + b`` alone took 7.4 ns in the
flow's synthesis, which is a ripple chain: the coarse synthesis pass ran ABC on the Kogge-Stone adders before
mapping, and the final ABC pass could not recover them. With ``SYNTH_ARGS = -noabc`` the same adder took 3.0
to 3.65 ns.

P3: four lanes, pipelined RTL, synthesis without the coarse ABC pass
--------------------------------------------------------------------

Changes since P2, all in commit ``a18a239``: both evaluator multipliers and the estimator's multipliers are
split over more stages with their operand selects registered, the pilot port is registered before the gap
sum, the lane's first-symbol select and the rotator's Booth digits come from registers loaded a cycle ahead,
the lane tree has a third stage, and synthesis runs with ``-noabc``. The live update grew from 22 to 24
cycles, the limit. The run used the RTL as it stood at 04:47, which differs from ``a18a239`` only in later
estimator and sequencer edits.

::

    resizer report_wns          wns max 0.00
    detailed place report_wns   wns max -0.30
    detailed place report_tns   tns max -2.71

With our RC only five endpoints fail, the worst by 0.083 ns (a rotator register in lane 2) and the others by
0.010 ns (result queue entries behind ``result_ready``). The shift mode has 25.9 ns of setup slack and 0.30 ns
of hold slack. Hold in functional mode reads -0.74 ns before repair (slow corner, our RC), and the worst endpoints are SRAM
data inputs (``A_DIN``), as review finding R7 foresaw. The clock plan, with the SRAM clock pins about 0.7 ns
early, is meant to fix them and is not built yet.

============================  ======  ======  ========  ========  ========
figure                        P1      P2      P3        P4        P5
============================  ======  ======  ========  ========  ========
WNS, flow (ns)                -3.84           -0.30     -0.53     -0.42
WNS, ours (ns)                -4.69   -1.97   -0.083    -0.311    no miss
synthesized cells (no bufs)   85,000  69,000  78,000    77,800    73,300
flops                         8,002   6,186   7,525     7,894     8,181
utilization after placement   64%     63%     60%       60%       59%
============================  ======  ======  ========  ========  ========

The picture ``placed.png`` is P5 at detailed placement: SRAMs dark, flops coloured by unit, the rest grey (flat synthesis keeps
names on registers only). The four banks are in two rows at the west, the weight SRAM and the phase SRAM
at the east end of the middle band.

P4: the committed RTL of P3
----------------------------

P3's RTL was a snapshot between two commits, so the committed tree (``a18a239``) was placed again from a
clean checkout, as CI does it. Global placement met setup (``worst slack max 0.11``). At detailed placement
the flow read ``wns max -0.53`` and ``tns max -13.10``, and with our RC every unit met but the result queue::

    u_result_out   -0.311   23  u_result_out.entry[136]$_DFFE_PN0P_/D <- result_ready

``result_ready`` has 3.6 ns of its period outside the block and drove about 430 queue loads, since every
entry shifted on a take. Commit ``aaec618`` makes the queue an output register and a three-entry ring, so the
port drives about 110 loads, and also finishes the evaluator and estimator pipelining (five evaluator
stages, carry-save products).

P5, commit ``aaec618``, was placed from a clean checkout in the same way. Global placement read
``worst slack max 0.23``, and with our RC no endpoint fails after the placement repair (the resized
database; the detailed-placement database was not yet written when this record was made). The flow's own
detailed-placement report, with the platform's wire RC, reads::

    detailed place report_wns   wns max -0.42
    detailed place report_tns   tns max -1.48

Its worst path runs from the ``pilot_valid`` port (2.9 ns of the period outside) through the commit decision
into the APB access counter in ``cpi_regs``, a path no RTL change has touched yet. So the placement bar of
-0.36 ns is met with our wire table and missed by 0.06 ns with the platform's. The flow's report also shows
slew misses before repair. Hold reads -0.62 ns before repair. The synthesized design has 73,279 cells
without buffers and 8,181 flops, and the floorplan starts at 53% utilization (59% after global placement).

Not checked here: the lane regions of the plan are not applied, because flat synthesis drops the lane names
from the combinational cells, and the lanes spread into the middle band (lane 0 in the picture). Global
placement ended at a weighted congestion of 1.21. No clock tree, routing or extraction was run, so the wire
estimate is not yet correlated on this block.
