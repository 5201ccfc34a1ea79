Release 1.3
===========

Release 1.3 of ``marfik_cpi`` is run G17 (RTL ``6b2f4c6``, flow and documents at ``ae600bb``), and it is
signed off. Its build began as run G16, ``make flow-route FLOW_THREADS=5`` on a clean checkout of ``6b2f4c6``
with ``build/`` linked to an empty cache folder, which reached global routing before its session ended. No
input of those stages changed between ``6b2f4c6`` and ``ae600bb``, so their content hashes held, and
``make signoff FLOW_THREADS=10 SIGNOFF_CORES=12`` at ``ae600bb`` started at detailed routing. Its first
sign-off failed only on the pending rows that G13's misses had left, as nothing under them failed any more. It
was stopped, the rows were removed (``72849e2``), and ``make signoff`` ran again on the same build. It ended
``SIGNOFF PASS marfik_cpi: 29 passed`` with every own check passing and failing on its spoiled input, and wrote
``signoff.csv`` (``0149208``). On the same build, ``signoff run signoff/marfik_cpi.toml --release -j 8 --out
build/signoff/release`` ended

::

    SIGNOFF PASS marfik_cpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Stages of run G17, wall time
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis (Yosys, ``1_2_yosys``), in G16
     - 2 min 48 s
     - 154,075 cells
   * - floorplan, grid and macros, in G16
     - 48 s
     - 53.2% utilization in the frozen outline
   * - global placement (with scan stitching and pins), in G16
     - 16 min 30 s
     - 
   * - SRAM pins, placement repair and detailed placement, in G16
     - 2 min 15 s
     - 
   * - clock tree, in G16
     - 6 min 38 s
     - setup +0.556 ns after its repair
   * - global route with repair, in G16
     - 13 min 35 s
     - no overflow, setup +0.010 ns
   * - detailed route with antenna repair, fillers
     - 57 min 6 s
     - no router violation, three antenna rounds
   * - ECO stage, one round
     - 76 min 54 s
     - -0.109 ns before, +0.478 ns after; 614 nets routed again
   * - metal fill, extraction, GDS
     - 4 min 16 s
     - 
   * - ``signoff run --record``
     - 84 min (DRC 5,035 s)
     - ``SIGNOFF PASS``, 29 passed
   * - own checks
     - 14 min
     - all pass, and all fail on their spoiled inputs
   * - ``make handoff``, ``make check-views``, beside the sign-off
     - 27 min together
     - views written; check passes, and fails on the spoiled models
   * - ``signoff run --release``, after the record
     - 27 min 30 s (DRC 1,632 s)
     - ``SIGNOFF PASS``, 30 passed, ``record`` 19 of 19 against ``signoff.csv``

.. list-table:: Setup and hold of run G17 (ns), worst endpoint
   :header-rows: 1

   * - corner
     - setup, ``func``
     - setup, ``shift``
     - hold, ``func``
     - hold, ``shift``
   * - slow, 1.08 V, 125 C
     - +0.478
     - +26.349
     - +0.156
     - +0.202
   * - typical, 1.20 V, 25 C
     - +1.628
     - +27.644
     - +0.096
     - +0.096
   * - fast, 1.32 V, -40 C
     - +2.222
     - +28.385
     - +0.040
     - +0.040

The worst setup path runs from ``u_sequencer.push_pending[0]`` into ``u_sequencer.model_phase[39]``, and the
worst hold path from ``u_sequencer.read_word[1]`` into the scan input of ``u_cordic.turn[5]``, in both modes.

The view check compares each model arc with derated static timing of the routed block at its corner
(``build/handoff/check/check_views.txt``). Pessimism is the model's margin over that timing, and an arc more
than 1 ps optimistic fails:

.. list-table:: View check of run G17
   :header-rows: 1

   * - corner
     - side
     - arcs
     - least pessimism
     - most pessimism
     - derates add, at most
   * - slow
     - early (hold, early clock-to-output)
     - 668
     - -0.00 ps
     - +0.01 ps
     - 186.5 ps
   * - slow
     - late (setup, late clock-to-output)
     - 676
     - -0.00 ps
     - +0.01 ps
     - 251.5 ps
   * - fast
     - early
     - 668
     - -0.00 ps
     - +0.01 ps
     - 77.7 ps
   * - fast
     - late
     - 676
     - -0.00 ps
     - +0.01 ps
     - 106.4 ps

