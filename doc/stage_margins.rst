Stage margins
=============

Every stage of the flow times the design with less information than sign-off
has. Synthesis knows no wires and no clock tree, placement knows no clock tree,
and global routing knows the route guides but not the final wires. We give each
stage a setup margin, the distance within which its slack on the worst 1% of
endpoints must lie from the extracted sign-off slack. A stage that reads
optimistic must be repaired to at least its margin, so that the design still
closes once the missing effects arrive. A stage that reads pessimistic may show
a worst-1% mean down to minus its margin on a design that will close.

The margins stand in ``tech/stage_margins.csv``. ``tech/setup.py`` writes that
file from the committed stage-slack results of the runs that it lists, with the
rule given below, and no figure in it is set by hand.

Measurement
-----------

``scripts/stage_slack.py`` (``make correlate-slack``) times the database of
each stage in mode ``func`` at the slow corner and takes the mean setup slack
of its worst 1% of endpoints. The scan data inputs are left out, because they
take only shift paths. The same statistic on the sign-off's own layout and
slow extraction is the reference, and the script first checks that its worst
slack there equals the worst setup slack in the sign-off report, within 5 ps.
The difference is the stage's mean minus the sign-off mean, so a negative
difference means the stage reads pessimistic.

Each stage is timed as the flow sees it at that stage, under the functional
constraints that sign-off uses. Synthesis and placement
have ideal clocks, the clock tree and global route stages propagate them, and
the wires before routing are estimated from the flow's own layer RC set-up. The
tree clocks the SRAM pins about 0.7 ns ahead of the registers around them. Until
it is built, the flow's constraints give the SRAM clock pins an ideal latency of
-0.7 ns to model that lead, and the script does the same, so the paths into and
out of the SRAMs count at every stage.

The reference session times the sign-off layout as sign-off does: with the
slow corner alone, and with the extraction read before the constraints. The
port constraints take their budgets from the register nearest the mean clock
arrival, which they find when they are sourced. Until run G6 the script
sourced them before the extraction, took another register, and read G6's worst
path, a ``pilot_start`` input, at 0.364 ns against sign-off's 0.447 ns, so the
check could not run. The figures of G3 and G4 below were measured that earlier
way. Their worst paths ran between registers, where the two sessions agreed
within 5 ps, but port paths among their worst 1% may have been timed against
a register about 0.08 ns from sign-off's.

The check fails when it cannot run, when the sign-off report does not match the
layout (run G3's layout against run G2's report fails, and so did G6's own
check before the reference session was corrected), and with every margin set to
1 ps, which ``make correlate-slack`` runs each time and expects to fail.

Measured differences
--------------------

