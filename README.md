# Marfik-CPI

Marfik-CPI is a Doppler-rate-compensated coherent pilot integrator for a LEO DVB-S2X VL-SNR terminal
demodulator, one instance per demodulated carrier. It dechirps each 36-symbol pilot block under a
second-order phase model (phase, frequency and Doppler rate), turns the block sum into a phase with a
vectoring CORDIC, and refines the model by a least-squares fit over the last 56 blocks, which it keeps in
SRAM and dechirps again after every block. It is one flat block, `marfik_cpi`, on IHP SG13G2 at 140 MHz.

<img src="runs/routed.png" alt="routed layout of run G17" width="480">

**Status: release 1.3 (run G17, RTL `6b2f4c6`) is signed off.** `make signoff` ended
`SIGNOFF PASS marfik_cpi: 29 passed`, with every own check passing and failing on its spoiled input, and
`signoff run --release` on the same build ended `SIGNOFF PASS marfik_cpi: 30 passed` (`runs/release.rst`).
The figures below are G17's.
Release 1.2 (run G12, RTL `8a88d81`) and release 1.1 (run G9, commit `1aeac4d`) stay buildable from their
commits.

Release 1.3 changes the RTL at three places and the flow at two:

- `pilot_ready` and the result port registers take the core reset at the next `core_clk` edge, so the pilot
  and result ports change only at edges when `core_rst_n` falls; only test mode resets them directly. Their D
  logic reads the reset synchronizer's own output, not the reset tree.
- One sample of CTRL.WINDOW serves a commit's restart check, fit and acquired flag, and PASS_CYCLES holds the
  last completed pass (interface specification, Resets and Register changes in operation).
- `make directed` tests each of the three at 4 and 6 lanes.
- The ECO stage keeps its routing on Metal2 to Metal5, and the flow gives the core height of the outline that
  was frozen with the RTL. `runs/closure.rst` (runs G13 to G17) gives the reasons.

Known weaknesses:

- Five bench mutants survive on the sign-off, which its mutant bar accepts (93.3% caught). Three of them (5,
  91 and 105 in run G17) hold a lane's clock gate open, which changes power and no port. `make lane-clock`
  fails on each of them, but the testbench that sign-off runs sees only the ports, and the lane clock check
  sits beside it, not in it. The other two (25 and 104) change nothing in any cycle that the design can reach
  (design review R18 and R19).
- G17 did not start from a clean checkout of its commit. Its stages up to global routing are run G16's, a clean
  checkout of `6b2f4c6` at `FLOW_THREADS=5`, whose input content is the same at `ae600bb`. Detailed routing
  and later stages ran at `FLOW_THREADS=10`. `make flow-global-route FLOW_THREADS=5` and then `make signoff
  FLOW_THREADS=10 SIGNOFF_CORES=12` repeat that split; a rebuild at one thread count was not run.
- The ECO stage is slower than a full reroute: 76.9 minutes in G17 against 57 for detailed routing. Each
  routing pass reads the block from DEF and computes pin access for every instance, and the router cannot move
  a held wire, so the stage adds the nets that its misses name and routes again.
