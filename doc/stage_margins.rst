Stage margins
=============

Every stage of the flow times the design with less information than sign-off
has. Synthesis knows no wires, placement knows no clock tree, and global
routing knows the route guides but not the final wires. We give each stage a
setup margin: the distance within which its slack on the worst 1% of endpoints
must lie from the extracted sign-off slack. Where a stage reads optimistic, the
flow repairs it to at least its margin, so that the design still closes once
the missing effects arrive. The figures stand in ``tech/stage_margins.csv``.

They are still estimates, but run G3 has now been judged against them. The
table below gives the mean setup slack of the worst 1% of endpoints at each
stage of G3, against the same endpoints in the sign-off's own layout and
extraction (``make correlate-slack``, ``scripts/stage_slack.py``). Paths into
and out of the SRAMs are left out at synthesis and placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stage (ns)
     - Sign-off (ns)
     - Difference (ns)
     - Margin (ns)
   * - synthesis
     - -0.291
     - 0.389
     - -0.680
     - 1.20
   * - placement
     - 0.229
     - 0.389
     - -0.159
     - 0.50
   * - clock tree
     - 0.699
     - 0.401
     - +0.297
     - 0.40
   * - global route
     - 0.269
     - 0.401
     - -0.132
     - 0.60

Every stage lies within its margin. The clock tree stage reads 0.3 ns
optimistic, which is the repair target of 0.6 ns doing its job, and global
route now reads slightly pessimistic, as expected. The margins are kept until a
second run confirms them. The same script fails on every stage when each margin
is set to 1 ps.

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
high on Metal5, while resistance agreed within 2% on every layer. The table now
holds the occupancies fitted to G1 (0.36, 0.28, 0.24 and 0.17). Metal2 carries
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

Margins
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Stage reads
     - Repaired to (ns)
   * - synthesis
     - 1.20
     - optimistic
     - 1.20
   * - placement
     - 0.50
     - optimistic
     - 0.50
   * - clock tree
     - 0.40
     - optimistic
     - 0.60
   * - global route
     - 0.60
     - pessimistic
     - 0.00

Synthesis sees ideal clocks and no wires, and its flip-flops have no scan mux
yet. The longest register-to-register wires, the model broadcast and the lane
tree, take about 0.7 ns at the slow corner for 1.8 mm of Metal3. The scan mux
costs each path about 0.18 ns at the slow corner, and the tree's skew between
gated and free branches is a further 0.15 to 0.3 ns. Together these make
about 1.2 ns, which is one sixth of the 7.142 ns period.

Placement adds the wires and the scan flops, but still has ideal clocks. What
remains is the skew (0.15 to 0.3 ns) and the difference between Steiner trees
and routed wires, which are 10 to 15% longer and carry vias of 20 ohm. On a
path with 2 ns of wire delay that is another 0.2 to 0.3 ns, so we take 0.5 ns.

After the clock tree the clocks are real, but the wires are still estimated
from placement, so about 0.4 ns is left. On IHP, setup has been seen to read
about 0.6 ns worse at global route than after the tree, and better again once
extracted. Repair at global route is slow, so the flow repairs at the clock
tree stage to 0.6 ns of slack (``MARFIK_CTS_SETUP_MARGIN`` in
``flow/config.mk``), and global route then only needs to reach zero.

Global route reads pessimistic by up to that same 0.6 ns. With the rule-based
layer values the gap should be smaller than it was with the platform's values,
and the 14% of per-net capacitance that they leave out pulls the other way, so
the first correlated run is expected to bring this margin down.

The SRAM clock pins are to be clocked about 0.7 ns ahead of the registers
around them. Before the tree exists every stage misses that offset, which
helps the SRAM read paths and hurts the paths into the SRAMs. Those endpoints
are judged at the clock tree stage and later, and are left out of the margins
of synthesis and placement.

Hold
----

The flow repairs hold at both corners with a margin of 0.03 ns
(``HOLD_SLACK_MARGIN``), on top of the 0.05 ns of hold uncertainty in the
constraints.
