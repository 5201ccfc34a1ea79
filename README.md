# Marfik-CPI

Marfik-CPI is a Doppler-rate-compensated coherent pilot integrator for a LEO DVB-S2X VL-SNR terminal
demodulator, one instance per demodulated carrier. It dechirps each 36-symbol pilot block under a
second-order phase model (phase, frequency and Doppler rate), turns the block sum into a phase with a
vectoring CORDIC, and refines the model by a least-squares fit over the last 56 blocks, which it keeps in
SRAM and dechirps again after every block. It is one flat block, `marfik_cpi`, on IHP SG13G2 at 140 MHz.

![routed layout](runs/routed.png)

**Status: not signed off.** Run G1 (commit `f697e6b`, `runs/routed.rst`) is routed and streamed, and its full
`signoff run` passes setup (+0.261 ns) and hold (+0.018 ns) in both modes at every corner, DRC, LVS, IR drop,
antennas, routing, gate-level simulation, equivalence, mutants and coverage. It fails on electrical limits
(slew on the `scan_mode` and SRAM enable nets, three SRAM output loads, the `apb_pclk` root fanout), and the
crossing and unread-input entries added after it have not been run. The layer RC table misses the 5%
correlation on Metal2, Metal3 and Metal5 capacitance; stage slack correlates. RTL freeze has not been
declared. Every open item is a row in `signoff/pending`. The table below still gives the placement figures
of run P5 where G1 has none.

## Targets and measured results

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner with OCV | 140 MHz (7.142 ns), setup uncertainty 0.21 ns | no failing endpoint after placement repair (our RC); -0.42 ns in the flow's detailed-placement report (platform RC), on `pilot_valid` into `cpi_regs` | run P5 |
| hold, slow and fast corners | 50 ps uncertainty, no miss | -0.62 ns before hold repair, the worst on SRAM data inputs (run P3); the early SRAM clock is not built | run P5 |
| APB clock | 50 MHz, 9 ns of the period outside | constrained; no APB path fails at placement | run P5, early sign-off |
| scan shift | 25 MHz, both clocks | +25.99 ns setup, +0.28 ns hold at global placement | run P5 |
| port budgets | 2.9 ns pilot (west), 3.6 ns result (east), 9 ns APB | in the SDC with `at_mean_arrival`; early sign-off passes | early sign-off |
| live update | at most 24 core cycles | 24 cycles | bench `test=workload` |
| pass time | 2016 / LANES cycles | 504 cycles at 4 lanes | bench `test=workload` |
| outline | 2:1, long side east-west | 2358.72 x 1179.36 um | run P5 |
| starting utilization | 53% | 53% at the floorplan, 59% after global placement | run P5 |
| pin sides | pilot west, results east, APB and scan north | floorplan check passes | run P5 |
| routing layers | signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | set in the flow; not routed yet | |
| static IR drop | within 3% per rail | not run | |
| layer RC against OpenRCX | within 5% per layer on this block | not run on this block (a placeholder trial only) | |
| stage slack against sign-off | within each stage's margin | not run | |
| size | about 31,000 instances (estimate) | 73,279 synthesized cells without buffers, 8,181 flops, 4 lanes | run P5, `runs/trial_synthesis.rst` |

## Using the repository

The test command, which CI runs, is

    make test

It checks that the committed test cases are what the reference model gives, runs the sign-off command's
`lock`, `design`, `bench` and `mutants` checks, runs the flow through global placement with its constraint,
grid and floorplan checks, and runs `signoff run --early` on the placed database.

Other targets: `make cases` (regenerate `tests/cases/` from the model), `make bench`, `make flow-place`
(synthesis to detailed placement in `build/flow`), `make flow-ci`.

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