- Our stage-slack check passed at synthesis by 26 ps (difference -0.874 ns against the 0.90 ns margin).
- The SRAM clock leads the registers by 0.62 to 0.77 ns (lane 2's bank 0.616 ns), against about 0.7 ns in
  design review R7; hold and setup at the SRAM pins pass at every corner.
- The models' tables cover a quarter to twice the sign-off's input edges, and the timer extrapolates outside
  them. Their clock-tree path arcs are `write_timing_model`'s own and carry no derates.
- The integration notes give G17's figures for the hand-off views and keep G9's elsewhere (insertion delay,
  power, pin timing); G9's RTL differs from G17's at the ports, the sequencer and PASS_CYCLES.
- What no check judged is listed in the integration notes.

## Targets and measured results

Every figure is from run G17 (RTL `6b2f4c6`, flow at `ae600bb`), judged by `make signoff`, unless the source
column says otherwise.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 140 MHz (7.142 ns), setup uncertainty 0.21 ns | +0.478 ns, func mode | run G17 sign-off |
| hold, every corner | 50 ps uncertainty, no miss | +0.040 ns, worst of both modes at the fast corner (+0.096 typical, +0.156 slow) | run G17 sign-off |
| APB clock | 50 MHz, 9 ns of the period outside | no APB path fails | run G17 sign-off |
| scan shift | 25 MHz, both clocks | 8 chains shift a pattern on the final netlist | run G17, `make scan-shift` |
| SRAM clock lead (review R7) | about 0.7 ns ahead of the registers | 0.62 to 0.77 ns at the clock tree | run G17, `4_sram_clock.rpt` |
| slew, load and fanout | Liberty and SDC limits, fanout 8 | no miss; worst load 13.74 fF of 64 (`u_ls` phase SRAM's `A_DOUT[16]`), worst slew 2.172 of 2.507 ns, fanout 4 of 8 | run G17 sign-off |
| antenna ratio | the kit's rules | no net over | run G17 sign-off |
| live update | at most 24 core cycles | 24 cycles | bench `test=workload`, run G17 sign-off |
| pass time | 2016 / LANES cycles | 504 cycles at 4 lanes | bench `test=workload`, run G17 sign-off |
| outline | 2:1, long side east-west, at most 2,790,000 um2 | 2358.72 x 1179.36 um (2,781,780 um2) | run G17 |
| starting utilization | 53% | 53.2% at the floorplan | run G16's floorplan (G17's) |
| pin sides | pilot west, results east, APB and scan north | floorplan check passes | run G16's global placement (G17's), `make flow-check` |
| routing layers | signals Metal2 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | no router violation, no DRC marker, no signal above Metal5 | run G17 sign-off |
| static IR drop | within 3% per rail | 0.68% | run G17 sign-off |
| power | (workload) | 101.0 mW (clock network 45.9, registers 37.0, logic 9.3, SRAMs 8.8) | run G17 sign-off, `runs/area_power.rst` |
| layer RC against OpenRCX | within 5% per layer on this block | within 3.2% on Metal2 to Metal5 and 0.5% on Via1 to Via3 | run G17, `runs/layer_rc_g17.csv` |
| stage slack against sign-off | each stage within its margin | synthesis -0.874 (0.90), placement -0.384 (0.60), clock tree -0.001 (0.40), global route -0.484 ns (0.60) | run G17, `runs/stage_slack_g17.csv` |
| ECO stage locality | only the touched nets change | 534 of 87,003 nets changed, all in the 614 that the stage routed | run G17, `make eco-wires` |
| hand-off models | never optimistic against derated timing | every arc within 0.01 ps of derated static timing, none optimistic | run G17, `make check-views` |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches | run G17 sign-off |
| size | about 31,000 instances (estimate) | 154,075 synthesized cells with buffers; 74,559 logic cells and 87,345 placed cells | run G17 sign-off |
| CI time | about 20 minutes | 15 min 1 s for `.ci/run` on a clean checkout of `ae600bb` | CI of `ae600bb` |

## Release 1.3

Release 1.3 is run G17 (`runs/release.rst`), signed off by `make signoff` and by `signoff run --release`
(`SIGNOFF PASS marfik_cpi: 30 passed`). Release 1.2 is run G12, release
1.1 run G9 at commit `1aeac4d`, and release 1.0 was run G4, which was not signed off. The chip team's notes are
in `doc/integration.rst`. `make handoff` writes the views into `build/handoff` (GDS, abstract LEF, netlists,
SPEF at three corners, an SDC a mode and corner, and an early and a late timing model at the slow and fast
corners, each corner written in a session of its own), and `make check-views` checks them against each other
and derated static timing of the routed block. On G17 the check passes, and fails on the spoiled models.

Our own checks stand in where `signoff` judges nothing: scan shift through every chain, a four-state
simulation of the final netlist, a clock-tree report, the layer RC and stage-slack correlations, the lane
density, the ECO stage's wire comparison and the area and power account (`runs/area_power.rst`). Each fails
once on a spoiled input.

## Using the repository

The test command, which CI runs, is

    make test

It checks that the committed test cases are what the reference model gives and runs the lane clock check, then
runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks beside the flow through
global placement with its constraint, grid and floorplan checks (7 and 8 of the machine's 15 cores), and then
runs `signoff run --early` on the placed database. The directed tests of `make directed` run after the lane
clock check and stop the command if any of them fails or cannot run.

| target | what it does |
|---|---|
| `make signoff` | the flow from RTL to GDS with its ECO stage, the full `signoff run --record`, then our own checks |
| `make own-checks` | scan-shift simulation, four-state simulation, clock-tree report, layer RC and stage-slack correlation, lane density, the ECO stage's wire comparison (`make eco-wires`), area and power account; each check of ours also runs once on a spoiled input, where it must fail |
| `make area-power` | standard cells, area, wire and workload power by unit and purpose (`runs/area_power.rst`), on the sign-off's layout with its extraction and activity; `RUN=name` names the run in the table |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, the signed-off SPEF at each corner, a stand-alone SDC a mode and corner, and early and late timing models from derated timing at the slow and fast corners, in `build/handoff` |
| `make check-views` | the hand-off views against each other and derated static timing of the routed block; spoiled models must fail |
| `make tech-setup` | the cell list, layer RC table and stage margins from the kit and the committed run tables |
| `make flow-place`, `make flow-route`, `make flow-final` | the flow to a stage in `build/flow`; each stage runs again only when the content of its inputs changes |
| `make cases`, `make bench` | regenerate `tests/cases/` from the model; run the bench |
| `make lane-clock` | every bench run on the RTL with each lane's gated clock counted against the specification's running and stopped edges; a design with one lane's gate held open must fail |
| `make directed` | directed tests at the ports on the RTL (`tb/marfik_cpi_directed_tb.sv`): a core reset falling inside a `core_clk` cycle, a CTRL.WINDOW write served next to a commit, and PASS_CYCLES read during a pass at 4 and 6 lanes; one PASS or FAIL line a test |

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
