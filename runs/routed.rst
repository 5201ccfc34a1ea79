Routed runs G0 and G1
=====================

Both runs take the RTL of ``aaec618`` through the clock tree and global routing at 8 threads.

G0 (first floorplan) stopped at global routing. The router ended its extra iterations with an overflow of
3,882, mostly vertical, all in the east column between x = 1,600 and 2,350 um. The weight and phase SRAMs
then stood at the edges of the middle band, so the logic north of the weight SRAM and south of the phase
SRAM could leave its pocket only round the SRAMs' west end, since only Metal5 (east-west) crosses a macro.
The fix moved both SRAMs onto the core edges with their pins still facing the estimator (``flow/floorplan.py``).

G1 (commit ``f697e6b``) routed with no overflow and no router violation after four iterations of detailed
routing, 505 antenna diodes in all. The SRAM clock hook-up of that commit left lane 0's bank 0.02 ns late and
lane 3's 1.15 ns early against the register mean of 2.44 ns (``4_sram_clock.rpt``), so the next commit
measures the candidate nets before choosing (0.62 to 0.77 ns ahead on G1's tree).

Full sign-off of G1 (``signoff run signoff/marfik_cpi.toml -j 10``, 95 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - G0
     - G1
   * - stage reached
     - global route, failed
     - GDS, full sign-off
   * - global-route overflow
     - 3,882
     - 0
   * - setup WNS func slow / shift slow (ns)
     - +0.53 at the tree (estimate)
     - +0.261 / +26.18
   * - hold WNS func fast / shift fast (ns)
     -
     - +0.018 / +0.018
   * - router violations, DRC, LVS
     -
     - 0, pass, pass
   * - power (workload), IR drop
     -
     - 98.6 mW, within 3%
   * - cells (synthesized, sign-off count)
     -
     - 151,450

Sign-off result: every timing, layout, DRC, LVS, gate-level, equivalence, mutant and coverage check passes.
Open: electrical (292 slew misses at slow on the ``scan_mode`` net into the clock gates and the SRAM
enables, three SRAM data outputs above 64 fF, the ``apb_pclk`` root buffer at fanout 16), crossings and
structure (configuration entries added after the run, not yet run), and the record row.

Own checks on G1: scan shift passes on ``6_final.v`` (chains 0 to 5 of 1,156 flops, chain 6 of 1,154,
chain 7 of 91); the four-state simulation passes on ``6_final.v``; stage slack passes (worst 1% mean,
synthesis -0.62, placement +0.03, clock tree +0.19, global route -0.05 ns from sign-off's 0.428 ns); layer RC
fails (capacitance -27.0% on Metal2, -6.2% on Metal3, +50.9% on Metal5, resistance within 1.7%).
Not run: the hand-off views (``flow/handoff.tcl`` is written but was not run).
