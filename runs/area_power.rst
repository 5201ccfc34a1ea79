Area and power account
======================

This is where the standard cells, their area and the workload power of the routed block go, by unit and by
purpose. The figures are from run G12, the release 1.2 build, after its ECO stage, on the sign-off's layout
(``signoff run`` read 101.121 mW). The paragraphs below also give a few figures from one-off queries of run
G10's routed database before its ECO stage, which repeats G12 up to detailed routing, and say so. Run G17, the
release 1.3 build, has its own table at the end (``area_power_g17.csv``); the text is not repeated for it.

``make area-power`` runs ``scripts/area_power.py`` on the sign-off's layout and writes the table (``area_power_g12.csv`` for G12).
A unit is a top-level instance (``g_lane[N]`` for a lane). Registers, clock gates, macros and most tie cells
carry their unit in their names, and every other cell joins the unit that most of its loads belong to. Tree
buffers whose loads lie in several units form the clock trunk. The purpose of a cell comes from its master and
from the names that the flow gives what it inserts (``place*`` for the buffers that timing-driven global
placement keeps from ``repair_design``, ``hold*``, ``clkbuf_*``, ``sram_pin_N_buf`` and so on). The script
states every rule and stops on a cell that no rule places. Power is the sign-off's own power session repeated
from what it keeps in its output folder (layout, typical extraction, port loads and the activity of every pin
in the workload run), so the total and all four groups equal the sign-off's figures within 0.0001 mW. The
script fails beyond 0.1%.

Cells, area and power by purpose, run G12:

=========================  ======  =========  ========
purpose                    cells   area um2   power mW
=========================  ======  =========  ========
logic                      66,621    623,030      7.72
scan flip-flops             8,265    524,870     36.98
clock-tree buffers          2,432     95,056     45.71
clock gates                    24        740      0.12
hold buffers                  379      6,189      0.13
setup and slew repair       7,306     56,852      1.54
port buffers                  244      1,842      0.00
SRAM pin-edge buffers         952      8,637      0.09
tie cells                   1,138      8,259      0.00
antenna diodes                242      1,317      0.00
standard cells             87,603  1,326,792     92.29
SRAM macros                     6    427,069      8.83
=========================  ======  =========  ========

The 110,821 fill cells (911,604 um2) are left out.

