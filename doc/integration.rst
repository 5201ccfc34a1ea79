Marfik-CPI integration notes
============================

``marfik_cpi`` is one hard block on IHP SG13G2, placed once for each demodulated carrier. Pilot symbols
come in on its west edge from the matched filter, which abuts it, and coefficient and block-sum records
leave on its east edge for the frame demodulator across a channel. An APB3 port on its own clock reaches
the registers and the two loadable SRAMs from the north edge, where the clock, reset and scan pins are too.
What is seen at the ports and registers is in the interface specification. These notes cover what the chip
team needs to place, power, clock, constrain and test the block.

The tables of the hand-off views are from run G17, the release 1.3 build, and the figures in the text beside
them name their run (G10 or G12). The other figures are from run G9, the release 1.1 build, whose RTL differs
from release 1.3's at the pilot and result ports, the sequencer's window sample and PASS_CYCLES, so they
describe the present block approximately (insertion delay, power and pin timing were not measured again on
G17 for these notes). Each table that holds one says so. G9's sign-off verdict and what no check judged are given under
Not judged. Limits that come from the specification are called the specification's.

Outline and pins
----------------

The block is placed in R0, so that the pilot port faces west and the result port east as the
specification requires.

.. list-table:: Outline, run G9
   :header-rows: 1

   * - item
     - run G9
   * - outline
     - 2358.72 x 1179.36 um (2.782 mm2), origin at the lower left corner
   * - core, where the rows lie
     - x 10.08 to 2348.64 um, y 7.56 to 1171.80 um
   * - contents
     - 87,608 standard cells (8,265 of them flops) and six SRAM macros of 0.427 mm2
   * - utilization
     - 53.5% at the floorplan, 64.4% after routing

.. list-table:: Signal pins, run G9
   :header-rows: 1

   * - edge
     - layer
     - span along the edge (um)
     - pins
   * - west
     - Metal3
     - y 530.36 to 638.92
     - 39, the pilot port
   * - east
     - Metal3
     - y 439.64 to 739.72
     - 108, the result port
   * - north
     - Metal2
     - x 1253.18 to 1533.70
     - 103, APB, scan, ``core_clk`` (x 1445.28) and ``core_rst_n``
   * - south
     -
     -
     - none

Every signal pin is a 0.20 by 0.72 um rectangle on the outline. The order of the pins within an edge is
chosen by the pin placer and can change between runs, so the top must route to the abstract of the release
run and not to these coordinates.

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so nothing of the chip is
routed across the block. In run G9 the obstruction leaves open a strip 6.93 um deep along the south edge,
where the block has no shapes. Inside the block every SRAM has a keep-out of 10 um (8 um on its pin edge), and
these keep-outs need nothing from the chip. Every driven SRAM input and every loaded SRAM data output has its
own ``sg13g2_buf_2`` in the first rows outside the keep-out, at the pin, and the register behind an input
stands two rows further out (952 pin buffers in run G9, 296 of them at data outputs). The west, east and north
edges need a routing channel outside the outline for their 250 pins. No chip-level halo was assumed in the
block's timing, but the port loads below only hold if the top's first cell sits near each pin.