With ``pilot_ready``'s early clock-to-output at the fast corner moved 50 ps late and ``pilot_i[0]``'s setup at
the slow corner moved 50 ps early, the check fails on exactly those four arcs.

Not run or not judged on this release: a ``make signoff`` from a clean checkout of ``ae600bb`` itself, or at
one thread count (the stages up to global routing ran at ``FLOW_THREADS=5`` in G16); the kit's extra DRC rules
and the density check, which sign-off leaves out for a release of over 10,000 cells; anything inside the SRAM
macros, which LVS and DRC read as the kit's black boxes; the models' arcs outside a quarter to twice the
sign-off's input edges, and their clock-tree path arcs, which carry no derates. Five mutants survive the bench
(93.3% of all mutants and 85% of the control mutants are caught), which the sign-off's mutant check accepts.

Release 1.2
===========

Release 1.2 of ``marfik_cpi`` is run G12 (RTL ``8a88d81``, flow ``fb79b7c``), and it is signed off. Its build
began as run G11, ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=12`` on a clean checkout of ``bcc99ef`` with
``build/`` linked to an empty cache folder. G11's sign-off failed on the ECO stage's routing (``closure.rst``),
and the stage was fixed twice. No input of the stages up to detailed routing changed between ``bcc99ef`` and
``fb79b7c``, so their content hashes held, and ``make signoff`` at ``fb79b7c``, at the same thread counts,
started at the ECO stage, as release 1.0's run G4 did. It ended ``SIGNOFF PASS marfik_cpi: 29 passed`` with
every own check passing and failing on its spoiled input. On the same build,
``signoff run signoff/marfik_cpi.toml --release -j 10 --out build/signoff/release`` ended

::

    SIGNOFF PASS marfik_cpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Stages of run G12, wall time
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis (Yosys, ``1_2_yosys``), in G11
     - 1 min 2 s
     - 154,842 cells
   * - floorplan, grid and macros, in G11
     - 16 s
     -
   * - global placement (with scan stitching and pins), in G11
     - 6 min 42 s
     -
   * - SRAM pins, placement repair and detailed placement, in G11
     - 58 s
     -
   * - clock tree, in G11
     - 2 min 52 s
     -
   * - global route with repair, in G11
     - 3 min 2 s
     - no overflow
   * - detailed route with antenna repair, fillers, in G11
     - 15 min 51 s
     - no router violation
   * - ECO stage, one round
     - 30 min 6 s
     - -0.211 ns before, +0.349 ns after; 669 nets routed again
   * - metal fill, extraction, GDS
     - 4 min
     -
   * - ``signoff run --record``
     - 47 min (DRC 2,689 s)
     - ``SIGNOFF PASS``, 29 passed
   * - own checks
     - 9 min
     - all pass, and all fail on their spoiled inputs
   * - ``signoff run --release``, beside the above
     - 15 min 25 s
     - ``SIGNOFF PASS``, 30 passed
   * - ``make handoff``, ``make check-views``, beside the above
     - 13 min 32 s together
     - views written; check passes, and fails on the spoiled models

.. list-table:: Setup and hold of run G12 (ns), worst endpoint
   :header-rows: 1

   * - corner
     - setup, ``func``
     - setup, ``shift``
     - hold, ``func``
     - hold, ``shift``
   * - slow, 1.08 V, 125 C
     - +0.349
     - +26.245
     - +0.166
     - +0.200
   * - typical, 1.20 V, 25 C
     - +1.595
     - +27.593
     - +0.098
     - +0.098
   * - fast, 1.32 V, -40 C
     - +2.192
     - +28.345
     - +0.029
     - +0.029

The worst setup path runs from ``u_regs.addr_copy[7]`` into the weight SRAM's address register
``u_ls.u_weight_ram.addr_q[3]``, and the worst hold path from ``u_sequencer.sum_count[3]`` into
``u_cordic.tag[3]``, as in G9.

The view check compares each model arc with derated static timing of the routed block at its corner
(``build/handoff/check/check_views.txt``). Pessimism is the model's margin over that timing, and an arc more
than 1 ps optimistic fails:

