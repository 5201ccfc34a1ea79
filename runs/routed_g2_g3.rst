Routed runs G2 and G3
=====================

Both runs go from synthesis to GDS at 8 threads with the floorplan of G1.

G2 (commit ``936102e``, RTL ``aaec618``) took the fixes for G1's electrical misses. The flow now leaves
``scan_mode`` free, because a net held constant by case analysis is never buffered, and G1's ``scan_mode``
net had reached every clock gate and SRAM enable with a 3.44 ns slew. Repair keeps 20% from Liberty's slew
and load limits (``SLEW_MARGIN`` and ``CAP_MARGIN``), a clock net above 8 loads is split after the tree
(G1's ``apb_pclk`` root had 16), and the layer RC table holds the occupancies fitted on G1. The layer RC
correlation passes on G2, within 3.2% on every layer.

G2's sign-off left two misses. Twenty-two SRAM data inputs still had slews up to 0.788 ns at the slow corner
(limit 0.595 ns), each driven by an ``sg13g2_buf_1`` that repair had placed about 300 um away, and one
model-bus buffer drove 317 fF (limit 300 fF). Routed, these wires read about 1.6 times the estimate that
repair used. Two registers that the tree builder had left on a trunk net reached 222 ps of clock slew at the
typical corner (limit 150 ps)::

    fail slew/func/slow_1p08V_125C: 22 pins over; worst g_lane[3].u_lane.u_bank.u_macro/A_DIN[28] 0.7876 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place20729/X 317 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 221.7 ps (at most 150), u_writer.bus_i[7]$_DFFE_PN0P_/CLK; 2 of 8181 pins over

Two changes went into G3. While G2 ran, a sweep of dropped-block lengths found that a start symbol offered
right behind a block of 5 or 6 symbols overflowed lane 0's two-entry input queue and left the sequencer in
the live state for good, so the lane queue now has three entries (specification, RTL freeze). After the
tree, every register on a trunk net gets a buffer of its own near it (51 registers behind 45 buffers in
G3). G3 restarted from the clock tree once that fix was in.

G2's function checks (mutants, gate-level simulation, RTL against netlist) do not stand for G2. The RTL and
the bench changed in the work tree while that sign-off ran, so they compared the new bench and RTL with
G2's netlist. Its layout, timing and electrical results are G2's own.

G3 (commit ``1667535``, with the bench of ``e29903b``) routed with no global-route overflow and no router
violation, and 189 antenna diodes. Its full sign-off (``signoff run signoff/marfik_cpi.toml -j 12 --record``,
75 minutes, DRC the longest at 4,518 s) passes every check but two::

    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.076308 ns (at least 0), u_regs.addr_copy[7]$_DFFE_PP_/Q to u_ls.u_phase_ram.wdata_q[19]$_DFFE_PP_/D; 1 of 17209 endpoints miss
    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 18 pins over; worst g_lane[1].u_lane.u_bank.u_macro/A_DIN[40] 0.7979 ns (at most 0.5952)
    SIGNOFF FAIL marfik_cpi (not signed off): 27 passed; failed: slack; open: electrical

The setup miss is one path from an APB address copy into the phase SRAM's write data. Its last stages are
an ``sg13g2_a21oi_1`` driving 86 fF with a 1.12 ns slew, a stage the clock-tree repair saw with margin on
estimated wires. The slew misses are the same class as in G2, SRAM data inputs driven by ``sg13g2_buf_1``
from about 300 um. Both need work on the routed database (an ECO stage that upsizes and re-routes), or
tighter slew targets on the SRAM inputs before routing. Neither was tried in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - G1
     - G2
     - G3
   * - setup WNS func slow (ns)
     - +0.261
     - +0.104
     - -0.076 (one endpoint)
   * - setup WNS shift slow (ns)
     - +26.18
     - +26.11
     - +26.00
   * - hold WNS, worst of both modes, fast (ns)
     - +0.018
     - +0.039
     - +0.021
   * - slew misses at slow
     - 292
     - 22
     - 18
   * - load misses
     - 3
     - 1
     - 0
   * - register clock slew at typical (ps)
     - pass
     - 221.7
     - 46.6
   * - clock root fanout above 8
     - 1
     - 0
     - 0
   * - overflow, router violations, DRC
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - utilization after routing, power, IR drop
     -
     - 62.8%, 98.4 mW, 0.66%
     - 63.9%, 100.9 mW, 0.68% (8.2 mV)
   * - layer RC against OpenRCX, worst layer
     - fail, Metal5 C +50.9%
     - pass, Metal5 C +3.2%
     - pass, Metal4 C -2.5%

Clock tree of G3 at the slow corner, from ``scripts/clock_tree_report.tcl`` on ``6_final.odb`` with the
flow's extraction: the six SRAM clock pins arrive at 1.70 to 1.87 ns against 2.73 ns for the registers of
the ``core_clk`` ports, the port registers span 2.52 to 2.84 ns, and the 83 ``apb_pclk`` registers sit within
5 ps of each other at 0.45 ns. Sign-off gives a core-clock latency of 2.59 ns, a skew of 0.345 ns and a
port skew of 0.185 ns.

Own checks on G3, each also run on a spoiled input where it must fail: scan shift passes through all 8
chains (7 of 1,166 to 1,168 flops, chain 7 of 91, 8,265 flops) and fails on a cut in chain 3; the four-state
simulation passes on ``6_final.v`` and fails with the core reset left released; the layer RC table is within
2.5% of OpenRCX on every layer (``runs/layer_rc_g3.csv``) and fails with the table scaled by 1.2; stage slack
passes on every stage (``runs/stage_slack_g3.csv``, the Stage margins document) and fails with margins of
1 ps. The hand-off views (abstract LEF and a timing model at each corner, one session a corner) were written
from G3 by ``flow/handoff.tcl``; the fast model's clock-to-output on ``result_valid`` is 1.48 ns against
3.36 ns in the slow one. They are not judged by any check.