Power grid and IR drop
----------------------

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V nominal (1.08 V at the slow corner and 1.32 V at
the fast). The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` inside the block and ``VSS!`` to
``VSS``, so the arrays cannot be supplied apart from the logic. The Metal1 rails are strapped by vertical
TopMetal1 and horizontal TopMetal2 stripes, and Metal5 stripes at a 15 um pitch join the SRAMs' Metal4
supply pins to TopMetal1. The horizontal TopMetal2 stripes are the block's supply pins.

.. list-table:: Supply pins, run G9
   :header-rows: 1

   * - item
     - ``VDD``
     - ``VSS``
   * - layer
     - TopMetal2
     - TopMetal2
   * - straps
     - 15
     - 16
   * - width and pitch
     - 2.2 um every 75.6 um
     - 2.2 um every 75.6 um
   * - strap centres
     - y 58.96 to 1117.36 um
     - y 21.16 to 1155.16 um
   * - strap ends
     - x 10.08 and 2348.64 um
     - x 10.08 and 2348.64 um
   * - feed points in sign-off
     - 30, at both ends of every strap
     - 32, at both ends of every strap

The chip's TopMetal2 grid must join every strap at both its west and its east end, on the strap's own net,
height and width, because the sign-off fed each strap at both ends. A strap fed from one end only drops up
to four times as much along its own length (a uniformly loaded strap drops I R / 2 at its far end, against
I R / 8 in its middle when fed at both). The straps alternate between ``VDD`` and ``VSS`` every 37.8 um, so
it helps to place the block with these heights on the chip's own TopMetal2 pitch.

Note that in run G9 the abstract's TopMetal2 obstruction also covers the 10.08 um between each strap end and
the outline. A chip router will report the join there as a violation, so the join is drawn by the chip's
grid script and checked by DRC and LVS on the merged layout.

The specification's limit of 3% per rail covers the whole path from the chip's supply to every cell, so the
block's drop and the chip grid's drop add. The block's own share was analysed statically at 1.20 V with the
workload power of 101.1 mW (see Power) and ideal supplies at the feed points.

.. list-table:: Static IR drop, run G9
   :header-rows: 1

   * - rail
     - block's drop
     - share of 1.20 V
     - left to the chip grid of the 36 mV (3%)
     - worst point
   * - ``VDD``
     - 8.15 mV
     - 0.68%
     - 27.8 mV (2.32%)
     - x 1209, y 646 um
   * - ``VSS``
     - 8.00 mV
     - 0.67%
     - 28.0 mV (2.33%)
     - x 1269, y 424 um

Both worst points lie in the middle band of the block, as expected with both ends fed, and both at buffers
of the ``core_clk`` tree. The block draws about 84 mA at 1.20 V (run G9), so about 2.8 mA enters at each
``VDD`` feed point on average. The largest current in one segment of the block's grid is 3.87 mA on ``VDD``
and 3.29 mA on ``VSS`` (run G9).

Clocks
------

Both clocks enter on the north edge and are buffered inside the block at a fanout of at most 8. ``core_clk``
drives 8,174 registers, 24 clock gates (the lanes, the lane tree, the CORDIC and the estimator) and the six
SRAM clock pins. ``apb_pclk`` drives 91 registers through no gate. The two clocks are asynchronous. Only the
APB handshake and the core-reset status cross between them through two-stage synchronizers, and the APB
access and response words are held still while the other side takes them.

Insertion delay below is the mean arrival at the clock's registers, counted from the block's clock pin, and
skew is the spread from the earliest to the latest register. The last column is the largest distance of a
register behind a port from that mean, which the port budgets already include.

.. list-table:: Clock insertion delay and skew, run G9
   :header-rows: 1

   * - clock
     - corner
     - insertion (ns)
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - port registers from the mean (ns)
   * - ``core_clk``
     - slow, 1.08 V, 125 C
     - 2.612
     - 2.440
     - 2.798
     - 0.358
     - 0.164
   * - ``core_clk``
     - typical, 1.20 V, 25 C
     - 1.665
     - 1.556
     - 1.808
     - 0.252
     - 0.102
   * - ``core_clk``
     - fast, 1.32 V, -40 C
     - 1.145
     - 1.055
     - 1.260
     - 0.205
     - 0.084
   * - ``apb_pclk``
     - slow, 1.08 V, 125 C
     - 0.436
     - 0.428
     - 0.442
     - 0.014
     - 0.008
   * - ``apb_pclk``
     - typical, 1.20 V, 25 C
     - 0.277
     - 0.269
     - 0.283
     - 0.014
     - 0.008
   * - ``apb_pclk``
     - fast, 1.32 V, -40 C
     - 0.189
     - 0.181
     - 0.195
     - 0.014
     - 0.007

Every figure of the table was read from run G9's routed database as signed off, with the sign-off's
extraction and constraints at each corner and no derates, so the insertion delay is the mean arrival that
the sign-off measures. The clock slew at the register pins is at most 33.6 ps at the typical
corner (run G9), against the specification's 150 ps. In run G9's slow Liberty model ``core_clk`` presents
0.177 pF at its pin and ``apb_pclk`` 0.026 pF. The block was timed with every input, clocks included,
driven by an ``sg13g2_buf_4`` with an ideal input edge.

The SRAM clock pins hang on earlier nets of the ``core_clk`` tree, so that the macros are clocked ahead of
the flops around them. The lead gives the macros' data and mask inputs their hold time (about 1.1 ns at the
slow corner) and gives the read path the same time. It needs nothing from the top, and sign-off checks setup
and hold at the macro pins at every corner. The tree was built for a lead of 0.7 ns on estimated wires (0.683
to 0.738 ns in run G9's clock-tree report). Because the lead is a delay, it shrinks with the rest of the tree
at the fast corner.

.. list-table:: SRAM clock lead, run G9
   :header-rows: 1

   * - corner
     - SRAM clock pins (ns)
     - register mean (ns)
     - lead (ns)
   * - slow
     - 1.720 to 1.812
     - 2.612
     - 0.80 to 0.89
   * - typical
     - 1.079 to 1.160
     - 1.665
     - 0.50 to 0.59
   * - fast
     - 0.737 to 0.811
     - 1.145
     - 0.33 to 0.41

Port budgets
------------

These are the specification's budgets for the functional mode. They hold at every corner. The block was
closed with 0.21 ns of setup uncertainty, 50 ps of hold uncertainty and 5% derates, all of them its own.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside the block, at most
     - outside the block, at least
     - assumed at the pin
   * - ``pilot_valid``, ``pilot_start``, ``pilot_gap``, ``pilot_i``, ``pilot_q`` (in)
     - west
     - ``core_clk``
     - 2.9 ns
     - 0
     - driven by ``sg13g2_buf_4``
   * - ``pilot_ready`` (out)
     - west
     - ``core_clk``
     - 2.9 ns
     - 0
     - 10 fF
   * - ``result_ready`` (in)
     - east
     - ``core_clk``
     - 3.6 ns
     - 0
     - driven by ``sg13g2_buf_4``
   * - ``result_valid``, ``result_kind``, ``result_block``, ``result_data`` (out)
     - east
     - ``core_clk``
     - 3.6 ns
     - 0
     - 30 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` (in)
     - north
     - ``apb_pclk``
     - 9.0 ns
     - 0
     - driven by ``sg13g2_buf_4``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - north
     - ``apb_pclk``
     - 9.0 ns
     - 0
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - north
     - ``core_clk``
     - 3.571 ns
     - 0
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - north
     - ``apb_pclk``
     - 10.0 ns
     - 0
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_en``, ``scan_mode``
     - north
     -
     - held at 0
     -
     - driven by ``sg13g2_buf_4``

