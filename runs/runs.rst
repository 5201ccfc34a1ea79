Runs
====

Every run that decided something, failed ones too. Slack is functional mode at the slow corner (1.08 V,
125 C) with 0.21 ns of setup uncertainty and 5% derates, ideal clocks, wires estimated from placement.
"Flow" figures are the flow's own reports, which use the platform's wire RC at detailed placement; "ours"
are from ``tech/layer_rc.tcl``. Up to P5, hold is before any hold repair. From G1 on, the figures are the
full sign-off's, on the extracted routed layout with propagated clocks: setup in the ``func`` mode at the slow
corner, hold the worst of both modes at the fast corner, and DRC the sign-off's DRC deck.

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
   * - G0
     - ``aaec618``
     - global route, failed
     - +0.53 at the tree (estimate)
     -
     -
     - 3,882
     -
     - 2359 x 1179 um
   * - G1
     - ``aaec618`` (flow ``f697e6b``)
     - GDS, full sign-off
     - +0.261
     - 0
     - +0.018
     - 0
     - 0 (router), DRC pass
     - 2359 x 1179 um
   * - G2
     - ``aaec618`` (flow ``936102e``)
     - GDS, full sign-off
     - +0.104
     - 0
     - +0.039
     - 0
     - 0 (router), DRC pass
     - 2359 x 1179 um, 62.8%
   * - G3
     - ``077f34e`` (flow ``1667535``)
     - GDS, full sign-off
     - -0.076
     - -0.076
     - +0.021
     - 0
     - 0 (router), DRC pass
     - 2359 x 1179 um, 63.9%
   * - E1
     - G3's routed database (flow ``569add9``)
     - ECO trial, stopped in detailed routing
     - -0.076 before, repair saw +0.161
     -
     - +0.021 before
     -
     - ``DRT-1010`` twice, then stopped by hand
     -
   * - G4a
     - ``8a88d81`` (flow ``cfb0040``)
     - ECO round, stopped before sign-off
     - -0.384 routed, -0.061 after the ECO
     -
     - +0.029, +0.024 after the ECO
     - 0
     - 0 (router)
     -
   * - G4
     - ``8a88d81`` (flow ``c583fff``)
     - GDS, full sign-off (``make signoff``), fail
     - -0.259
     - -0.697
     - +0.018
     - 0
     - 19,450 (router's rules at sign-off), DRC 81,291, antenna 2
     - 2359 x 1179 um, 64.4%
   * - G5a
     - G4's routed database (flow ``cb4b1ac``)
     - ECO stage and sign-off on a copy of G4's build, stopped in DRC
     - -0.384 before, +0.055 after the ECO
     -
     - +0.029 before, +0.019 after the ECO
     - 0
     - 0 (router's rules at sign-off), antenna 0
     -
   * - G5
     - ``8a88d81`` (flow ``f4fbc2a``)
     - GDS, full sign-off (``make signoff``) stopped in DRC when the machine was replaced
     - +0.357 after the ECO (its own report)
     -
     - +0.017 after the ECO (its own report)
     - 0
     - 0 (router's rules at sign-off), antenna 0
     - 2359 x 1179 um
   * - G6
     - ``8a88d81`` (flow ``3cd3472``)
     - GDS, full sign-off (``make signoff``), ``SIGNOFF PASS``; layer RC and stage slack checks failed
     - +0.447
     - 0
     - +0.017
     - 0
     - 0 (router), DRC pass, antenna 0
     - 2359 x 1179 um, 64.4%
   * - G7
     - ``8a88d81`` (flow ``a031135``)
     - GDS, full sign-off (``make signoff``), fail on one SRAM output load; every own check passed
     - +0.183
     - 0
     - +0.039
     - 0
     - 0 (router), DRC pass, antenna 0
     - 2359 x 1179 um, 64.4%
   * - G8
     - ``8a88d81`` (flow ``311c187``)
     - GDS, full sign-off (``make signoff``), fail only on the pending row, which no longer failed; every own check passed
     - +0.417
     - 0
     - +0.030
     - 0
     - 0 (router), DRC pass, antenna 0
     - 2359 x 1179 um, 64.4%
   * - G9
     - ``8a88d81`` (flow ``311c187``, pending list ``a434bb3``)
     - GDS, full sign-off (``make signoff``), ``SIGNOFF PASS``; every own check passed
     - +0.417
     - 0
     - +0.030
     - 0
     - 0 (router), DRC pass, antenna 0
     - 2359 x 1179 um, 64.4%
   * - G10
     - ``8a88d81`` (flow of ``1aeac4d``, then the new ECO stage)
     - detailed route, then three trials of the ECO stage that routes only what it touches (no sign-off); the second ended with 57 open nets, found by ``make eco-wires``
     - +0.350 (ECO stage's own figure)
     -
     - +0.029 (ECO stage's own figure)
     - 0
     - 0 (router)
     - 2359 x 1179 um
   * - G11
     - ``8a88d81`` (flow ``bcc99ef``)
     - GDS, full sign-off (``make signoff``), fail on routing (95 misses) and LVS (6 shorts) between routed and held nets, since the held nets lost their patches
     - +0.350 (ECO stage's own figure)
     -
     - +0.029 (ECO stage's own figure)
     - 0
     - 95 (sign-off's routing check)
     - 2359 x 1179 um
   * - G12
     - ``8a88d81`` (flow ``fb79b7c``, G11's build from the ECO stage on)
     - GDS, full sign-off (``make signoff``), ``SIGNOFF PASS``; every own check passed; release 1.2
     - +0.349
     - 0
     - +0.029
     - 0
     - 0 (router), DRC pass, antenna 0
     - 2359 x 1179 um
   * - G13
     - ``5211b48``
     - GDS, full sign-off (``make signoff``), fail on routing (one net on TopMetal1, routed by the ECO stage) and goals (die area)
     - +0.288
     - 0
     - +0.043
     - 0
     - 0 (router), DRC pass, 1 (sign-off's routing check)
     - 2389 x 1194 um
   * - G14
     - ``5211b48`` (flow ``eaf004c``, a copy of G13's build from the ECO stage on)
     - ECO stage, stopped on its first routing pass (DRT-0509, an option this OpenROAD refuses)
     -
     -
     -
     -
     -
     - 2389 x 1194 um
   * - G15
     - ``5211b48`` (flow ``ac66c28``, G14's copy of G13's build from the ECO stage on)
     - GDS, sign-off passes routing (6 of 6) and every check that had ended when recorded; the ECO stage with the routing layers set took 84.1 min and routed 793 nets again; its goals check must fail on G13's outline
     - +0.263 (ECO stage's own figure)
     -
     - +0.043 (ECO stage's own figure)
     - 0
     - 0 (router)
     - 2389 x 1194 um
   * - G16
     - ``6b2f4c6``
     - global route (``make flow-route FLOW_THREADS=5`` on a clean checkout); detailed route stopped with the session, and G17 takes the build on
     - +0.010 (global route)
     -
     -
     - 0
     -
     - 2359 x 1179 um
   * - G17
     - ``6b2f4c6`` (at ``ae600bb``, G16's build from detailed routing on)
     - GDS, full sign-off (``make signoff``), ``SIGNOFF PASS``; every own check passed; release 1.3
     - +0.478
     - 0
     - +0.040
     - 0
     - 0 (router), DRC pass, antenna 0
     - 2359 x 1179 um

Records: ``trial_synthesis.rst`` (T1), ``placement.rst`` (P1 to P5), ``routed.rst`` (G0 and G1), ``routed_g2_g3.rst``
(G2 and G3), ``closure.rst`` (E1, G4a, G4, G5a, G5, G6, G7, G8, G9, G10, G11, G12, G13, G14, G15, G16 and G17), ``area_power.rst``
(the area and power account of G12 and G17). ``signoff.csv`` holds the figures of
G17's sign-off, written by ``signoff run --record`` from ``make signoff``.
