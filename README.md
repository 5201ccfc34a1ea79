# Marfik-CPI

Marfik-CPI is a Doppler-rate-compensated coherent pilot integrator for a LEO DVB-S2X VL-SNR terminal
demodulator, one instance per demodulated carrier. It dechirps each 36-symbol pilot block under a
second-order phase model (phase, frequency and Doppler rate), turns the block sum into a phase with a
vectoring CORDIC, and refines the model by a least-squares fit over the last 56 blocks, which it keeps in
SRAM and dechirps again after every block. It is one flat block, `marfik_cpi`, on IHP SG13G2 at 140 MHz.

<img src="runs/routed.png" alt="routed layout of run G9" width="480">

**Status: signed off.** Run G9 (RTL `8a88d81`, flow `311c187`, pending list `a434bb3`), built by one `make
signoff` on a clean checkout, ends in `SIGNOFF PASS marfik_cpi: 29 passed`, and every one of our own checks
passes and fails on its spoiled input (`runs/closure.rst`). Setup is +0.417 ns and hold +0.030 ns, with no
slew, load or fanout miss, no router violation, no DRC marker and no antenna miss. `signoff/pending` holds
no item.

Run G7 had failed on one SRAM output load (lane 1's `A_DOUT[31]`, 64.45 fF against the macro's 64 fF), since
the resizer does not repair a net that a macro drives. Every loaded SRAM data output now drives a buffer at
the pin edge, and the worst SRAM output load of G9 is 13.46 fF. The layout picture is G9's.

Known weaknesses: five bench mutants survive on G9's sign-off, which the sign-off's mutant bar accepts (93.3%
caught). Three of them (5, 91 and 106) hold a lane's clock gate open, which changes power and no port. `make
lane-clock` fails on each of them, because it checks every lane's clock against the specification in every
bench run on the RTL, but the testbench that sign-off runs sees only the ports. The other two (25 and 105)
change nothing in any cycle that the design can reach (design review R18 and R19). The ECO stage reroutes the
whole block in each round. What no check judged is listed in the integration notes.

## Targets and measured results

Every figure is from run G9 (RTL `8a88d81`, flow `311c187`), built and judged by one `make signoff` on a
clean checkout, unless the source column says otherwise.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 140 MHz (7.142 ns), setup uncertainty 0.21 ns | +0.417 ns, func mode | run G9 sign-off |
| hold, every corner | 50 ps uncertainty, no miss | +0.030 ns, worst of both modes at the fast corner (+0.099 typical, +0.177 slow) | run G9 sign-off |
| APB clock | 50 MHz, 9 ns of the period outside | no APB path fails | run G9 sign-off |
| scan shift | 25 MHz, both clocks | 8 chains (1,166 to 1,168 flops, and 91) shift a pattern on the final netlist | run G9 |
| SRAM clock lead (review R7) | about 0.7 ns ahead of the registers | 0.68 to 0.74 ns at the clock tree | run G9, `4_sram_clock.rpt` |
| slew, load and fanout | Liberty and SDC limits, fanout 8 | no miss; worst load 13.46 fF of 64 (lane 1's `A_DOUT[18]`), worst slew 2.148 of 2.507 ns, fanout 8 of 8 | run G9 sign-off |
| antenna ratio | the kit's rules | no net over | run G9 sign-off |
| live update | at most 24 core cycles | 24 cycles | bench `test=workload`, run G9 sign-off |
| pass time | 2016 / LANES cycles | 504 cycles at 4 lanes | bench `test=workload`, run G9 sign-off |
| outline | 2:1, long side east-west, at most 2,790,000 um2 | 2358.72 x 1179.36 um (2,781,780 um2) | run G9 |
| starting utilization | 53% | 53% at the floorplan, 64.4% after routing | run G9 |
| pin sides | pilot west, results east, APB and scan north | floorplan check passes | run G9 |
| routing layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | no overflow, no router violation and no DRC marker | run G9 sign-off |
| static IR drop | within 3% per rail | 0.68% | run G9 sign-off |
| power | (workload) | 101.1 mW | run G9 sign-off |
| layer RC against OpenRCX | within 5% per layer on this block | within 1.6% on Metal2 to Metal5 and their vias | run G9, `runs/layer_rc_g9.csv` |
| stage slack against sign-off | each stage within its margin | synthesis -0.860 (0.90), placement -0.513 (0.60), clock tree -0.009 (0.40), global route -0.487 ns (0.60) | run G9, `runs/stage_slack_g9.csv` |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | run G9 sign-off |
| size | about 31,000 instances (estimate) | 154,842 synthesized cells with buffers; 8,265 flops and 87,608 placed cells | run G9 sign-off |
| CI time | about 20 minutes | 8 min 43 s for `.ci/run` on a clean clone at `a434bb3` with an empty HOME (7 min 45 s at `a031135`) | `.ci/run`, 15-core machine |

## Release 1.1

Release 1.1 is run G9 (`runs/release.rst`), signed off by `make signoff` and by `signoff run --release`
(`SIGNOFF PASS marfik_cpi: 30 passed`). Release 1.0 was run G4, which was not signed off. The chip team's
notes are in `doc/integration.rst`. `make handoff` writes the views into `build/handoff` (GDS, abstract LEF,
netlists, SPEF at three corners, an SDC a mode and corner, and an early and a late timing model at the slow
and fast corners), and `make check-views` checks them against each other and the routed block. The check of
that time passed on G9. The present one, with derated early and late models, passes on the routed database of
run G10 before its ECO stage, and fails on the spoiled models (integration notes, Hand-off views).

Our own checks stand in where `signoff` judges nothing: scan shift through every chain, a four-state
simulation of the final netlist, a clock-tree report, the layer RC and stage-slack correlations, the lane
density and the area and power account (`runs/area_power.rst`). Each fails once on a spoiled input.

## Using the repository

The test command, which CI runs, is

    make test

It checks that the committed test cases are what the reference model gives and runs the lane clock check, then
runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks beside the flow through
global placement with its constraint, grid and floorplan checks (7 and 8 of the machine's 15 cores), and then
runs `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make signoff` | the flow from RTL to GDS with its ECO stage, the full `signoff run --record`, then our own checks |
| `make own-checks` | scan-shift simulation, four-state simulation, clock-tree report, layer RC and stage-slack correlation, lane density, area and power account; each check of ours also runs once on a spoiled input, where it must fail |
| `make area-power` | standard cells, area, wire and workload power by unit and purpose (`runs/area_power.rst`), on the sign-off's layout with its extraction and activity; `RUN=name` names the run in the table |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, the signed-off SPEF at each corner, a stand-alone SDC a mode and corner, and early and late timing models from derated timing at the slow and fast corners, in `build/handoff` |
| `make check-views` | the hand-off views against each other and derated static timing of the routed block; spoiled models must fail |
| `make tech-setup` | the cell list, layer RC table and stage margins from the kit and the committed run tables |
| `make flow-place`, `make flow-route`, `make flow-final` | the flow to a stage in `build/flow`; each stage runs again only when the content of its inputs changes |
| `make cases`, `make bench` | regenerate `tests/cases/` from the model; run the bench |
| `make lane-clock` | every bench run on the RTL with each lane's gated clock counted against the specification's running and stopped edges; a design with one lane's gate held open must fail |

Tools: the installed `signoff` command, which the project needs and whose `SIGNOFF PASS` alone is sign-off,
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
| `flow/` | ORFS configuration, Tcl hooks, the ECO stage, the Python floorplan and the hand-off rules |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review, stage margins |
| `runs/` | run table, run records, correlation tables and layout pictures |