.. list-table:: View check of run G12
   :header-rows: 1

   * - corner
     - side
     - arcs
     - least pessimism
     - most pessimism
     - derates add, at most
   * - slow
     - early (hold, early clock-to-output)
     - 668
     - -0.00 ps
     - +0.01 ps
     - 204.2 ps
   * - slow
     - late (setup, late clock-to-output)
     - 676
     - -0.00 ps
     - +0.01 ps
     - 262.9 ps
   * - fast
     - early
     - 668
     - -0.00 ps
     - +0.01 ps
     - 84.2 ps
   * - fast
     - late
     - 676
     - -0.00 ps
     - +0.01 ps
     - 111.9 ps

With ``pilot_ready``'s early clock-to-output at the fast corner moved 50 ps late and ``pilot_i[0]``'s setup at
the slow corner moved 50 ps early, the check fails on exactly those four arcs.

Not run or not judged on this release: a ``make signoff`` from a clean checkout of ``fb79b7c`` itself (the
stages before the ECO stage come from ``bcc99ef``'s checkout, with equal input content); the kit's extra DRC
rules and the density check, which sign-off leaves out for a release of over 10,000 cells; anything inside
the SRAM macros, which LVS and DRC read as the kit's black boxes; the models' arcs outside a quarter to twice
the sign-off's input edges, and their clock-tree path arcs, which carry no derates. Five mutants survive the
bench (93.3% of all mutants and 85% of the control mutants are caught), which the sign-off's mutant check
accepts.

Release 1.1
===========

Release 1.1 of ``marfik_cpi`` is run G9 (RTL ``8a88d81``, flow ``311c187``, pending list ``a434bb3``), and
it is signed off. ``make signoff`` built it on a clean checkout with ``build/`` linked to an empty cache folder,
at 10 flow threads and 12 sign-off cores, and ended in ``SIGNOFF PASS marfik_cpi: 29 passed`` with every own
check passing and failing on its spoiled input (``closure.rst``). On the same build,
``signoff run signoff/marfik_cpi.toml --release -j 12 --out build/signoff/release`` then ended

::

    SIGNOFF PASS marfik_cpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` and ``make check-views`` wrote and checked the views from G9's routed database and its
sign-off extraction. Every model arc agrees with static timing of the routed block within the check's
tolerance:

.. list-table:: View check of run G9, model minus static timing
   :header-rows: 1

   * - corner
     - arc
     - ports
     - worst difference
     - tolerance
   * - slow
     - setup, hold
     - 84
     - 0.0 ps
     - 2 ps
   * - slow
     - clock to output
     - 142
     - -11.6 ps (``result_data[43]``)
     - 15 ps
   * - fast
     - setup, hold
     - 84
     - 0.0 ps
     - 2 ps
   * - fast
     - clock to output
     - 142
     - -9.6 ps (``result_data[4]``)
     - 15 ps

With the ``pilot_i[0]`` setup arc moved by 50 ps in a copy of the slow model, the check fails on that arc
alone, as it must. Figures for integration are in the integration notes, all from G9.

Not run or not judged on this release: the kit's extra DRC rules and the density check, which sign-off leaves
out for a release of over 10,000 cells; anything inside the SRAM macros, which LVS and DRC read as the kit's
black boxes; OCV in the hand-off timing models, which carry no derates. Five mutants survive the bench
(93.3% of all mutants and 85% of the control mutants are caught), which the sign-off's mutant check accepts.

Release 1.0
===========

Release 1.0 of ``marfik_cpi`` is run G4, built on a clean checkout with ``build/`` linked to an empty cache
folder. The flow ran at 10 threads (``FLOW_THREADS=10``) and the sign-off at 12 cores
(``SIGNOFF_CORES=12``).

The flow up to detailed routing ran first, as ``make flow-route`` at commit ``8a88d81``. The ECO stage was
then changed twice (``569add9`` to ``c583fff``), and ``make signoff`` ran at ``c583fff`` in the same checkout
and folder. No input of the stages up to detailed routing changed between the two commits, so their content
hashes held and ``make signoff`` started at the ECO stage. A first ``make signoff`` at ``cfb0040`` was
stopped in its final stage once its ECO had left -0.061 ns (G4a in ``closure.rst``).

.. list-table:: Stages of run G4, wall time
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis (Yosys, ``1_2_yosys``)
     - 2 min 21 s
     - 154,842 cells
   * - floorplan, grid and macros
     - 41 s
     -
   * - global placement (with scan stitching and pins)
     - 12 min 35 s
     -
   * - SRAM inputs, placement repair and detailed placement
     - 1 min 46 s
     - 656 pin buffers, 748 cells moved, 19 repair buffers
   * - clock tree
     - 6 min 6 s
     - SRAM clock pins 0.68 to 0.74 ns ahead of the register mean
   * - global route with repair
     - 7 min 18 s
     - no overflow, +0.008 ns after repair
   * - detailed route with antenna repair, fillers
     - 63 min 26 s
     - no router violation
   * - ECO stage, two rounds
     - 100 min
     - -0.384 ns before, +0.280 after round 1, -0.259 after round 2
   * - metal fill, extraction, GDS
     - 7 min
     -
   * - ``signoff run --record``
     - 76 min (DRC 4,550 s)
     - ``SIGNOFF FAIL``, 24 passed
   * - own checks
     - 18 min
     - all pass, and all fail on their spoiled inputs
   * - ``make handoff``, ``make check-views``
     - 5 min 6 s, 1 min 45 s
     - views written; check passes, and fails on the spoiled model

The view check compares each timing model's port arcs with static timing of the routed block at its corner
(``build/handoff/check/check_views.txt``):

.. list-table:: View check of run G4, model minus static timing
   :header-rows: 1

   * - corner
     - arc
     - ports
     - worst difference
     - tolerance
   * - slow
     - setup, hold
     - 84
     - 0.0 ps
     - 2 ps
   * - slow
     - clock to output
     - 142
     - -11.4 ps (``result_data[11]``)
     - 15 ps
   * - fast
     - setup, hold
     - 84
     - 0.0 ps
     - 2 ps
   * - fast
     - clock to output
     - 142
     - -7.6 ps (``result_data[3]``)
     - 15 ps

With the ``pilot_i[0]`` setup arc moved by 50 ps in a copy of the slow model, the check fails on that arc
alone, as it must. The stand-alone SDCs resolve the mean register arrival at the slow corner to
2.6113 ns for ``core_clk`` (reference pin ``g_lane[3].u_lane.u_phase_acc.block_phase[12]$_DFF_PN0_/CLK``) and
0.4360 ns for ``apb_pclk`` (``u_apb_bridge.request_wdata[24]$_DFFE_PP_/CLK``).

``make signoff`` ended with the sign-off's last line

::

    SIGNOFF FAIL marfik_cpi (not signed off): 24 passed; failed: routing, antenna, drc, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

It ran with the pending list of G3 in the checkout, so ``electrical`` failed on G3's slew row, which nothing
fails under any more, and ``slack`` counted as open under G3's setup row. ``signoff run
signoff/marfik_cpi.toml --release -j 4`` ran beside it on the same build, as the release bars ask, and ended
with

::

    SIGNOFF FAIL marfik_cpi (not signed off): 24 passed; failed: routing, antenna, drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The release is therefore not signed off, and its layout must not be taped out. The open rows, each with its
figure and cause, are in ``signoff/pending`` and ``closure.rst``: setup (-0.259 ns), routing (19,450 misses),
DRC (81,291 misses) and antennas (2 nets). The ECO stage that caused the last three has been corrected but
not rerun, and no run of this release has used the corrected stage.

Our own checks ran in ``make signoff`` after the sign-off: scan shift, the four-state simulation, the clock-tree report, the
layer RC correlation (``layer_rc_g4.csv``, within 4.6% per layer) and the stage-slack correlation
(``stage_slack_g4.csv``, every stage within the margins fixed from G3 before this run) all pass, and each
fails on its spoiled input. ``make lane-density`` wrote ``lane_density_g4.csv``. They took 18 minutes.
``make handoff`` and ``make check-views`` ran in the same checkout at ``c583fff``, from G4's routed database
and its sign-off extraction, while the sign-off was still running its DRC.

Not run: the kit's extra DRC rules, which sign-off leaves out for a release of over 10,000 cells; metal fill
(``6_1_fill`` copies the database); the corrected ECO stage of ``22c0f2a``.
