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
