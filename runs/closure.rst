Closure of run G3's misses
==========================

Run G3 (RTL ``077f34e``, flow ``1667535``) left two classes open at sign-off: one setup endpoint at
-0.076 ns and 18 SRAM data inputs over the slew limit at the slow corner. This record gives their causes,
read from G3's routed database, the fixes that went into the release run G4, and the ECO stage that was
first tried on G3's routed database (trial E1).

Why the SRAM data wires read 1.6 times the estimate
---------------------------------------------------

The worst pin was ``g_lane[1].u_lane.u_bank.u_macro/A_DIN[40]``, at 0.798 ns against the kit's 0.595 ns.
Its net in G3's routed database:

.. list-table:: Net of lane 1's A_DIN[40], run G3
   :header-rows: 1

   * - item
     - value
   * - driver
     - ``place21753`` (``sg13g2_buf_1``), next to the write register ``wdata_q[40]``
   * - driver to pin, half perimeter
     - 325 um
   * - routed length
     - 324 um, of which 310 um on Metal5, 11 um on Metal4 and 3 um on Metal2
   * - wire capacitance, placement estimate
     - 0.047 pF
   * - wire capacitance, OpenRCX at typical
     - 0.081 pF, of which 0.068 pF is coupling to two nets on either side over its whole Metal5 run
   * - wire capacitance, sign-off at the slow corner
     - 0.090 pF (sign-off's slow parasitics carry ``*C_UNIT 1.12 PF``)

So the wire took no detour, and the per-layer values of the layer RC table hold for it. Two things made up
the factor of 1.9. The lane bank's write data ran as a bundle of wires side by side along the macro's pin
edge, from registers that global placement had left 380 um from their pins near the logic that feeds
them, so each wire saw its neighbours at minimum spacing for its whole length (a factor of 1.7 against
the table's mean occupancy of 0.17 on Metal5). And sign-off extracts the slow corner with 12% more
capacitance than typical, which the flow's estimate did not have (the table was fitted to the flow's own
extraction at typical, where it agrees within 2.5% per layer). Synthesis also merges equal write
registers, so one register fed two data pins 250 um apart, and each mask register twenty mask pins.

The setup endpoint (``u_regs.addr_copy[7]`` to ``u_ls.u_phase_ram.wdata_q[19]``) had the same second
cause. The flow's own extraction gave it +0.36 ns, and sign-off -0.076 ns, almost all of it the 12% on
its wires: its ``sg13g2_a21oi_1`` drove 0.077 pF at typical and 0.086 pF at slow, with a 1.12 ns slew.

Fixes in run G4
---------------

1. Corner wire RC. The flow's estimates take sign-off's capacitance spread: 1.12 times the table at the
   slow corner and 0.88 times at the fast one (``flow/layer_rc_corners.tcl``), at every stage.
2. SRAM inputs from the pin edge. After global placement, every driven SRAM input gets its own
   ``sg13g2_buf_2`` in the first row outside the macro's keep-out, at the pin, and the register behind it
   (with its load-enable cell and any buffers) moves two rows further out, at the mean of its pins
   (``flow/sram_inputs.tcl``). Detailed placement then legalizes them.
3. Transition target on the SRAM inputs. The flow reads a run-time copy of the SRAMs' slow views with a
   0.35 ns input limit (``flow/sram_libs.py``), which repair meets at 0.28 ns with its 20% margin.
   OpenSTA takes ``set_max_transition`` only on ports, clocks and the design. Repair at global route uses
   the router's layers, as before.
4. SRAM clock lead before the tree. Until the tree is built, the flow's constraints give the SRAM clock
   pins an ideal latency of -0.7 ns, the lead that the tree then builds (review R7), so that placement
   repair times SRAM write paths with 0.7 ns less and read paths with 0.7 ns more.
5. ECO stage. After detailed routing, ``flow/eco.tcl`` extracts the routed block, applies sign-off's
   corner spread, repairs slew and load (10% margin), setup at the slow corner (0.02 ns margin, sizing and
   buffering only) and hold at the fast corner (0.02 ns), legalizes only the new and resized cells, and
   routes again the nets that it touched.

ECO trial E1 on run G3
----------------------

The ECO stage was first run on G3's routed database. Its view of G3 before any change matched sign-off's
exactly:

::

    before   setup -0.076 ns, hold 0.021 ns, slew misses 18, load misses 0
    cells resized 1, cells added 43, nets rerouted 82
    resized _238504_ sg13g2_a21oi_1 -> sg13g2_a21oi_2

Two attempts stopped in detailed routing with ``DRT-1010`` (unsupported non-orthogonal wire) on the
rerouted nets at the SRAM pins. The incremental global route had stepped diagonally onto the SRAMs'
off-grid pins because no pin access points were computed in the ECO session. With ``pin_access`` ahead of
``global_route -end_incremental`` the router took them.

Run G4
------

Run G4 is the release run: RTL ``8a88d81`` (the RTL of G3 with one comment changed), flow ``c583fff``, built
by ``make signoff`` on a clean checkout at 10 flow threads and 12 sign-off cores (``runs/release.rst``). Its
placement moved 748 cells to the SRAM pin edges and added 656 pin buffers, and placement repair then found
one slew miss where G3's found 27. The SRAM clock pins came 0.68 to 0.74 ns ahead of the register mean after
the tree. Global routing ended with no overflow and +0.008 ns after its repair, with the corner wire RC.

The routed block read -0.384 ns at the slow corner. The worst paths ran from the APB address copy into the
weight SRAM's write, mask and address registers, which now stand at the macro's south-facing pin edge. Their
decode reached them through strings of ``sg13g2_buf_1`` placed by repair, each
driving 0.12 to 0.14 pF with 0.8 ns slews. Moving the registers to the pins moved the long wires to their
inputs, where the stdcell limit of 2.5 ns let repair leave them weak.

The ECO stage then ran as follows (``5_4_eco.rpt``):

.. list-table:: ECO stage of run G4, sign-off's extraction and corner spread
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
     - slew misses
     - load misses
     - changes
   * - routed, before the ECO
     - -0.384
     - +0.029
     - 2
     - 0
     -
   * - first attempt (G4a), 0.02 ns margin, one round
     - -0.061
     - +0.024
     - 0
     - 1
     - 1 cell resized, 37 added, 65 nets rerouted
   * - round 1, 0.3 ns margin, 25% slew and load margin
     - +0.280
     - +0.020
     - 0
     - 1
     - 8 cells resized, 44 added, 97 nets rerouted
   * - round 2
     - -0.259
     - +0.018
     - 0
     - 0
     - 3 cells resized, 8 added, 26 nets rerouted

In G4a the repair saw +0.080 ns and the routed result read -0.061 ns. The resizer reads the nets that it
creates with wire-load models (``EST-0027``), and it had sized only one of the buffers in the string. With a
0.3 ns margin it sized the string's buffers and gates one step up (``sg13g2_buf_1`` to ``_2``, ``nor2_1`` to
``_2``) and the routed result kept +0.280 ns. One buffer that repair added for fanout ended 0.02 pF over its
load limit in both attempts, so a second round ran.