Cells, wire and power by unit, run G12 (repair counts the setup and slew repair buffers, wire is the routed
length of the nets that the unit's cells drive):

==================  ======  =========  =======  ======  ====  =====  =========  =====  =====  ========
unit                cells   area um2   wire mm  repair  hold  clock  registers  logic  SRAMs  total mW
==================  ======  =========  =======  ======  ====  =====  =========  =====  =====  ========
``g_lane[0]``        8,282    123,749    399.1     778    19   3.29       3.01   1.95   1.61      9.87
``g_lane[1]``        8,891    128,792    326.1     715    22   3.02       3.00   1.87   1.62      9.51
``g_lane[2]``        8,518    125,627    320.7     702    31   3.27       3.00   1.89   1.62      9.78
``g_lane[3]``        9,620    136,425    346.6     831    30   3.24       3.03   1.90   1.62      9.78
``u_ls``            19,354    297,162    891.0   1,656     2  12.22       9.11   0.82   2.37     24.52
``u_sequencer``     18,052    258,405    725.8   1,290    68   5.96       9.21   0.62   0.00     15.79
``u_cordic``         7,113    100,917    220.1     316    34   2.38       1.67   0.25   0.00      4.31
``u_result_out``     2,450     47,338    190.3     411    22   0.94       2.12   0.01   0.00      3.07
``u_lane_tree``      1,905     40,750     85.9     121   110   0.36       0.51   0.12   0.00      0.99
``u_regs``           1,782     27,786    204.9     280     2   0.06       1.36   0.03   0.00      1.45
other units          1,288     24,904    138.8     206    39   0.46       0.95   0.01   0.00      1.43
clock trunk            348     14,938     55.1       0     0  10.61       0.00   0.00   0.00     10.61
all                 87,603  1,326,793  3,904.4   7,306   379  45.83      36.98   9.48   8.83    101.12
==================  ======  =========  =======  ======  ====  =====  =========  =====  =====  ========

"Other units" are the pilot input, the writer, the APB bridge and the two reset synchronizers.

What dominates
--------------

The clock network (45.8 mW, 45%) and the registers (37.0 mW, 37%) take 82% of the workload power, while the
combinational logic that does the arithmetic takes 9.5 mW and the six SRAMs 8.8 mW. Every register is a scan
flip-flop, and the 8,265 of them draw 4.5 uW each on average, 35.9 of their 37.0 mW as internal power. In the
tree, a query of G10's database before its ECO stage shows 1,999 of the 2,432 cells as ``sg13g2_buf_16``, which carry 44.95 mW
between them (31.0 mW internal, 14.7 mW charging wires and clock pins). The tree's buffer sizes and the reach
of the clock gates are therefore where the next job on power should start. The estimator (24.5 mW) and the
sequencer (15.8 mW) are the largest units. The sequencer has no clock gate, and its 1,697 registers take 9.2
mW. In area, logic (47%) and scan flip-flops (40%) make up most of the standard cells, and the flow's own
insertions (tree, hold, repair, port and SRAM pin-edge buffers) are 11,313 cells and 12.7% of the area. Of the
7,254 repair buffers of G10 before its ECO stage (7,306 in G12), 7,171 were placed by ``repair_design`` during global placement, and most drive six to
eight loads, so they are fanout trees for the fanout limit of 8 rather than wire repair.

What the lanes' spread and the Metal2 use cost
----------------------------------------------

In G12 the four lanes hold 35,311 cells (39% of the standard-cell area), 1,393 mm of wire (36% of the block's
3,904 mm) and 38.9 mW (38.5%). Per cell their wire is 39 um against 47 um in the rest of the block, and their
repair rate is 110 buffers per 1,000 logic cells against 108 (these two per-cell figures are from G10 before
its ECO stage). So the lanes' low density (each lane's cells 15% to 31%
of the cells in its bounding box) does not show as more wire or more buffers per cell than elsewhere in the
block. The estimator and the sequencer are spread too: by the lane-density rule, a query of G10's database
finds them at 38% and 36% of their own bounding boxes. The spread shows in two smaller figures. The wire that
the lanes' nets charge takes 3.6 mW of their switching power (8.2 mW of 22.0 mW for the whole block, G12).
The lanes hold 399 repair buffers that drive only one or two loads, which only long wires call for, against
277 in all other units together (same query). If the length of a lane's nets scales with the square root of
the area that its cells span, packing each lane at the planned 70% would save about 580 mm of wire and 1.5 mW
at most, the lanes' wire and its power scaled lane by lane from the lane-density figures. That is an estimate,
not a run.

The Metal2 use of 89% after global routing costs little wire. Routed wire is 1.10 times the half-perimeter of
its nets' pins over the block and 1.10 to 1.12 in the lanes, which is what multi-pin nets need anyway, and the
query gives 1.01 for the block's two-pin nets, so the router hardly detours. What the congestion costs is
routing margin rather than wire or power. The floorplan stays as it is in this release.

The one-off queries (tree cell masters, unit densities, repair buffers by fanout, two-pin detour) were run on
G10's database before its ECO stage, not on G12, and are not part of the script.

Run G17
-------

``make area-power RUN=G17`` on release 1.3's sign-off (``signoff run`` read 101.043 mW, and the account's
total equals it to 0.0001 mW). G17 has 356 fewer logic cells and 60 more hold buffers than G12, and 0.08 mW
less power; the causes were not traced.

Cells, area and power by purpose, run G17:

=========================  ======  =========  ========
purpose                    cells   area um2   power mW
=========================  ======  =========  ========
logic                      66,265    614,944      7.55
scan flip-flops             8,270    525,193     36.98
clock-tree buffers          2,452     94,737     45.79
clock gates                    24        740      0.13
hold buffers                  439      7,169      0.15
setup and slew repair       7,345     57,446      1.53
port buffers                  244      1,825      0.01
SRAM pin-edge buffers         952      8,637      0.08
tie cells                   1,138      8,259      0.00
antenna diodes                216      1,176      0.00
standard cells             87,345  1,320,126     92.21
SRAM macros                     6    427,069      8.83
=========================  ======  =========  ========

The 111,155 fill cells (918,271 um2) are left out.
