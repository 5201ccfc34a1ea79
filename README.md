# Marfik-CPI

Marfik-CPI is a Doppler-rate-compensated coherent pilot integrator for a LEO DVB-S2X VL-SNR terminal
demodulator, one instance per demodulated carrier. It dechirps each 36-symbol pilot block under a
second-order phase model (phase, frequency and Doppler rate), turns the block sum into a phase with a
vectoring CORDIC, and refines the model by a least-squares fit over the last 56 blocks, which it keeps in
SRAM and dechirps again after every block. It is one flat block, `marfik_cpi`, on IHP SG13G2 at 140 MHz.

![routed layout](runs/routed.png)

**Status: not signed off.** Run G3 (RTL `077f34e`, flow `1667535`, `runs/routed_g2_g3.rst`) is routed and
streamed, and its full `signoff run` passes 27 checks, among them hold in both modes at every corner
(+0.021 ns), DRC, LVS, IR drop, antennas, routing, clocks, crossings, gate-level simulation, equivalence,
mutants and coverage. Two remain open: setup misses by 0.076 ns on one endpoint (an APB address copy into
the phase SRAM's write data), and 18 SRAM data inputs exceed the slew limit at the slow corner (0.798 ns
against 0.595 ns). Our own checks pass on G3: scan shift, four-state simulation, layer RC and stage slack.
Every open item is a row in `signoff/pending`.

The RTL is frozen (specification, RTL freeze). Its last change gave the lane input queue a third entry,
after a sweep of dropped blocks in the bench showed lane 0's queue overflowing.

## Targets and measured results

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 140 MHz (7.142 ns), setup uncertainty 0.21 ns | -0.076 ns on one of 17,209 endpoints, func mode (open) | run G3 sign-off |
| hold, every corner | 50 ps uncertainty, no miss | +0.021 ns, worst of both modes at the fast corner | run G3 sign-off |
| APB clock | 50 MHz, 9 ns of the period outside | no APB path fails | run G3 sign-off |
| scan shift | 25 MHz, both clocks | +26.00 ns setup at slow; 8 chains shift a pattern on the final netlist | run G3 |
| port budgets | 2.9 ns pilot (west), 3.6 ns result (east), 9 ns APB | met; port registers 0.185 ns from the mean arrival | run G3 sign-off |
| SRAM clock lead (review R7) | about 0.7 ns ahead of the registers | 0.62 to 0.78 ns at the clock tree | run G3, `4_sram_clock.rpt` |
| clock-pin slew | 150 ps at typical | 46.6 ps | run G3 sign-off |
| slew, load and fanout | Liberty and SDC limits, fanout 8 | 18 slew misses on SRAM data inputs (open) | run G3 sign-off |
| live update | at most 24 core cycles | 24 cycles | bench `test=workload` |
| pass time | 2016 / LANES cycles | 504 cycles at 4 lanes | bench `test=workload` |
| outline | 2:1, long side east-west | 2358.72 x 1179.36 um | run G3 |
| starting utilization | 53% | 53% at the floorplan, 63.9% after routing | run G3 |
| pin sides | pilot west, results east, APB and scan north | floorplan check passes | run G3 |
| routing layers | signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | routed, no overflow, no router violation, DRC clean | run G3 |
| static IR drop | within 3% per rail | 0.68% (8.2 mV) | run G3 sign-off |
| power | (workload) | 100.9 mW | run G3 sign-off |
| layer RC against OpenRCX | within 5% per layer on this block | within 2.5% on Metal2 to Metal5 | run G3, `runs/layer_rc_g3.csv` |
| stage slack against sign-off | within each stage's margin | every stage within its margin | run G3, `runs/stage_slack_g3.csv` |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | run G3 sign-off |
| size | about 31,000 instances (estimate) | 73,279 synthesized cells without buffers (run P5); 8,265 flops and 86,137 placed cells in G3 | runs P5 and G3 |

## Using the repository

The test command, which CI runs, is

    make test

It checks that the committed test cases are what the reference model gives, runs the sign-off command's
`lock`, `design`, `bench`, `mutants` and `coverage` checks, runs the flow through global placement with its constraint,
grid and floorplan checks, and runs `signoff run --early` on the placed database.

Other targets: `make cases` (regenerate `tests/cases/` from the model), `make bench`, `make flow-place`
(synthesis to detailed placement in `build/flow`), `make flow-final` (to GDS), `make handoff` (abstract LEF,
a timing model for each corner, GDS, netlist, parasitics and constraints in `build/handoff`).

`make signoff` rebuilds the block from the RTL to GDS, runs the full `signoff run`, and then our own checks
(`make own-checks`): the scan-shift simulation, the four-state simulation, the clock-tree report, the layer
RC correlation and the stage-slack correlation. Each check of ours also runs once on a spoiled input, where
it must fail. The target fails if any step does. It takes about three hours at 8 threads. For run G3 the
flow ran through `make flow-final`, but the sign-off, our own checks and the hand-off views were run as the
same commands one by one, not through `make signoff` and `make handoff`; neither target has yet run from a
clean checkout.

Tools: the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cpi_pkg.sv` holds `LANES` and the formats |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model, the weight generator and the case generator |
| `tests/cases/` | generated test cases (stimulus, register set-up, expected records) |
| `constraints/` | SDC by mode (`func`, `shift`) and by interface |
| `tech/` | the technology set-up script, cell list, layer RC table and stage margins |
| `flow/` | ORFS configuration, Tcl hooks and the Python floorplan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review, stage margins |
| `runs/` | run table, run records and layout pictures |