In the shift mode every port has 10 ns of the 40 ns period outside the block, and at least 0. The resets are
covered under Resets.

Every budget counts from the clock edge as it reaches the block's registers on average, that is the
insertion delay in the clock table, and not from the edge at the block's clock pin. For an input, the top's
launching register, its clock-to-output and its wires must bring the signal to the pin at most the budget
after that reference edge, and must not change it before the reference edge. For an output, the block
presents the new value at the pin by the period less the budget after the reference edge, and changes it no
earlier than the reference edge. A capturing register at the top that is clocked later than the reference
needs that much delay on its path for hold. Outputs must see no more than the load in the table, wire
included, and inputs must be driven at least as hard as an ``sg13g2_buf_4``.

For example, if the matched filter's last register is clocked at the block's reference edge, its
clock-to-output and the wire to the west edge may take 2.9 ns at the slow corner. The block keeps the other
4.03 ns (7.142 - 2.9 - 0.21 ns) for its path to the port register.

The top should therefore clock the registers next to the block at the block's insertion delay after its
``core_clk`` pin, that is about 2.61 ns later than the pin at the slow corner, 1.67 ns at the typical and
1.15 ns at the fast (run G9). The Liberty models carry this as the minimum and maximum clock tree path of
each clock. A top that treats the block's clock pin as an ordinary sink sees large hold requirements at the
inputs. For example, run G12's slow models ask for 1.57 ns of hold on ``pilot_valid`` after ``core_clk`` at
the pin, with the sign-off's edges.

