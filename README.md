# Marfik-CPI

Marfik-CPI is a Doppler-rate-compensated coherent pilot integrator for a LEO DVB-S2X VL-SNR terminal
demodulator, one instance per demodulated carrier. It dechirps each 36-symbol pilot block under a
second-order phase model (phase, frequency and Doppler rate), turns the block sum into a phase with a
vectoring CORDIC, and refines the model by a least-squares fit over the last 56 blocks, which it keeps in
SRAM and dechirps again after every block. It is one flat block, `marfik_cpi`, on IHP SG13G2 at 140 MHz.

![placed layout](runs/placed.png)

STATUS_PLACEHOLDER

## Targets and measured results

TABLE_PLACEHOLDER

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