Run G3 is the only routed run whose stage databases and sign-off layout are
still on disk. The table gives its figures with the method above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Stage (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - synthesis
     - 9,085
     - -0.245
     - 0.402
     - -0.648
   * - placement
     - 9,093
     - 0.122
     - 0.402
     - -0.281
   * - clock tree
     - 9,093
     - 0.559
     - 0.402
     - +0.157
   * - global route
     - 9,094
     - 0.032
     - 0.402
     - -0.370

The result is in ``runs/stage_slack_g3.csv``. Runs G1 and G3 were first judged
the earlier way, with the SRAM paths left out at synthesis and placement, no
SRAM clock lead, and the nominal layer RC table at every corner. The table
below shows what each change does on G3, and what G1's record gives.

.. list-table::
   :header-rows: 1

   * - Stage
     - G1, earlier way (ns)
     - G3, earlier way (ns)
     - G3, SRAM paths in (ns)
     - G3, flow's wires (ns)
   * - synthesis
     - -0.62
     - -0.680
     - -0.647
     - -0.648
   * - placement
     - +0.03
     - -0.159
     - -0.149
     - -0.281
   * - clock tree
     - +0.19
     - +0.297
     - +0.297
     - +0.157
   * - global route
     - -0.05
     - -0.132
     - -0.132
     - -0.370

The last column is the method above. Taking the SRAM paths in moves synthesis
and placement only through the larger endpoint count, because no SRAM path is
among the worst 1% at any stage of G3, with the lead or without it. With the
lead, G3's placement reads the paths into the SRAMs 0.33 ns and the paths out
of them 0.14 ns above sign-off on average. Without it those would be 1.03 ns
and -0.56 ns. The worst SRAM read path is at 1.49 ns at placement and 1.30 ns
at sign-off, well clear of the worst 1%.

The flow's slow-corner estimate, with 12% more capacitance than the nominal
table, costs placement 0.13 ns, the clock tree 0.14 ns and global route
0.24 ns on G3. Placement and global route read pessimistic, so they move
further from sign-off, while the clock tree stage moves closer to it.

Run G2 cannot be measured again, because its sign-off layout is no longer on
disk. The other routed database on disk holds G3's synthesis and placement
routed with G2's clock-tree step, and it was never signed off. G1's databases
are gone too, so its figures are those of its run record (Routed runs G0 and
G1), measured the earlier way.

Release run G4
--------------

The margins above were fixed from G3 before run G4 was built, and G4 was judged against them unchanged. G4
adds the pin-edge SRAM buffers and the SRAM clock lead before the tree, and its sign-off reads -0.259 ns
(``runs/stage_slack_g4.csv``, ``make correlate-slack``):

.. list-table::
   :header-rows: 1

   * - Stage
     - G3 difference (ns)
     - G4 stage (ns)
     - G4 sign-off (ns)
     - G4 difference (ns)
     - Margin (ns)
   * - synthesis
     - -0.648
     - -0.245
     - 0.438
     - -0.683
     - 0.85
   * - placement
     - -0.281
     - 0.050
     - 0.438
     - -0.388
     - 0.50
   * - clock tree
     - +0.157
     - 0.587
     - 0.438
     - +0.150
     - 0.40
   * - global route
     - -0.370
     - 0.155
     - 0.438
     - -0.283
     - 0.60

Every stage lies within its margin, and the spread between the two runs is at most 0.11 ns (placement),
inside the 0.20 ns allowance. No SRAM path is among the worst 1% at any stage of G4. Note that G4's
sign-off layout is the one after the ECO stage, so its sign-off mean includes the ECO's repairs.

Run G6
------

Run G6 has the corrected ECO stage, which repairs the routed block to 0.5 ns of setup, and was judged by the
margins from G3 alone. With the corrected reference session (``runs/stage_slack_g6.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - G6 stage (ns)
     - G6 sign-off (ns)
     - G6 difference (ns)
     - Margin from G3 (ns)
     - Margin from G3 and G4 (ns)
   * - synthesis
     - -0.245
     - 0.587
     - -0.832
     - 0.85
     - 0.90
   * - placement
     - 0.050
     - 0.587
     - -0.537
     - 0.50, missed
     - 0.60
   * - clock tree
     - 0.587
     - 0.587
     - +0.001
     - 0.40
     - 0.40
   * - global route
     - 0.155
     - 0.587
     - -0.432
     - 0.60
     - 0.60

Every stage reads the same as in G4, since the flow up to detailed routing is the same, but the ECO stage
raises the sign-off mean from 0.438 to 0.587 ns, so the stages before it read about 0.15 ns further from
sign-off, and placement misses its margin by 0.037 ns. The margins came from G3 alone, a run without an ECO
stage, where this document asked for the routed runs and the closure runs before the judged run, and G4 was
one. After G6, G4 joined the list (``MARGIN_RUNS`` in ``tech/setup.py``), which gives the last column. G6
itself does not set the margins. This change was made after G6 had been seen, and the next run, G7, is the
first that these margins judge.

Run G7
------

Run G7 has the layer RC table refitted to G6, the corrected reference session, and the margins from G3 and
G4, all fixed before it was built (``runs/stage_slack_g7.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - G7 stage (ns)
     - G7 sign-off (ns)
     - G7 difference (ns)
     - Margin (ns)
   * - synthesis
     - -0.245
     - 0.578
     - -0.823
     - 0.90
   * - placement
     - 0.069
     - 0.578
     - -0.509
     - 0.60
   * - clock tree
     - 0.606
     - 0.578
     - +0.028
     - 0.40
   * - global route
     - 0.114
     - 0.578
     - -0.463
     - 0.60

Every stage lies within its margin. Synthesis has 0.08 ns left and placement 0.09 ns, so a run whose ECO
stage gains more than G7's would miss them again. No SRAM path is among the worst 1% at any stage of G7.

Run G9
------

Run G9 is the signed-off run. Its flow differs from G7's only at the SRAM pins, where every loaded data
output now drives a buffer at the pin edge, and the margins are those above, unchanged
(``runs/stage_slack_g9.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - G9 stage (ns)
     - G9 sign-off (ns)
     - G9 difference (ns)
     - Margin (ns)
   * - synthesis
     - -0.245
     - 0.615
     - -0.860
     - 0.90
   * - placement
     - 0.102
     - 0.615
     - -0.513
     - 0.60
   * - clock tree
     - 0.605
     - 0.615
     - -0.009
     - 0.40
   * - global route
     - 0.128
     - 0.615
     - -0.487
     - 0.60

Every stage lies within its margin. The sign-off mean of the worst 1% rose by 0.04 ns from G7, because the ECO
stage ended after one round at +0.403 ns where G7's second round had ended at +0.182 ns, and synthesis is now
0.04 ns inside its margin. No SRAM path is among the worst 1% at any stage.

Margins
-------

Each stage's margin is the largest measured difference, taken without sign,
plus an allowance of 0.20 ns, rounded up to the next 0.05 ns. The allowance is
the largest change of any stage's difference from run G1 to run G3, both
judged the earlier way (0.19 ns at placement); from G3 to G4 no stage moved by
more than 0.11 ns. The measured differences come from G3 and G4, because G1
was judged without the SRAM paths and with nominal wires. The run list in
``tech/setup.py`` was closed before run G7, so G7 is judged by these margins
and never widens them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Largest difference, G3 and G4 (ns)
     - Margin (ns)
     - Stage reads
   * - synthesis
     - -0.683 (G4)
     - 0.90
     - pessimistic
   * - placement
     - -0.388 (G4)
     - 0.60
     - pessimistic
   * - clock tree
     - +0.157 (G3)
     - 0.40
     - optimistic
   * - global route
     - -0.370 (G3)
     - 0.60
     - pessimistic

Until G6 the margins came from G3 alone: 0.85, 0.50, 0.40 and 0.60 ns.

The synthesis margin was 1.2 ns, an estimate made before any routed run. It
added the longest register-to-register wires (about 0.7 ns for 1.8 mm of
Metal3), the scan mux (about 0.18 ns) and the skew between gated and free
clock branches (0.15 to 0.3 ns). G1 measured -0.62 ns and G3 -0.65 ns, so
synthesis reads pessimistic, not optimistic as expected. We put this down to the
synthesized netlist, which ABC maps for area, and to the repair at placement,
which gains more than the wires, the scan mux and the tree later cost. The
estimate is replaced by the measured rule, which gave 0.85 ns from G3 and gives
0.90 ns from G3 and G4.

The clock tree stage reads optimistic because the flow repairs it to 0.6 ns of
setup slack (``MARFIK_CTS_SETUP_MARGIN`` in ``flow/config_route.mk``) on wires
that are still estimated from placement, and routing then takes part of that
back. The 0.6 ns target stays above the 0.40 ns margin. Global route reads
pessimistic on G3, by 0.13 ns with the nominal table and by 0.37 ns with the
flow's slow-corner estimate, so the estimate of the guided wires lies above
what extraction gives.

The release run differs from G3 in two ways that bear on the margins.
Placement now repairs with the SRAM clock lead in its constraints, and the
registers in front of the SRAM inputs are placed at the macro pin edge. Both
change the paths around the SRAMs, which on G3 stay 0.69 to 1.7 ns clear of
the worst 1% at every stage. Longer paths into those registers can enter the worst 1%, and
they are timed at every stage like any other path.

New blocks
----------

Another SG13G2 block in this flow can start from this table before it has a
routed run of its own. It repairs the clock tree stage to at least that
stage's margin, since that stage reads optimistic, and it can treat a
worst-1% mean down to minus the margin at synthesis, placement and global route
as a design that will close. The table holds for this flow's repair settings,
the slow corner and a period near 7.1 ns, and it rests on one routed run, so a
new block runs ``scripts/stage_slack.py`` on its first signed-off run and
commits the result as ``runs/stage_slack_NAME.csv``. Its runs go into
``MARGIN_RUNS`` in ``tech/setup.py`` and the table is written again, but only
ahead of the run that the margins are to judge, never after it.

Wire model before routing
-------------------------

Placement and global routing estimate wires with the per-layer values of
``tech/layer_rc.tcl``, which ``tech/setup.py`` derives from the kit's OpenRCX
rules. For each layer it takes the table of a minimum-width wire over the
routed layer below (over the substrate for Metal2, since OpenRCX does not see
the cells' own Metal1), and weights the capacitance at one, two, three and more
tracks of spacing by the chance that a neighbouring track is taken. That track
occupancy is the one parameter per layer. Resistance comes from the same rules
(0.44 ohm/um on Metal2 to Metal5), and each via is the 20 ohm of the technology
LEF, which is what OpenRCX uses.

The first occupancies (0.13, 0.23, 0.25 and 0.55 on Metal2 to Metal5) were
fitted to a routed trial of an earlier floorplan. On run G1, the block itself
routed and extracted, they read 27% low on Metal2, 6% low on Metal3 and 51%
high on Metal5, while resistance agreed within 2% on every layer. The table then
held the occupancies fitted to G1 (0.36, 0.28, 0.24 and 0.17). On G4 these
read Metal4 4.5% low, and on G6, whose ECO stage routes the whole block again,
5.4% low, beyond the 5% limit (Metal2 -2.7%, Metal3 -0.3%, Metal5 +0.2%,
``runs/layer_rc_g6.csv``). The table now holds the occupancies fitted to G6
(0.39, 0.28, 0.29 and 0.17), from run G7 on. Metal2 carries
most of the short connections between neighbouring cells, so its wires nearly
always have a neighbour, while the long Metal5 buses of the trial did not come
back once the SRAMs moved to the core edges.

The requirement is agreement within 5% per layer on this block's own routed nets.
``openroad -python tech/setup.py correlate --odb ROUTED.odb --spef ROUTED.spef``
measures that by a least-squares fit of each net's extracted capacitance and
resistance over its wire length per layer, and prints the occupancy that fits
each layer, which then goes into ``tech/setup.py``.

Per net, the table read 14% below extraction in the trial, because the vias
and the short pin connections carry capacitance that a length-based estimate
leaves out. The platform's own values, fitted to other designs, put 2.5 ohm/um
on Metal2, six times the rules' figure.

At the slow corner the flow raises every capacitance of the table by 12%
(``flow/layer_rc_corners.tcl``), because sign-off extracts its slow corner with
that spread, and lowers it by 12% at the fast corner. The stage margins above
are measured with the same estimate.

Hold
----

The flow repairs hold at both corners with a margin of 0.03 ns
(``HOLD_SLACK_MARGIN``), on top of the 0.05 ns of hold uncertainty in the
constraints.

Run G12
-------

Run G12 has the ECO stage that routes only the nets that it touches, and was judged by the margins fixed
before G7, unchanged (``runs/stage_slack_g12.csv``). Its flow up to detailed routing is G9's, and the ECO stage
moved the sign-off mean of the worst 1% from 0.615 to 0.611 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - G12 stage (ns)
     - G12 sign-off (ns)
     - G12 difference (ns)
     - Margin (ns)
   * - synthesis
     - -0.245
     - 0.611
     - -0.856
     - 0.90
   * - placement
     - 0.102
     - 0.611
     - -0.509
     - 0.60
   * - clock tree
     - 0.605
     - 0.611
     - -0.006
     - 0.40
   * - global route
     - 0.128
     - 0.611
     - -0.484
     - 0.60

The changed ECO stage moves no stage by more than 4 ps against G9, so the margins were not derived again.

Run G17
-------

Run G17 is release 1.3. Its RTL takes the core reset of the port registers from the synchronizer's own output,
its flow gives the frozen core height, and it was judged by the same margins (``runs/stage_slack_g17.csv``).
Run G13, the same flow on the RTL before that change, failed at synthesis, where two record bits took the reset
from the unbuffered reset tree and read -181.77 ns (``runs/closure.rst``, run G13).

.. list-table::
   :header-rows: 1

   * - Stage
     - G17 stage (ns)
     - G17 sign-off (ns)
     - G17 difference (ns)
     - Margin (ns)
   * - synthesis
     - -0.263
     - 0.611
     - -0.874
     - 0.90
   * - placement
     - 0.227
     - 0.611
     - -0.384
     - 0.60
   * - clock tree
     - 0.609
     - 0.611
     - -0.001
     - 0.40
   * - global route
     - 0.126
     - 0.611
     - -0.484
     - 0.60

The synthesis difference is 26 ps inside its margin, 18 ps closer to it than G12's. One RTL change that adds
logic to a path among the worst 1% at synthesis may take it past the margin, and the margins were not derived
again for this run.