Resets
------

Each domain has an active-low reset that is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The top may assert and release either reset at any time. Inside the block
each reset is bounded by one period of its own clock and has no port budget, so the top only has to deliver
a clean level. The release needs the domain's clock to run. ``pilot_ready`` and ``result_valid`` are defined
from the first ``core_clk`` edge of a core reset, so ``core_clk`` must also run during the power-on reset.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - synchronized on
     - first transfer after the release
     - in test mode (``scan_mode`` = 1)
   * - ``core_rst_n``
     - ``core_clk``
     - ``pilot_ready`` goes high at the third ``core_clk`` edge after ``core_rst_n`` rises, so the first symbol
       can be accepted at the fourth
     - passed straight to the registers
   * - ``apb_presetn``
     - ``apb_pclk``
     - the bridge leaves reset at the second ``apb_pclk`` edge and starts no access before the sixth
     - passed straight to the registers

No port accepts a transfer while the logic behind it is in reset. A reset of one domain alone has the
following effect at the ports.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - port
     - ``core_rst_n`` alone
     - ``apb_presetn`` alone
   * - pilot
     - ``pilot_ready`` falls at the first ``core_clk`` edge after ``core_rst_n`` falls. A symbol accepted at
       that edge is cleared with the core's state.
     - unaffected
   * - result
     - ``result_valid`` falls at the first ``core_clk`` edge after ``core_rst_n`` falls, and the queue is
       cleared. A record taken at that edge is the whole record on offer. One not taken there is withdrawn
       without a transfer.
     - unaffected
   * - APB
     - Every access during the reset ends with ``apb_pslverr`` and has no effect, and so does an access that
       was waiting when it came. After the reset an access is served normally once the core has seen the
       request low.
     - ``apb_pready`` is low during the reset. An access that the core had copied but not served is dropped,
       and one it had served is not repeated.
   * - state
     - History, model, registers and counters are cleared. The weight SRAM keeps its contents, except a word
       being written in the cycle of the reset.
     - The core runs on and keeps every register.

Both ports change only at ``core_clk`` edges, also at a core reset, so the matched filter and the frame
demodulator keep their port budgets through it. A fall of ``core_rst_n`` inside the setup window of an edge
can be taken at that edge or at the next. The frame demodulator must accept ``result_valid`` falling at a core
reset. Software should read the
weights back after a core reset, since the response of a weight write around it does not tell whether the
write landed. Outside a core reset, an APB access completes only while ``core_clk`` runs, because every
register is served in the core domain. The interface specification (Resets) gives the full behaviour.

Scan
----

Scan is full, and no chain crosses between the clock domains.

.. list-table:: Scan, run G9
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, chains 0 to 6 on ``core_clk`` and chain 7 on ``apb_pclk``
   * - chain lengths (run G9)
     - 1,168 flops on chains 0 to 5, 1,166 on chain 6 and 91 on chain 7, 8,265 in all
   * - ``scan_en``
     - 1 to shift, when every scan flop takes its chain input. 0 in functional operation.
   * - ``scan_mode``
     - 1 throughout test. 0 in functional operation.
   * - shift rate
     - 25 MHz (40 ns) on both clocks
   * - one chain load (run G9)
     - 1,168 shift cycles, 46.7 us at 25 MHz
   * - resets while shifting
     - held high
   * - check of run G9
     - every chain shifts a pattern through on the final netlist (``make scan-shift``), and a chain cut at
       flop 584 of chain 3 fails

