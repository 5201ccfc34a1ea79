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
   (``flow/sram_inputs.tcl``, now ``flow/sram_pins.tcl``). Detailed placement then legalizes them.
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

Repairs on the router's estimate and the extraction (G5a)
----------------------------------------------------------

The ECO's repair read every net that it created with wire-load models (``EST-0027``), which on this kit
means no wire at all: G4's round 2 saw no miss behind its new ``fanout24840``, which routed at 0.74 ns. The
stage now makes the global router's estimate for every net first and reads the extraction over it, so the
nets that the repair leaves alone keep their extracted parasitics and the nets that it creates or changes get
the router's estimate, updated as it works. A probe on G4's routed block (``5_3_fillcell.odb``, one session
at 4 threads) gave:

.. list-table:: Worst setup of G4's routed block by parasitic source, slow corner
   :header-rows: 1

   * - parasitics
     - setup (ns)
     - hold (ns)
     - slew misses
   * - the router's estimate alone
     - +0.008
     - +0.060
     - 0
   * - the estimate, then the extraction over it
     - -0.384
     - +0.029
     - 2
   * - after slew, load and fanout repair (47 buffers)
     - -0.384
     - +0.029
     - 0
   * - after setup repair at 0.3 ns (6 cells sized up)
     - +0.300
     - +0.029
     - 0

With the estimate and extraction mixed, the repair saw what extraction sees (the ECO stage's own figure
before any change is -0.384 ns, as in G4), and no ``EST-0027`` warning was left. The estimate alone would
not serve: on the worst path (``u_regs.addr_copy[7]`` to ``u_ls.u_weight_ram.wmask_q[31]``) it read every
net 11 to 36% lighter than extraction (``rebuffer24242`` drives 0.167 pF estimated and 0.216 pF extracted,
``_238252_`` 0.083 and 0.113 pF), and the path +0.424 ns where extraction gives -0.384 ns. That is also why
the flow's repair at global route left this path: it saw it met.

Run G5a ran the corrected stage on a copy of G4's build, at 5 threads, with the 0.3 ns setup margin of G4:

::

    before   setup -0.384 ns, hold 0.029 ns, slew misses 2, load misses 0
    round 1: cells resized 6, cells added 47, nets rerouted 94
    round 1  setup 0.055 ns, hold 0.019 ns, slew misses 0, load misses 0

Its detailed route found 8 nets over the antenna ratio, and one repair and a second detailed route left
none. The repair saw +0.300 ns and the routed result read +0.055 ns, on
``u_ls.u_weight_ram.wdata_q[47]``. The stage's detailed route starts from the guides of every net (16,647
violations in its first pass, against 16,352 in the flow's own route), so the whole block is routed again,
not only the 94 touched nets, and slack moves between the repair's view and the routed result. The next
run, G5, therefore repairs with a setup margin of 0.5 ns. G5a's sign-off passed setup, the router's checks
and the antenna rule, each failing only on its stale row in ``signoff/pending``, which were then removed.

Run G5
------

Run G5 is RTL ``8a88d81`` and flow ``f4fbc2a``, built by ``make signoff`` on a clean checkout with
``build/`` linked to an empty cache folder, at 10 flow threads and 12 sign-off cores, the counts of G4.
``make signoff`` first ran at ``d7d4469`` (G5a's stage, 0.3 ns margin) and was stopped nine minutes into its
ECO stage. The checkout was then brought to ``f4fbc2a`` (0.5 ns margin) and ``make signoff`` ran again
in the same folder; the content hashes of the stages up to detailed routing held, so it started at the ECO
stage. No input of those stages changed from G4, and they gave G4's results again: the flow's detailed
route counted 16,352, 3,812 and 3,158 violations in its first three passes in both runs.

The ECO stage (``5_4_eco.rpt``, 60 minutes):

::

    before   setup -0.384 ns, hold 0.029 ns, slew misses 2, load misses 0
    round 1: cells resized 30, cells added 61, nets rerouted 181
    round 1  setup 0.357 ns, hold 0.017 ns, slew misses 0, load misses 0

Slew, load and fanout repair added 47 buffers (6 slew, 19 load and 23 fanout misses at its 25% margin).
Setup repair found 65 endpoints under its 0.5 ns margin, sized 31 cells up (among them 7 ``nor2_1`` and 5
``a21oi_1`` to their ``_2`` sizes, and one write register to ``sg13g2_sdfrbpq_2``) and added 14 buffers
(13 ``sg13g2_buf_8``). It stopped at +0.353 ns with 7 endpoints under the margin (``RSZ-0062``), and the
routed result read +0.357 ns. Hold repair found no miss. After the first detailed route the antenna check
found 10 nets, repair inserted 14 diodes, and after the second detailed route it found none. One round
sufficed.

G5's sign-off started at 07:27 and had passed 25 checks (among them slack in all 36 mode and corner
combinations, electrical, antenna, routing, power, gate-level simulation, equivalence and mutants; frozen
and rebuilt not applicable) when the machine it ran on was replaced at about 08:00, with DRC, LVS, IR drop
and the timing summary still running. The build folder and the logs went with it, so G5 has no verdict and
no record in ``signoff.csv``. Run G6 repeats it.

