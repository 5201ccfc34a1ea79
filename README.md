# Marfik-CPI

Marfik-CPI is a Doppler-rate-compensated coherent pilot integrator for a LEO DVB-S2X VL-SNR terminal
demodulator, one instance per demodulated carrier. It dechirps each 36-symbol pilot block under a
second-order phase model (phase, frequency and Doppler rate), turns the block sum into a phase with a
vectoring CORDIC, and refines the model by a least-squares fit over the last 56 blocks, which it keeps in
SRAM and dechirps again after every block. It is one flat block, `marfik_cpi`, on IHP SG13G2 at 140 MHz.

<img src="runs/routed.png" alt="routed layout of run G4" width="480">

**Status: not signed off.** Run G4 (RTL `8a88d81`, flow `c583fff`; `runs/closure.rst`), built and judged by
one `make signoff` on a clean checkout, ends in `SIGNOFF FAIL`. 24 checks pass, among them hold in both modes
at every corner (+0.018 ns), LVS, IR drop, clocks, crossings, gate-level simulation, equivalence, mutants,
coverage and the electrical limits, where G3's 18 SRAM data-input slew misses are closed. Four classes
remain (setup, routing, DRC and antennas), each a row in `signoff/pending`:

- Setup misses by 0.259 ns on 3 of 17,209 endpoints, from the APB address copy into the weight SRAM's write
  registers. The ECO stage's first round had them at +0.280 ns, and its second round put a weak fanout
  buffer into them.
- The ECO stage wrote its database after an extraction, which drops the router's patches, so sign-off's
  routing check finds 19,450 misses and its DRC 81,291, nearly all minimum area on Metal2 to Metal4. The
  stage has been corrected (extraction in a session of its own) but not yet rerun.
- Two nets that the ECO rerouted break the antenna ratio (279.8 and 551.3, at most 200).

Our own checks on G4 pass, and each fails on its spoiled input: scan shift through all 8 chains (a cut chain fails), the four-state simulation (fails with the reset left released), the clock-tree report, the layer RC table within 4.6% of OpenRCX per layer (fails scaled by 1.2) and stage slack within every stage's margin (fails at 1 ps margins); `make lane-density` reports the lanes for review R5.

## Targets and measured results

Every figure is from run G4 (RTL `8a88d81`, flow `c583fff`), built and judged by one `make signoff`
on a clean checkout (`runs/release.rst`), unless the source column says otherwise.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 140 MHz (7.142 ns), setup uncertainty 0.21 ns | -0.259 ns on 3 of 17,209 endpoints, func mode (open); +0.280 ns after the ECO's first round | run G4 sign-off; `5_4_eco.rpt` |
| hold, every corner | 50 ps uncertainty, no miss | +0.018 ns, worst of both modes at the fast corner (+0.177 ns at slow) | run G4 sign-off |
| APB clock | 50 MHz, 9 ns of the period outside | no APB path fails | run G4 sign-off |
| scan shift | 25 MHz, both clocks | +26.17 ns setup at slow; 8 chains (1,166 to 1,168 flops, and 91) shift a pattern on the final netlist | run G4 |
| port budgets | 2.9 ns pilot (west), 3.6 ns result (east), 9 ns APB | met; port registers 0.145 ns from the mean arrival | run G4 sign-off |
| SRAM clock lead (review R7) | about 0.7 ns ahead of the registers | 0.68 to 0.74 ns at the clock tree | run G4, `4_sram_clock.rpt` |
| clock-pin slew | 150 ps at typical | 42.8 ps | run G4 sign-off |
| slew, load and fanout | Liberty and SDC limits, fanout 8 | no miss; worst SRAM input at 0.167 ns against 0.595 ns | run G4 sign-off |
| antenna ratio | the kit's rules | 2 nets over (open) | run G4 sign-off |
| live update | at most 24 core cycles | 24 cycles | bench `test=workload`, run G4 sign-off |
| pass time | 2016 / LANES cycles | 504 cycles at 4 lanes | bench `test=workload`, run G4 sign-off |
| outline | 2:1, long side east-west, at most 2,790,000 um2 | 2358.72 x 1179.36 um (2,781,780 um2) | run G4 |
| starting utilization | 53% | 53% at the floorplan, 64.4% after routing | run G4 |
| pin sides | pilot west, results east, APB and scan north | floorplan check passes | run G4 |
| routing layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | no overflow and no router violation before the ECO stage; after it, 19,450 routing and 81,291 DRC misses (open) | run G4 |
| static IR drop | within 3% per rail | 0.70% (8.4 mV) | run G4 sign-off |
| power | (workload) | 101.5 mW | run G4 sign-off |
| layer RC against OpenRCX | within 5% per layer on this block | within 4.6% on Metal2 to Metal5 (worst Metal4 C -4.5%) | run G4, `runs/layer_rc_g4.csv` |
| stage slack against sign-off | each stage within its margin | every stage within its margin: synthesis -0.683 (0.85), placement -0.388 (0.50), clock tree +0.150 (0.40), global route -0.283 ns (0.60) | run G4, `runs/stage_slack_g4.csv` |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | run G4 sign-off |
| size | about 31,000 instances (estimate) | 154,842 synthesized cells with buffers; 8,265 flops and 87,454 placed cells | run G4 sign-off |

## Release 1.0

Release 1.0 is commit the commit that carries this section, with run G4's layout and hand-off views (`runs/release.rst`). It is not
signed off: `signoff run signoff/marfik_cpi.toml --release` on G4's build ends with
`SIGNOFF FAIL marfik_cpi (not signed off): 24 passed; failed: routing, antenna, drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults`, and every row of `signoff/pending` stays open. The release run's own pending list was still G3's, so it also fails `electrical` (a stale row) and `record` (G3's figures); `make signoff` then wrote G4's figures to `runs/signoff.csv`. The chip team's notes are in
`doc/integration.rst`. `make handoff` writes the views into `build/handoff` (GDS, abstract LEF, netlists,
SPEF at three corners, an SDC a mode and a timing model a corner), and `make check-views` checks them
against each other and the routed block; on G4 it passes (worst clock-to-output difference -11.4 ps against 15 ps) and fails on the spoiled model.

Our own checks stand in where `signoff` judges nothing: scan shift through every chain, a four-state
simulation of the final netlist, a clock-tree report, the layer RC and stage-slack correlations and the lane
density. Each fails once on a spoiled input.

## Using the repository

The test command, which CI runs, is

    make test

It checks that the committed test cases are what the reference model gives, runs the sign-off command's
`lock`, `design`, `bench`, `mutants` and `coverage` checks beside the flow through global placement with its
constraint, grid and floorplan checks (7 and 8 of the machine's 15 cores), and then runs `signoff run
--early` on the placed database.

| target | what it does |
|---|---|
| `make signoff` | the flow from RTL to GDS with its ECO stage, the full `signoff run --record`, then our own checks |
| `make own-checks` | scan-shift simulation, four-state simulation, clock-tree report, layer RC and stage-slack correlation, lane density; each check of ours also runs once on a spoiled input, where it must fail |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, the signed-off SPEF at each corner, a stand-alone SDC a mode and a timing model a corner, in `build/handoff` |
| `make check-views` | the hand-off views against each other and static timing of the routed block; a spoiled model must fail |
| `make tech-setup` | the cell list, layer RC table and stage margins from the kit and the committed run tables |
| `make flow-place`, `make flow-route`, `make flow-final` | the flow to a stage in `build/flow`; each stage runs again only when the content of its inputs changes |
| `make cases`, `make bench` | regenerate `tests/cases/` from the model; run the bench |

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