With ``scan_mode`` at 1 the clock gates are open, because each is an ``sg13g2_slgcp_1`` latch-based gate
with ``scan_mode`` on its test enable. The reset synchronizers then pass their ports straight through, so the
tester drives both resets directly during capture. The SRAMs are disabled whenever ``scan_mode`` is 1, so
their outputs keep whatever they last read, and the registers that capture them must be masked as unknown.

Power
-----

.. list-table:: Workload power at the typical corner, run G9
   :header-rows: 1

   * - figure
     - run G9
   * - total
     - 101.1 mW
   * - internal, switching, leakage
     - 79.1 mW, 22.0 mW, 0.02 mW
   * - clock network
     - 45.8 mW
   * - registers
     - 37.0 mW
   * - combinational logic
     - 9.5 mW
   * - SRAM macros
     - 8.8 mW
   * - supply current at 1.20 V
     - 84 mA

The figure is for the typical corner (1.20 V, 25 C) with the typical extraction. Its activity comes from the
testbench's workload run (``test=workload``, seed 1) over 856 us, about 119,900 ``core_clk`` cycles in run
G9's sign-off. That run offers 140 blocks of 36 symbols back to back at a block period of 760 core cycles, the
shortest period that the interface specification guarantees never to stall, after 518 configuration writes
over APB, and takes the 420 records. The activity was annotated on every pin of the routed netlist. It comes
from a simulation without cell delays, so glitch power is left out. A longer block period should give less,
since the gated units then idle for longer.

SRAM BIST and delay pins
------------------------

The SRAM wrappers tie the macros' test and delay pins, so nothing of them reaches the block's ports.

.. list-table:: SRAM pins tied in every wrapper
   :header-rows: 1

   * - macro pin
     - tied to
     - reason
   * - ``A_DLY``
     - 1
     - the recommended setting in the SRAM datasheet (Macro Interface Signal List)
   * - ``A_BIST_EN``
     - 0
     - the BIST path is not used
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     - the BIST path is not used
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
     - the BIST path is not used
   * - ``A_MEN``
     - the wrapper's enable, forced low while ``scan_mode`` is 1
     - the macros take no access in test

No memory BIST reaches the macros from the chip. The weight and phase SRAMs can be written and read back
over APB while no block sequence runs, so software can test those two. The four pilot-store banks cannot be
reached from APB, and only their parity errors are counted (ERR_PARITY).

Hand-off views
--------------

Every view is made from the same routed database, and the SPEF views are the sign-off's own extraction. The
kit's extraction rules are nominal only, so the slow and fast parasitics are the nominal extraction with its
capacitance scaled by 1.12 and 0.88. The views of each corner are written in a session of their own, because
with both corners loaded the fast model took the slow clock-to-output and would hide hold misses at the top.