Run G6
------

Run G6 is G5 again: RTL ``8a88d81`` and flow ``3cd3472`` (G5's flow, with only the pending list changed), built
by ``make signoff`` on a clean checkout with ``build/`` linked to an empty cache folder, at 10 flow threads
and 12 sign-off cores, on the replacement machine. It synthesized the same 154,842 cells, its detailed route
counted G4's 16,352, 3,812 and 3,158 violations in its first three passes, and its ECO stage repeated G5's
report line for line (30 resized, 61 added, 181 rerouted, +0.357 ns). ``make signoff`` took 1 hour 40
minutes: the flow 58 minutes (detailed route 21, ECO stage 22), the sign-off 35 minutes (DRC 2,119 s) and our
own checks 6 minutes.

Its sign-off ended

::

    SIGNOFF PASS marfik_cpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup at +0.447 ns (``func``, slow corner), hold at +0.017 ns (both modes, fast corner), no router
violation, no DRC marker and no antenna miss. The figures of the table are from its ``report.json``.

.. list-table:: Sign-off of run G4 against run G6
   :header-rows: 1

   * - check
     - G4
     - G6
   * - setup, ``func``, slow corner
     - -0.259 ns (3 endpoints)
     - +0.447 ns
   * - hold, both modes, fast corner
     - +0.018 ns
     - +0.017 ns
   * - router's rules at sign-off
     - 19,450
     - 0
   * - DRC markers
     - 81,291
     - 0
   * - antenna ratio
     - 2 nets over
     - 0
   * - verdict
     - ``SIGNOFF FAIL``, 24 passed
     - ``SIGNOFF PASS``, 29 passed

The worst setup path is no longer the weight SRAM's write path but a ``pilot_start`` input into
``u_pilot_in.err_short[14]``, which the port budget of 2.9 ns leaves at +0.447 ns. The worst hold path is
``g_lane[1].u_lane.queue_head[11]`` into the scan data input of ``g_lane[1].u_lane.u_bank.wdata_q[21]``,
+0.017 ns at the fast corner. From the sign-off's reports (``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt``), shortened:

::

    Startpoint: pilot_start (input port clocked by core_clk)
    Endpoint: u_pilot_in.err_short[14]$_DFFE_PN0P_
                                  2.9000    5.6407 ^ input external delay
         1  123.5397    0.2090    0.1753    5.8159 ^ pilot_start (in)
         1   19.1147    0.0386    0.1892    6.0052 ^ input1230/X (sg13g2_buf_16)
         ...
         1    3.4278    0.0554    0.2071    8.6906 ^ _228602_/X (sg13g2_and3_2)
                                            8.6909   data arrival time
                                 -0.2100    9.4641   clock uncertainty
                                 -0.3262    9.1379   library setup time
                                            0.4470   slack (MET)

    Startpoint: g_lane[1].u_lane.queue_head[11]$_DFF_PN0_
    Endpoint: g_lane[1].u_lane.u_bank.wdata_q[21]$_DFFE_PP_
                        0.0161    0.0007    1.0774 ^ g_lane[1].u_lane.queue_head[11]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   34.6806    0.0806    0.1743    1.2517 v g_lane[1].u_lane.queue_head[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0807    0.0025    1.2542 v g_lane[1].u_lane.u_bank.wdata_q[21]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                        0.0182    0.0003    1.2922 ^ g_lane[1].u_lane.u_bank.wdata_q[21]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.3422   clock uncertainty
                                 -0.1050    1.2372   library hold time
                                            0.0169   slack (MET)

Both reports list first the asynchronous, path-delay and APB groups, whose worst paths have more slack
(recovery +2.074 ns, APB setup +8.452 ns and hold +0.070 ns).

Two of our own checks failed on G6, and the others passed and failed on their spoiled inputs as they must
(scan shift through all 8 chains, the four-state simulation, the clock-tree report):

- Layer RC. Metal4 capacitance read 5.4% below extraction (0.1381 fF/um in the table against 0.1460 fF/um),
  beyond the 5% limit; Metal2 read -2.7%, Metal3 -0.3% and Metal5 +0.2% (``layer_rc_g6.csv``). The table's
  track occupancies were fitted to G1. On G4 Metal4 had read -4.5%, and its fitted occupancy rose from 0.24
  (G1) to 0.28 (G4) and 0.29 (G6).
- Stage slack could not run. Its own timing of the sign-off layout read 0.364 ns, against sign-off's
  0.447 ns, on the same path. The constraints take the port budgets from the register nearest the mean
  clock arrival, which they find when they are sourced, and the script sourced them before reading the
  extraction, so it took ``u_cordic.g_stage[2].u_stage.y_out[8]`` (2.824 ns) where sign-off takes
  ``u_sequencer.u_model_eval.digit_negative[10]`` (2.741 ns). On G4 the worst path ran between registers,
  so the two agreed there. With the extraction read first, the script reads 0.447 ns as sign-off does, and
  G6's stages then read synthesis -0.832 (margin 0.85), placement -0.537 (0.50, a miss), clock tree +0.001
  (0.40) and global route -0.432 ns (0.60) (``stage_slack_g6.csv``).

The placement miss comes from the ECO stage. It repairs to 0.5 ns of setup, which raises the sign-off mean of
the worst 1% from 0.438 ns (G4) to 0.587 ns, while placement still reads 0.050 ns, so every stage before it
now reads further from sign-off. G3, the only run that set the margins, had no ECO stage. The Stage margins
document asked for the margins to come from the routed runs and the closure runs before the judged run, and
G4 was left out of that list.

So G6 is signed off, but two of our own checks fail on it. Three changes went into the next run, G7:

- the layer RC table takes the occupancies fitted to G6 (Metal2 0.39, Metal3 0.28, Metal4 0.29, Metal5 0.17),
  which changes the wire estimates of every stage, so G7 is a new build from synthesis on;
- the stage-slack script times the sign-off layout with the slow corner alone and the extraction read before
  the constraints;
- the stage margins come from G3 and G4 (synthesis 0.90, placement 0.60, clock tree 0.40, global route
  0.60 ns). They were changed after G6 had been seen, and G6 is not among the runs that set them; by these
  margins G6's stages would all pass.

Run G7
------

Run G7 is RTL ``8a88d81`` and flow ``a031135``, built by ``make signoff`` on a clean checkout with ``build/``
linked to an empty cache folder, at 10 flow threads and 12 sign-off cores. It started at 10:08 and ended at
12:07 (the flow 79 minutes, of which the ECO stage took 44, the sign-off 34 minutes and our checks 5). The new
layer RC table changed every stage from placement on. The detailed route counted 16,725, 3,772 and 3,146
violations in its first three passes and ended clean. The ECO stage needed two rounds:

::

    before   setup -0.100 ns, hold 0.038 ns, slew misses 2, load misses 0
    round 1: cells resized 19, cells added 56, nets rerouted 145
    round 1  setup 0.330 ns, hold 0.029 ns, slew misses 0, load misses 1
    round 2: cells resized 11, cells added 8, nets rerouted 42
    round 2  setup 0.182 ns, hold 0.039 ns, slew misses 0, load misses 0

Its sign-off ended

::

    FAIL  electrical   17 of 19 items passed, 100 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_bank.u_macro/A_DOUT[31] 64.45 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_bank.u_macro/A_DOUT[31] 64.45 fF (at most 64)
    SIGNOFF FAIL marfik_cpi (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, with setup at +0.183 ns, hold at +0.039 ns, no router violation, no DRC marker and
no antenna miss. Every one of our own checks passed and failed on its spoiled input: scan shift through all 8
chains, the four-state simulation, the clock-tree report, the layer RC table within 1.6% of OpenRCX on every
layer (``layer_rc_g7.csv``) and the stage slack within every margin (``stage_slack_g7.csv``).

.. list-table:: Runs G6 and G7
   :header-rows: 1

   * - figure
     - G6 (flow ``3cd3472``)
     - G7 (flow ``a031135``)
   * - sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, 28 passed, electrical failed
   * - setup, ``func``, slow corner
     - +0.447 ns
     - +0.183 ns
   * - hold, both modes, fast corner
     - +0.017 ns
     - +0.039 ns
   * - worst load against its limit
     - within
     - ``A_DOUT[31]`` of lane 1's bank, 64.45 fF against 64 fF
   * - layer RC, worst layer
     - Metal4 capacitance -5.4%, fail
     - Metal5 resistance and Metal4 capacitance within 1.6%, pass
   * - stage slack (margins from G3 and G4)
     - synthesis -0.832, placement -0.537, clock tree +0.001, global route -0.432 ns
     - synthesis -0.823, placement -0.509, clock tree +0.028, global route -0.463 ns, pass
   * - ECO stage
     - one round, 30 resized, 61 added
     - two rounds, 30 resized, 64 added
   * - workload power, IR drop
     - 101.5 mW, 0.70%
     - 101.4 mW, 0.67%

The failing pin is a read data output of lane 1's pilot-store bank. It drives only the read register
``g_lane[1].u_lane.read_word[31]``, about 180 um away, on a 234 um net, and the macro's Liberty view allows
64 fF on it. The registers on the write side stand at their macro's pin edge, but the read registers are
placed freely. The ECO stage's round 1 counted one load miss, and its round 2 repaired and routed the whole
block again, after which its own extraction counted none, so it stopped. Sign-off's slow-corner extraction
then read 0.45 fF (0.7%) over the limit. The stage stops at the bare limit, while its repairs use a 25%
margin, so a net that comes out of the final route within that margin is never looked at again.

The fix has not been run. Two changes would close this class at its cause: the ECO stage should go on to
another round while any load or slew is within its margin, not only beyond the limit, and the read registers
behind the SRAM data outputs should stand at the macro's pin edge as the write registers do. The miss stands
in ``signoff/pending`` with its figure, after one attempt on this class.

The layout picture in ``routed.png`` is G6's, the run that passed sign-off. G7's worst setup path (slow
corner, +0.183 ns) runs from ``u_sequencer.eval_slot[6]`` into the phase SRAM's write register
``u_ls.u_phase_ram.wdata_q[25]``, and its worst hold path (fast corner, +0.039 ns) from
``g_lane[1].u_lane.queue_entry[41]`` into ``u_writer.lane_first[1]``.

Run G8
------

Two changes to the flow went into run G8 (flow ``311c187``), from G7's routed block:

- Cause of the load miss. The resizer does not repair a net that a macro drives. Placement repair had put
  long-wire buffers (``wireNNN``, ``sg13g2_buf_4``) on some read nets of G7's banks, but none on lane 1's
  ``A_DOUT[31]``, so its read register stood 200 um west of the pin on a 234 um net. Every loaded SRAM data
  output now drives only an ``sg13g2_buf_2`` in the pin-edge rows, at the pin, placed after global placement
  with the input buffers (``flow/sram_pins.tcl``, which replaces ``flow/sram_inputs.tcl``): 296 loaded outputs
  and 952 pin buffers in all. The buffer drives the net to the read register, which
  repair sizes and buffers like any other. In G7 every read path had 1.35 ns or more of setup slack at the
  slow corner (lane 1's ``A_DOUT[41]`` the least), so the buffer's delay costs no closure.
- Why the ECO stage stopped. On G7's final block, loaded with the slow and fast views and G7's own
  extraction, OpenSTA's ``max_capacitance_violation_count`` and ``report_check_types -max_capacitance
  -violators`` gave no miss, while ``report_check_types -max_capacitance -verbose`` and
  ``max_capacitance_check_slack`` gave ``A_DOUT[31]`` at 64.45 fF, 0.45 fF over its limit: the extraction
  was the same as sign-off's, and the count was wrong. The ECO stage now reports and stops by the worst slew
  and load slack and prints the counts beside them.

G8 was built by ``make signoff`` on a clean checkout of ``311c187`` with ``build/`` linked to an empty cache
folder, at 10 flow threads and 12 sign-off cores, from 13:02 to 14:39 (the flow 55 minutes, of which detailed
route 16 and the ECO stage 24, the sign-off 35 minutes and our checks 7). Detailed route counted 16,850, 3,682
and 2,950 violations in its first three passes and ended clean. The ECO stage needed one round:

::

    before   setup -0.211 ns, hold 0.030 ns, worst slew slack 0.184 ns, worst load slack 20.78 fF (counted misses: slew 0, load 0)
    round 1: cells resized 20, cells added 52, nets rerouted 142
    round 1  setup 0.403 ns, hold 0.030 ns, worst slew slack 0.286 ns, worst load slack 50.54 fF (counted misses: slew 0, load 0)

Its sign-off failed only on the pending row itself:

::

    FAIL  electrical   19 of 20 items passed, 105 s
            fail pending/*: nothing fails under the pending row marfik_cpi:electrical: remove the row
    SIGNOFF FAIL marfik_cpi (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst SRAM output load fell from 64.45 fF (lane 1's ``A_DOUT[31]``, G7) to 13.46 fF (lane 1's
``A_DOUT[18]``), setup was +0.417 ns and hold +0.030 ns, and every own check passed and failed on its spoiled
input. The pending row was removed (``a434bb3``), and G9 built that commit again from a clean checkout.

Run G9
------

Run G9 is the signed-off run: RTL ``8a88d81``, flow ``311c187`` with the empty pending list of ``a434bb3``,
built by ``make signoff`` on a clean checkout with ``build/`` linked to an empty cache folder, at 10 flow
threads and 12 sign-off cores, in about 1 hour 45 minutes (the flow 60 minutes). It repeated G8 exactly:
the same ECO report line for line, and the same sign-off figures, own-check tables and lane densities (only
the bench's run time and the GDS header's date differ). It ended

::

    SIGNOFF PASS marfik_cpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed and failed on its spoiled input: scan shift through all 8 chains, the four-state
simulation, the clock-tree report, the layer RC table within 1.6% of OpenRCX on Metal2 to Metal5 and within
0.6% on Via1 to Via3 (``layer_rc_g9.csv``), and the stage slack within every margin
(``stage_slack_g9.csv``).

.. list-table:: Runs G7 and G9
   :header-rows: 1

   * - figure
     - G7 (flow ``a031135``)
     - G9 (flow ``311c187``)
   * - sign-off
     - ``SIGNOFF FAIL``, 28 passed, electrical failed
     - ``SIGNOFF PASS``, 29 passed
   * - setup, ``func``, slow corner
     - +0.183 ns
     - +0.417 ns
   * - hold, both modes, fast corner
     - +0.039 ns
     - +0.030 ns (typical +0.099, slow +0.177)
   * - worst SRAM output load (limit 64 fF)
     - 64.45 fF, lane 1's ``A_DOUT[31]``
     - 13.46 fF, lane 1's ``A_DOUT[18]``
   * - worst slew, slow corner
     - within
     - 2.148 ns against 2.507 ns (``_238028_/B1``)
   * - ECO stage
     - two rounds, 30 resized, 64 added
     - one round, 20 resized, 52 added, 142 nets rerouted
   * - stage slack (margins 0.90, 0.60, 0.40, 0.60 ns)
     - synthesis -0.823, placement -0.509, clock tree +0.028, global route -0.463 ns
     - synthesis -0.860, placement -0.513, clock tree -0.009, global route -0.487 ns
   * - placed cells, workload power, IR drop
     - 87,357, 101.4 mW, 0.67%
     - 87,608, 101.1 mW, 0.68%

The worst setup path runs from the lane tree's sum register into the CORDIC's normalizer, +0.417 ns at the
slow corner. Its first stage is an ``sg13g2_sdfrbpq_1`` driving 138 fF at a 0.87 ns slew, which is within
every limit but costs about 0.5 ns, so a later ECO can size that register up if the path is needed. The worst
hold path is a sequencer count into the CORDIC's tag register, +0.030 ns at the fast corner. From the
sign-off's reports (``timing/func/slow_1p08V_125C/setup.rpt`` and ``timing/func/fast_1p32V_m40C/hold.rpt``),
shortened:

::

    Startpoint: u_lane_tree.sum_q[17]$_DFF_PN0_
    Endpoint: u_cordic.norm_y[15]$_DFF_PN0_
                        0.0386    0.0036    2.7679 ^ u_lane_tree.sum_q[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         4  137.8369    0.8718    0.9247    3.6926 ^ u_lane_tree.sum_q[17]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    3.2266    0.1895    0.3129    4.0054 v _164405_/X (sg13g2_xor2_1)
         ...
         1   17.3098    0.2797    0.2600    8.7232 ^ _188345_/Y (sg13g2_xnor2_1)
                        0.2797    0.0015    8.7247 ^ u_cordic.norm_y[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                  0.0485    9.5459   clock reconvergence pessimism
                                 -0.4039    9.1421   library setup time
                                            0.4174   slack (MET)

    Startpoint: u_sequencer.sum_count[3]$_DFFE_PN0P_
    Endpoint: u_cordic.tag[3]$_DFF_PN0_
                        0.0169    0.0010    1.0672 ^ u_sequencer.sum_count[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         2    8.1900    0.0295    0.1298    1.1970 v u_sequencer.sum_count[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         3   16.2425    0.0491    0.0454    1.2424 ^ _213957_/Y (sg13g2_inv_1)
         1    6.1754    0.0358    0.0550    1.2974 v _213961_/Y (sg13g2_o21ai_1)
                        0.0358    0.0004    1.2978 v u_cordic.tag[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                  0.0500    1.3660   clock uncertainty
                                 -0.0985    1.2676   library hold time
                                            0.0302   slack (MET)

Left open on G9: the ECO stage reroutes the whole block in each round, where only the touched nets need it
(closed in G12, below), and the global-route estimate stays about 0.5 ns pessimistic at placement and global route against
sign-off (the Stage margins document). The layout picture in ``routed.png`` is G9's.

ECO stage routing only what it touches (run G10)
------------------------------------------------

Up to G9 the ECO stage's detailed route ran over the whole block, so an ECO of 72 cells moved the wires of
every net. Two causes stood behind that. ``global_route -end_incremental`` destroys the wires of every net,
not only of the nets that it routes again: on G10's routed block, 87,202 nets had wires before it and none
after. And the detailed router rips up and reroutes any regular net in its windows, whatever the wire type.
The stage now detaches every wire before ``global_route -end_incremental`` and attaches it again after, and
routes the touched nets in an OpenROAD session of its own (``flow/eco_route.py``). That session reads the block
from DEF, turns every other net's wires into special wiring of the same shapes, which the router routes around
and never moves, routes the touched nets from the block's own guides, and writes their wires one decoder step
a line. The ECO session encodes them again on its own database. Nothing else in the database changes.

Run G10 rebuilt ``1aeac4d`` (release 1.1's commit) at 10 flow threads, in a clean cache folder, up to
detailed routing, which repeated G9 to the digit (the same ECO input, ``before setup -0.211 ns, hold 0.030
ns``, the same 20 resized and 52 added cells and 142 nets with changed pins). The new stage was then developed
on G10's routed database, in four attempts:

1. Only the 142 touched nets routed. The router left 71 Metal2 violations (46 shorts and 25 spacing misses)
   from its sixth iteration on, with each stubborn-tile iteration taking over three minutes, and the attempt
   was stopped. The held wires of other nets covered the access points of the new and resized cells' pins.
2. The nets with wires on Metal1 or Metal2 over a changed cell, or within three Metal2 tracks of it (318
   neighbours), routed with the touched nets, and the nets named in violations that the router leaves added
   for another pass, five router iterations a pass and 64 in the last. The misses went from 76 to 19 to 3 to
   none in four passes. One antenna repair (8 nets, 16 diodes) took two more passes. The stage read setup
   +0.350 ns and hold +0.029 ns after one round, with 584 nets routed in 23.6 minutes. But ``make eco-wires``
   (below) failed on it: 59 nets outside the routed list had changed, 57 of them left without wires (among
   them 9 clock-tree nets) and 2 (``pilot_valid`` and ``net1230``) with wires drawn along global-route cells.
   The stage's repairs and ``repair_antennas`` work on the global routes and drop or redraw the wires of a
   few nets that they do not change.
3. Every signal net left without wires is now routed with the touched nets, every net whose wire is not the
   one that it had before ``repair_antennas`` is routed again, and the stage fails on any net without
   wires. This attempt found 2 such nets before routing and stopped after its fourth pass, in the encoding of
   the one extended point, since Tcl binds ``addPoint`` with an extension only in its three-argument form.
4. With that fixed (``bcc99ef``), the stage was not run again on G10, because run G11, started from a clean
   checkout of that commit, runs it anyway.

``make eco-wires`` (``scripts/eco_wires.py``) compares the shapes of every net's wires and vias before the
stage (``5_3_fillcell.odb``) and after it (``5_4_eco.odb``) and fails on any net that changed without being in
the stage's list of routed nets (``5_4_eco_touched.txt``). It passed on an unchanged database, failed on a copy
with one untouched net moved by one Metal2 track, which ``make eco-wires`` runs every time, and failed on
attempt 2 above, which is how that fault was found.

The stage's run time did not fall. Each routing pass reads the block from DEF and computes pin access for all
87,593 instances, about 3 minutes before the router starts, and G10 needed six passes, so the stage took
23.6 minutes against G9's 24. What it gains is that 584 of 87,230 nets change, not all of them.

Run G11
-------

Run G11 was ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=12`` on a clean checkout of ``bcc99ef``, with
``build/`` linked to an empty cache folder, started at 02:22. Its flow repeated G10 up to the ECO stage, and
the ECO stage ran as designed:

::

    before   setup -0.211 ns, hold 0.030 ns, worst slew slack 0.184 ns, worst load slack 20.78 fF (counted misses: slew 0, load 0)
    round 1: cells resized 20, cells added 52, nets rerouted 142
    round 1: nets without wires before routing 144
    routing pass 1: violations left, 64 more nets routed again
    routing pass 2: violations left, 15 more nets routed again
    routing pass 3: violations left, 3 more nets routed again
    routing pass 4: 226 nets asked, 544 routed with their neighbours
    round 1: antenna repair 1, nets rerouted 66
    routing pass 1: violations left, 4 more nets routed again
    routing pass 2: violations left, 2 more nets routed again
    routing pass 3: 72 nets asked, 115 routed with their neighbours
    round 1  setup 0.350 ns, hold 0.029 ns, worst slew slack 0.288 ns, worst load slack 50.77 fF (counted misses: slew 0, load 0)
    stage: nets routed again 645, run time 26.3 min

The 144 nets without wires are the 142 whose pins changed and 2 that the repairs left without wires. The
antenna repair changed the wires of 58 nets besides the 8 that gained diodes, and all 66 were routed again.
``scripts/eco_wires.py`` found 562 nets changed, every one of them in the routed list. The sign-off then failed
on routing and LVS:

::

    FAIL  routing      4 of 9 items passed, 559 s
            fail rules/Metal_Spacing/Metal2: 84 in .../routing/violations.txt: _004559_ and net22170 at 893.280 174.485 um, ...
            fail rules/Metal_Spacing/Metal4: 5 in .../routing/violations.txt: ...
            fail rules/Short/Metal2: 1 in .../routing/violations.txt: _117143_ and g_lane[0].u_lane.load_rate[38] at 2029.440 485.467 um
            fail rules/Short/Metal3: 5 in .../routing/violations.txt: ...
    FAIL  lvs          11 of 12 items passed, 718 s
            fail shorts: 6 shorts: ...

Each of the 95 misses lies between a net that the stage routed and one that it held. At the short on Metal2,
the held net ``_117143_`` has a min-area patch, ``RECT ( -100 -570 100 0 )`` at its Via1 (Metal2 from 485.370
to 485.940 um), and the routed ``load_rate[38]`` runs through it. The path iterator that turned held wires
into special wiring yields segments and vias but not the router's patches, so the routing session never saw
the 143,599 patches of the block, and its own check ended clean. The misses are our stage's, not the router's.
``scripts/eco_wires.py`` used the same iterator, so it did not compare patches either.

The fix (``43bd7b4``) reads each held wire's patches from the wire's own steps and holds them too, and the
wire comparison includes them. The checks of G11's sign-off that had ended passed, among them slack in all 36
mode and corner combinations, electrical, antenna, power and IR drop. Its DRC was stopped unfinished when run
G12 started.

Run G12
-------

Run G12 is G11's build taken on at ``fb79b7c``. The stages up to detailed routing have the same input content
at ``bcc99ef`` and ``fb79b7c``, so their content hashes held, and ``make signoff FLOW_THREADS=10
SIGNOFF_CORES=12`` started at the ECO stage, as release 1.0's run G4 did. A first attempt at ``43bd7b4``
(patches held) got to a fourth routing pass that left 2 Metal1 spacing misses of a clock net
(``clknet_1_0_0_g_lane[0].u_lane.u_phase_acc.step_clk``) against the clock buffer
``clkbuf_3_1_0_g_lane[0].u_lane.u_phase_acc.step_clk``, and named no net that was not already routed, so the
next pass would have repeated it. It was stopped, and ``fb79b7c`` adds the nets of any cell that a miss names
and goes straight to the last pass when a pass adds nothing. The ECO stage then read

::

    before   setup -0.211 ns, hold 0.030 ns, worst slew slack 0.184 ns, worst load slack 20.78 fF (counted misses: slew 0, load 0)
    round 1: cells resized 20, cells added 52, nets rerouted 142
    round 1: nets without wires before routing 144
    routing pass 1: violations left, 68 more nets routed again
    routing pass 2: violations left, 16 more nets routed again
    routing pass 3: violations left, 4 more nets routed again
    routing pass 4: 232 nets asked, 566 routed with their neighbours
    round 1: antenna repair 1, nets rerouted 66
    routing pass 1: violations left, 4 more nets routed again
    routing pass 2: 70 nets asked, 116 routed with their neighbours
    round 1  setup 0.349 ns, hold 0.029 ns, worst slew slack 0.288 ns, worst load slack 50.77 fF (counted misses: slew 0, load 0)
    stage: nets routed again 669, run time 30.1 min

With the patches held, 334 neighbours lie near the 72 changed cells (318 without them). The antenna repair
inserted 16 diodes on 8 nets and changed the wires of 58 more, and all 66 were routed again. Of the 669 nets
that the stage routed, ``make eco-wires`` found 582 changed and 87 the same as before, and no other net of the
87,282 changed.

The sign-off ended

::

    SIGNOFF PASS marfik_cpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed and failed on its spoiled input: scan shift through all 8 chains, the four-state
simulation, the clock-tree report, the layer RC table within 2.1% of OpenRCX on Metal2 to Metal5 and within
0.4% on Via1 to Via3 (``layer_rc_g12.csv``), the stage slack within every margin (``stage_slack_g12.csv``), the
lane density (``lane_density_g12.csv``), the ECO stage's wire comparison and the area and power account
(``area_power_g12.csv``).

.. list-table:: Runs G9 and G12
   :header-rows: 1

   * - figure
     - G9 (flow ``311c187``)
     - G12 (flow ``fb79b7c``)
   * - sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
   * - setup, ``func``, slow corner
     - +0.417 ns
     - +0.349 ns
   * - hold, both modes, fast corner
     - +0.030 ns
     - +0.029 ns (typical +0.098, slow +0.166)
   * - ECO stage
     - 20 resized, 52 added; every net routed again, 24 min
     - 20 resized, 52 added; 669 nets routed again and 582 changed, 30.1 min
   * - worst load and slew, slow corner
     - 13.46 fF, 2.148 ns
     - 13.23 fF, 2.098 ns
   * - stage slack (margins 0.90, 0.60, 0.40, 0.60 ns)
     - synthesis -0.860, placement -0.513, clock tree -0.009, global route -0.487 ns
     - synthesis -0.856, placement -0.509, clock tree -0.006, global route -0.484 ns
   * - placed cells, workload power, IR drop
     - 87,608, 101.1 mW, 0.68%
     - 87,603, 101.1 mW, 0.68%

With every other net's wires kept, the ECO's routed result reads what its repair saw (+0.349 ns at the ECO
stage and at sign-off), where G9's full reroute moved it from +0.403 to +0.417 ns. The worst setup path is now
``u_regs.addr_copy[7]`` into the weight SRAM's address register ``u_ls.u_weight_ram.addr_q[3]``, and the worst
hold path is G9's, ``u_sequencer.sum_count[3]`` into ``u_cordic.tag[3]``. The stage margins were not changed:
every stage lies within the margins fixed before G7, and moved by at most 4 ps against G9. The layout picture
in ``routed.png`` is G12's.

Left open on G12: the ECO stage takes longer than a full reroute (six routing passes, each reading the block
from DEF and computing pin access first), and adds the nets that its misses name rather than resolving them
against held wires.

Run G13
-------

Run G13 is ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=12`` on a clean checkout of ``5211b48`` with ``build/``
linked to an empty cache folder. Its RTL mends three defects found after release 1.2:

- ``pilot_ready`` and the result output register were cleared asynchronously by the core reset, so
  ``pilot_ready``, ``result_valid`` and the whole record changed at the instant ``core_rst_n`` fell, between
  the ``core_clk`` edges at which the matched filter and the frame demodulator sample them. They now take the
  reset at the next edge, and only test mode resets them directly.
- ``cpi_sequencer`` built the restart limit from CTRL.WINDOW two cycles before a commit, but took the fit's
  window and the acquired-flag comparison at the commit edge, so a WINDOW write served in between gave one
  block two windows. All three now use the sample that built the limit.
- PASS_CYCLES was the pass counter itself and read a running count during a pass. It now loads when the pass
  ends.

``make directed`` runs one test of each at 4 and 6 lanes. On the RTL of release 1.2 (``e2b2bb5``) none of the
six passes::

    core_reset_edges: core_rst_n falling 0.600 ns before an edge: pilot_ready 1 -> 0, result_valid 1 -> 0, result_data fff012350012345712345678 -> 000000000000000000000000 at 5780.849 ns, 6.542 ns after a rising core_clk edge
    window_commit: window of the tenth block for a write set up 1 to 14 edges before the commit (0 where mixed): 56 56 56 56 0 0 8 8 8 8 8 8 8 8
    pass_cycles: PASS_CYCLES reads 504 504 504 504 504 14 36 59 81 ... 462 484 504 504 while block 1 runs, expected 504 throughout

and on ``5211b48`` all six pass, with the window sweep reading ``56 56 56 56 56 56 56 8 8 8 8 8 8 8``.

The new paths show in the flow. The core reset now reaches the D inputs of ``result_valid`` and the record
through the reset tree, and after the clock tree ``u_result_out.result_valid`` was the worst endpoint (+0.406
ns, repair margin 0.6 ns). At global route it started at -0.091 ns and was repaired with the rest to
+0.009 ns, and detailed routing ended with no violation after three antenna rounds. The ECO stage read

::

    before   setup 0.040 ns, hold 0.043 ns, worst slew slack 0.201 ns, worst load slack 49.18 fF (counted misses: slew 0, load 0)
    round 1: cells resized 30, cells added 59, nets rerouted 151
    routing pass 4: 258 nets asked, 759 routed with their neighbours
    round 1: antenna repair 1, nets rerouted 15
    round 1: antenna repair 2, nets rerouted 4
    round 1  setup 0.263 ns, hold 0.043 ns, worst slew slack 0.279 ns, worst load slack 49.18 fF (counted misses: slew 0, load 0)
    stage: nets routed again 793, run time 75.7 min

The sign-off ended

::

    FAIL  routing      5 of 6 items passed, 1174 s
            fail top_layer: 1 nets above Metal5: _012094_ on TopMetal1 at 1994.180 333.480 um
    PASS  drc          3 of 3 items passed, 5380 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 2.8536e+06 (at most 2.79e+06)
    SIGNOFF FAIL marfik_cpi (not signed off): 27 passed; failed: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

Slack passed in all 36 mode and corner combinations (setup +0.288 ns at the slow corner, hold +0.043 ns at the
fast), and so did electrical, equivalence, the RTL comparison, crossings, gate-level simulation, mutants (the
same five survivors as on G12, now numbered 6, 25, 91, 105 and 106), IR drop (0.69%), DRC and LVS.

The outline had grown to 2388.96 x 1194.48 um. The floorplan sized the core from the synthesized cell area at
53% utilization, and G13's synthesis gave 1,037,155 um2 of cells, about 2% more than G12's, so the die grew by
one row group each way and broke the specification's 2,790,000 um2. It also moved the east strap ends 31 um
past the sign-off's feed points. The outline was frozen with the RTL, so the flow now gives the frozen core
height (``0d17a9b``), and the same synthesis then starts at 53.8% utilization in a 2358.72 x 1179.36 um die,
within the floorplan check's 53% +- 2%.

Net ``_012094_`` is one of the 793 that the ECO stage routed. Its routing session is read from DEF, which
carries no routing layer limits, and its ``detailed_route`` was given none, so the router took TopMetal1 over
the grid for one net. The flow's own detailed route has them from global routing. Release 1.2's ECO stage had
the same gap and happened not to use TopMetal1. The fix (``ac66c28``) sets the routing layers in the session
from the flow's ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``. A first version (``eaf004c``, run G14) passed
them as ``detailed_route`` options, which this OpenROAD refuses::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    eco_route: 659 touched nets left without wires: _001075_ _004849_ _004875_ ...

and the ECO stage stopped on its first routing pass, as it must when a net is left open. Run G15 takes G13's
build on at ``ac66c28``, from the ECO stage, to test the layer limits. It keeps G13's outline, so its goals
check must fail. Run G16, a clean checkout of ``0d17a9b`` with the frozen outline, started from synthesis.
