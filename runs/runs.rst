Runs
====

Every run that decided something, failed ones too. Slack is functional mode at the slow corner (1.08 V,
125 C) with 0.21 ns of setup uncertainty and 5% derates, ideal clocks, wires estimated from placement.
"Flow" figures are the flow's own reports, which use the platform's wire RC at detailed placement; "ours"
are from ``tech/layer_rc.tcl``. Hold is before any hold repair. No run has reached the clock tree, so the
overflow and DRC columns are empty.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - T1
     - ``f1c27bf``, 6 and 4 lanes
     - trial synthesis
     -
     -
     -
     -
     -
     - 70,462 / 57,088 cells
   * - P1
     - 6 lanes, tree of 01:50
     - detailed placement
     - -3.84 flow, -4.69 ours
     - -1,089 flow
     -
     -
     -
     - 2.02 mm2, 64%
   * - P2
     - 4 lanes, tree of 03:38
     - detailed placement
     - -1.92 ours
     - -336 ours
     - -0.64
     -
     -
     - 2268 x 1134 um, 53% to 63%
   * - P3
     - 4 lanes, tree of 04:47, ``SYNTH_ARGS = -noabc``
     - detailed placement
     - -0.30 flow, -0.083 ours
     - -2.71 flow
     - -0.74
     -
     -
     - 2359 x 1179 um, 54% to 60%

   * - P4
     - ``a18a239``
     - detailed placement
     - -0.53 flow, -0.311 ours
     - -13.1 flow
     - -0.63
     -
     -
     - 2359 x 1179 um, 54% to 60%
   * - P5
     - ``aaec618``
     - detailed placement
     - -0.42 flow, none failing ours
     - -1.48 flow
     - -0.62
     -
     -
     - 2359 x 1179 um, 53% to 59%

Records: ``trial_synthesis.rst`` (T1), ``placement.rst`` (P1 to P5).