.. list-table:: Hand-off views and where they hold
   :header-rows: 1

   * - view
     - valid at
     - use at the top
   * - GDS
     - every corner
     - merged into the chip's layout. It contains the kit's SRAM layouts and no metal fill.
   * - abstract LEF
     - every corner
     - placement and routing, with the outline, pins and obstructions described above
   * - netlist without physical cells
     - every corner
     - simulation, equivalence, and timing with the SPEF
   * - netlist with physical cells (fill cells and antenna diodes)
     - every corner
     - LVS and supply connections
   * - SPEF, slow
     - slow, 1.08 V, 125 C
     - setup, with the slow cell libraries
   * - SPEF, typical
     - typical, 1.20 V, 25 C
     - power and IR drop
   * - SPEF, fast
     - fast, 1.32 V, -40 C
     - hold, with the fast cell libraries
   * - Liberty models, slow, early and late
     - slow, 1.08 V, 125 C, functional mode only
     - the minimum and maximum library of the slow corner
   * - Liberty models, fast, early and late
     - fast, 1.32 V, -40 C (the SRAMs' fast views are at -55 C), functional mode only
     - the minimum and maximum library of the fast corner
   * - SDC, ``func`` and ``shift``, one for each of the three corners
     - its own mode and corner
     - timing the block alone from its netlist and SPEF, one corner a session
   * - ``marfik_cpi.arrival.csv``
     - every mode and corner
     - the mean arrival of each clock and the reference pin that the port budgets count from

Each model corner comes as two Liberty files, which the top reads as the minimum and the maximum library of
that corner, for example

::

    read_liberty -corner slow -min marfik_cpi.slow_1p08V_125C.early.lib
    read_liberty -corner slow -max marfik_cpi.slow_1p08V_125C.late.lib

Both files carry the same setup and hold arcs. The late file carries the latest clock-to-output of each output
and the early file the earliest. One file cannot carry both, because OpenSTA keeps one clock-to-output arc for
each pin and clock and ignores a second one of the same type, so its hold analysis would see the late arc.

Every arc is the block's own derated timing as the sign-off times it: the signed-off extraction, 5% early and
late derates on cells and nets, and port delays of zero against the clock edge at the block's clock pin.
OpenSTA's ``write_timing_model`` cannot give this. Run G10 is a rebuild of release 1.1's commit, and on its
routed database before the ECO stage, at the slow corner, ``write_timing_model`` wrote the same file, byte for byte, with the SDC's derates and
with derates of 1.0, and both ask for 0.786 ns of hold at ``pilot_gap[15]``, the figure without derates. So
``make handoff`` takes only the cell, its pins and the clock tree paths from that file, and writes every port
arc again from derated static timing of the routed block (``flow/handoff.tcl``, which says so in each file's
first line).

The derates move the arcs a long way. In run G12 the hold arc at ``pilot_gap[15]`` is 0.981 ns at the slow
corner, 195 ps more than without derates, and 0.571 ns at the fast corner (80 ps more). The earliest change
of ``pilot_ready`` comes 195 ps (slow) and 81 ps (fast) before its clock-to-output without derates, and its
latest as much after. The largest move of a setup arc is 263 ps at the slow corner (``pilot_valid``).

Uncertainty is not in the models. The top applies its own, and the block was closed with 0.21 ns for setup
and 50 ps for hold. The top also applies its own OCV to its own cells and wires. The block's OCV is already in
the arcs, so a derate that reaches the block's instance counts it a second time. That is pessimistic and
safe, and ``set_timing_derate -early 1.0 -late 1.0 -cell_delay`` on the instance avoids it.

The arcs are tables over the edges at the pins: the clock pin's transition for every arc, the data pin's for
setup and hold, and the load for clock-to-output. Each input is measured at a quarter, half, once and twice
the edge that the sign-off's driver, an ``sg13g2_buf_4``, gives at that pin, so the top's own edge picks the
arc and the sign-off's edge is a point of every table. The edge at the clock pin matters, because the pin
drives 0.18 pF. The sign-off's driver gives ``core_clk`` a 292 ps edge at the slow corner and 87 ps at the
fast, and at the slow corner a 73 ps edge brings the earliest change of ``pilot_ready`` forward by 81 ps
(3.818 against 3.899 ns at 10 fF, run G10). Outside the measured edges the timer extrapolates, so a top whose
edges lie outside a quarter to twice the sign-off's should time the block from its netlist and SPEF instead.
The load points start at the output pin's own capacitance, which is the block's port net and which a timer
counts into the load. The clock tree paths of each clock pin are ``write_timing_model``'s own, without
derates.

The stand-alone SDCs come one for each mode and corner, ``marfik_cpi.<mode>.<corner>.sdc``, and each is exact
at its own corner only. The port budgets count from the register clock pin nearest the mean arrival at that
corner, found by the same ``at_mean_arrival`` that the sign-off's session for the corner calls. Run G9's one
SDC a mode kept the slow corner's pin at every corner, and at the fast corner that pin arrived 12 ps after the
mean.

.. list-table:: Mean arrival and reference pin of each stand-alone SDC, run G17, both modes
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - reference pin from the mean (ps)
   * - ``core_clk``
     - slow
     - 2.5196
     - -0.061
   * - ``core_clk``
     - typical
     - 1.5988
     - +0.001
   * - ``core_clk``
     - fast
     - 1.0928
     - +0.004
   * - ``apb_pclk``
     - slow
     - 0.4394
     - -0.003
   * - ``apb_pclk``
     - typical
     - 0.2788
     - +0.009
   * - ``apb_pclk``
     - fast
     - 0.1896
     - +0.033

``make check-views`` checks the views against each other and against the routed block. It times the block
again at the slow and fast corners as a model states it, with the sign-off's edges at the inputs, and fails on
any arc that is optimistic by more than 1 ps: a setup, hold or late clock-to-output arc below that timing, or
an early clock-to-output arc above it. It also fails when a stand-alone SDC counts from any other pin than the
register nearest the mean arrival at its corner. Given the fast SDC with the slow corner's pin, as G9's one
file had it, it failed on that pin, which in run G10 arrives 19.8 ps before the mean at the fast corner.
Pessimism below is the model's margin over the timing.

.. list-table:: Model arcs against derated static timing, run G17
   :header-rows: 1

   * - corner
     - arcs
     - compared
     - least pessimism
     - most pessimism
   * - slow
     - early (hold, early clock-to-output)
     - 668
     - -0.00 ps
     - +0.01 ps
   * - slow
     - late (setup, late clock-to-output)
     - 676
     - -0.00 ps
     - +0.01 ps
   * - fast
     - early (hold, early clock-to-output)
     - 668
     - -0.00 ps
     - +0.01 ps
   * - fast
     - late (setup, late clock-to-output)
     - 676
     - -0.00 ps
     - +0.01 ps

The arcs agree with that timing to the rounding of their five digits, which ``make handoff`` rounds outwards.
In a copy with ``pilot_ready``'s early clock-to-output at the fast corner moved 50 ps late and
``pilot_i[0]``'s setup at the slow corner moved 50 ps early, the check fails on exactly those four arcs (both
edges of each), as it must. Read by OpenSTA as a top reads them, with both models of a corner as its minimum
and maximum library and the block as one instance, the models of run G10 (before its ECO stage) gave every
port arc within 0.014 ps of the same timing. That was a run of its own, which the check does not repeat, and it
was not repeated on G12. The models have no arc at
``apb_paddr[1:0]``, which reach no register in the block.

