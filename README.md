# Lagoon-DDC

Lagoon-DDC is the die-to-database adaptive defect comparator of one sensor
quadrant of a mask inspection ASIC, in ASAP7 at a 1.125 GHz (889 ps)
compute clock. Eight identical tiles each filter a 512-column strip of the
reference image with an adaptive 3x3 kernel, subtract the result from the
measured image, adapt the kernel by delayed LMS and emit a 64-bit defect
record where the residual exceeds a multiple of the local noise. The top
level feeds the tiles from eight line buffers, swaps kernels with a
coefficient bank, merges the records into one FIFO and serves AHB-Lite
registers. The function is specified in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`.

![Layout](doc/layout.png)

**Status: not signed off.** The design is placed at both levels; routing,
GDS and the whole sign-off run are in progress. Open items are in
`signoff/pending` and listed below.

## Targets and results

Figures name the run (`runs/`) and commit they come from.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 8 pixels/cycle, 9.0 Gpixel/s | 8 pixels/cycle, 9.0 Gpixel/s | bench `test=workload`, 93b5a4b |
| Pixel-to-record latency | at most 14 cycles, equal in all tiles | 14 (column 511), 13 otherwise; spread 0 | bench `test=workload`, 93b5a4b |
| Tile setup slack at SS, placed | no worse than -45 ps | +98.9 ps (ideal clocks) | ddc_tile-00, 4336b1b |
| Top setup slack at SS, placed | 0 | -105.6 ps before the REC_COUNT fix | lagoon_ddc-00, dc3672d |
| Tile size | 22,000 cells planned | 22,090 cells at synthesis | ddc_tile-00, 4336b1b |
| Top size | 12,000 cells planned | about 18,700 cells at synthesis | lagoon_ddc-00, dc3672d |
| SLVT share | at most 32% per level | tile 16.3% | ddc_tile-00, 4336b1b |
| Tile utilization, aspect | 54% start, at most 1.3:1 | 54.0%, 1.25 | ddc_tile-00, 4336b1b |
| Setup and hold, routed, both modes and corners | 0 | not run yet | |
| Static IR drop | 3% per rail (tile 0.8%, top 2.2%) | not run yet | |
| DRC, LVS | no class of error beyond a stock block's | not run yet | |

## Tools

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case freshness, function sign-off of both levels (lock, design, bench, coverage, mutants), the tile's flow through global placement with its checks, and `signoff run --early` on both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | each level through placement, a database per stage in `build/` |

`build/` is a link to a folder outside the checkout, made by hand.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, `lib/` (wrappers), `ddc_pkg.sv` |
| `sim/models/` | plain simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (marked as generated) and bad inputs of the project's checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS configuration and Tcl hooks of each level |
| `signoff/` | sign-off configuration; `*.limits.toml` are the specification's locked limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and run records |
