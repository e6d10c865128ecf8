# harmonium-tsb

harmonium-tsb is a 512 Gb/s time-synchronized die-to-die bridge for ASAP7 at
1.0 GHz. It takes frames from a switch pipeline, holds them in per-class
queues behind scheduled egress gates and sends them to a die-to-die PHY as
512-bit flits with sync flits that carry transmit timestamps. Frames from the
PHY pass a per-stream filter (size, stream gate) on their way back to the
switch. A time servo keeps 64-bit nanosecond time, loaded from the die's
time-of-day unit and trimmed from sync exchanges, so both dies follow one gate
schedule. The block is one flat level, `harmonium_tsb`, with 13 SRAM macros.

![Placed layout](runs/pictures/detail_place.png)

The design is **not signed off**. What is closed and what is open is listed
below, with the run behind each figure.

## Targets and results

The table gives each target of the specification against the latest measured
result. Each figure names its run: a bench run of commit `d86a048`, or a record in
`runs/`, which gives its commit.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core period | 1.0 ns | 1.0 ns | all runs |
| Transmit throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s | bench, workload |
| Receive throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s | bench, workload |
| Transmit latency, uncontended | <= 8 cycles, fixed | 8 in every run | bench |
| Receive latency | <= 7 cycles, fixed | 7 in every run | bench |
| Placed setup at SS, clk_core (ideal clocks, 5% OCV, 30 ps) | WNS >= -50 ps | +19.5 ps | runs/002 |
| Cells as placed | about 48,000 (locked limit 96,000) | 106,719 (94,945 synthesized) | runs/001, 002 |
| Starting utilization | 52% | 52.1% | runs/002 |
| SLVT share | <= 25% of cells | 5.4% (placed) | runs/002 |
| Insertion delay, skew outside offsets | <= 350 ps, <= 80 ps | not yet measured | |
| Offsets O1, O2 | within 20 ps of plan, <= 150 ps | not yet measured | |
| Hold-fix buffers at FF | < 10% of cell area | not yet measured | |
| Static IR drop | <= 3% per rail | not yet measured | |
| Setup at SS, hold at SS and FF, both modes (routed) | no violation | not yet measured | |

## Status

Closed:
- Specification (`doc/`), reference model (`model/`), RTL (`rtl/`) and the
  self-checking bench (`tb/`): every bench run passes.
- Constraints for both modes (`constraints/`), synthesis and the layout flow
  through detailed placement, equivalence of the placed netlist with the RTL,
  and the early sign-off run on the placed design.

Open:
- Clock tree with the skew schedule, routing, GDS and the full sign-off run.
- The cell count is about twice the requirement's 48,000 (runs/001).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Everything that names one of the four
tools lives in `tools/`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off groups that need only the sources
(`signoff run signoff/harmonium_tsb.toml --only lock,design,bench`), the model
tests, synthesis and the layout flow through detailed placement (which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed DEF, the floorplan and scan target
check, the scan shift simulation of every chain and the four-state reset
simulation.

Other targets: `make synth`, `make place`, `make pictures`, `make equiv`,
`make early`, `make own-targets`. Results go to `build/`, which may be a link
to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | Python reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases for the bench, own checks and their tests |
| `constraints/` | SDC for the func and scan_shift modes |
| `flow/` | layout stages in OpenROAD's commands |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and pending items |
| `runs/` | run table and records |