For run G17 the views were written by ``make handoff`` from the signed-off routed database and its sign-off
extraction, and ``make check-views`` passed, and failed on the spoiled models on the same four arcs, in the
same build (as for run G12). On G10's
database before its ECO stage, the constraints that the sign-off's timing read at every mode and corner named
the same reference pins as the stand-alone SDCs. That comparison was not repeated on G12 or G17, where the check's
own rule on the reference pins passed.

The Liberty models carry timing only, so the top's power analysis takes the block's own figure or its netlist
with the typical SPEF. There is no typical Liberty model and no model of the shift mode. Timing in the shift
mode at the top uses the netlist, the SPEF and the ``shift`` constraints.

Not judged
----------

Run G9 is signed off. Its sign-off ended in SIGNOFF PASS with 29 checks passed and none failed, setup
(+0.417 ns) and hold (+0.030 ns) among them. The following were judged by no check on run G9. Run G17, release
1.3, ended in SIGNOFF PASS with 29 checks passed (setup +0.478 ns, hold +0.040 ns) under the same sign-off
configuration, which has not changed since G9, so none of them was judged on G17 either:

- metal density, and the block's GDS contains no fill
- the inside of the kit's SRAM macros, which DRC and LVS take as black boxes
- the join of the chip's grid to the TopMetal2 straps, since the IR analysis puts ideal supplies at the strap
  ends, and dynamic IR drop and electromigration
- scan capture, since no capture mode is constrained and no test patterns or fault coverage were made
- the scan path in equivalence, which compares only with ``scan_en`` and ``scan_mode`` at 0, and clock-domain
  crossings in the shift mode
- power at the slow and fast corners, for other workloads, and glitch power
- the hand-off timing models at edges other than the sign-off's, where they are interpolated between the
  measured points, and their clock tree paths
- the kit's extra DRC rules, which the sign-off leaves out for a block of over 10,000 cells