The second round cleared the load miss and lost the setup. Its slew and load repair split the fanout of
``place18274``, which round 1 had sized up, and put a new ``sg13g2_buf_1`` (``fanout24840``) into the worst
path, where it drives 0.121 pF with a 0.76 ns slew and adds 0.74 ns. The setup repair that followed read the
new net with wire-load models and saw no miss. The path, as the ECO's own extraction gives it (-0.259 ns,
as sign-off reads it too):

::

    u_regs.addr_copy[7]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)  0.082 pF  0.522 ns  3.467
    place18278/X (sg13g2_buf_1)                         0.133 pF  0.844 ns  6.484
    place18275/X (sg13g2_buf_1)                         0.107 pF  0.677 ns  7.287
    place18274/X (sg13g2_buf_2)                         0.096 pF  0.315 ns  7.824
    fanout24840/X (sg13g2_buf_1)                        0.121 pF  0.764 ns  8.563
    _238222_/Y (sg13g2_nor2_1)                          0.074 pF  0.553 ns  9.316
    u_ls.u_weight_ram.wdata_q[35]$_DFFE_PP_/D                               9.587
    slack (VIOLATED)                                                       -0.259

The next run should keep slew and load repair out of later rounds, or follow it by a setup repair on
extracted parasitics, and give the decode into the weight SRAM's registers stronger buffers before routing
(a transition target on those nets, as the SRAM inputs have). These three attempts on the setup class
(wire RC and placement before routing, the ECO at 0.02 ns, the ECO at 0.3 ns in two rounds) leave it in
``signoff/pending`` with its best routed figure, +0.280 ns after the first round.

The ECO's rerouting also left two nets over the antenna ratio at sign-off: ``net24833`` on Metal2 at
``_234871_/A`` (279.8, at most 200), driven by a buffer of round 2, and ``net22920`` on Metal3 at the CORDIC
clock gate's ``SCE`` (551.3). The ECO stage repairs antennas once a round: in round 2 its check found 6 nets,
``repair_antennas`` inserted 7 diodes, and the check after the second detailed route still found these 2
(``[INFO ANT-0002] Found 2 net violations`` in ``5_4_eco.log``), which the stage let pass. The next run needs
repair rounds until the check finds none, and a stage that fails when some remain. The class stays in
``signoff/pending``. The flow's own antenna repair before the ECO had passed sign-off in runs G1 to G3.

The router's checks at sign-off failed too: 17,585 Metal2, 1,519 Metal3 and 332 Metal4 min-area misses, 13
spacing misses and one non-sufficient-metal miss on ``result_data[51]``. Sign-off notes that no wire of the
database has a patch, and that ``extract_parasitics`` drops them. The ECO stage extracted its routed result in
the same session and wrote the database after that extraction, so every patch that the router had added was
lost. The stage now extracts each database in an OpenROAD session of its own (``flow/eco_extract.tcl``) and
writes its result before that. The extraction session was tried on G4's final database, but the changed stage
has not yet run on a routed block.
