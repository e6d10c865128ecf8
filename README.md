# harmonium-tsb

harmonium-tsb is a 512 Gb/s time-synchronized die-to-die bridge for ASAP7 at
1.0 GHz. It takes frames from a switch pipeline, holds them in per-class
queues behind scheduled egress gates and sends them to a die-to-die PHY as
512-bit flits with sync flits that carry transmit timestamps. Frames from the
PHY pass a per-stream filter (size, stream gate) on their way back to the
switch. A time servo keeps 64-bit nanosecond time, loaded from the die's
time-of-day unit and trimmed from sync exchanges, so both dies follow one gate
schedule. The block is one flat level, `harmonium_tsb`, with 13 SRAM macros.

![Routed layout](runs/pictures/final.png)

The design is **not signed off**. A full sign-off run has been made on the
layout before the last RTL change (run 005), and the timing, electrical and
crossing checks have been repeated on the current layout (run 006). What is
closed and what is open is listed below, with the run behind each figure.

## Targets and results

The table gives each target against the latest measured result. Each figure
names its run: a record in `runs/`, which gives its commit, or the bench at
commit `9a1af39`.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core period | 1.0 ns | 1.0 ns | all runs |
| Transmit throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s | bench, workload |
| Receive throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s | bench, workload |
| Transmit latency, uncontended | <= 8 cycles, fixed | 8 in every run | bench |
| Receive latency | <= 7 cycles, fixed | 7 in every run | bench |
| Coverage of lines and branches | >= 90% | 99.4%, 98.5% | runs/007 |
| Placed setup at SS, clk_core (ideal clocks) | WNS >= -50 ps | +19.5 ps | runs/002 |
| Routed setup at SS, hold at SS and FF, both modes | no violation | sign-off slack passes (42 of 42); flow extraction +27.8 ps setup SS, +8.8 ps hold FF | runs/006 |
| Slew, capacitance, fanout | Liberty and SDC limits | sign-off electrical passes | runs/006 |
| Insertion delay outside offsets, clk_core | <= 350 ps | 293.1 ps SS, 180.4 ps FF | runs/006, make own-targets |
| Skew outside offsets, clk_core | <= 80 ps | 34.2 ps SS, 34.3 ps FF | runs/006, make own-targets |
| Offset O1 (all SRAM clock pins) | -70 ps +- 20, <= 150 ps | -69.3 ps SS, **-43.2 ps FF** | runs/006, make own-targets |
| Offset O2 (time counter, rate word) | -50 ps +- 20, <= 150 ps | **-28.3 ps SS, -15.1 ps FF** | runs/006, make own-targets |
| Hold-fix buffers at FF | < 10% of cell area | 1.86% | runs/006, make own-targets |
| SLVT share | <= 25% of cells | 3.7% | runs/006, make own-targets |
| Starting utilization | 52% | 52.9% | runs/006, make own-targets |
| Static IR drop | <= 3% per rail | sign-off ir passes | runs/005 |
| DRC, LVS, routing | no error | sign-off drc, lvs and routing pass | runs/005 |
| Cells as placed | about 48,000 (locked limit 96,000) | **115,677 routed (98,405 synthesized)** | runs/006 |

## Status

The RTL is frozen at commit `0dcaa44` (runs/007). The die outline is
487.08 x 121.77 um (die_area_um2 59,311.7).

Closed:
- Specification (`doc/`), reference model (`model/`), RTL (`rtl/`) and the
  self-checking bench (`tb/`): all twelve bench runs pass, and coverage and
  mutants meet their bars.
- Constraints for both modes, synthesis, the layout flow from floorplan to
  GDS, equivalence of the placed netlist with the RTL, the early sign-off run,
  the four-state reset simulation and the hand-off views (`make handoff`).
- On the current layout: sign-off slack, electrical and crossings checks.

Open (each listed in `signoff/pending`):
- No full sign-off run has been made on the current layout. The last full
  run (run 005, layout before the reset synchronizer change) timed out in its
  last timing checks after passing DRC, LVS, IR drop, routing, equivalence
  and gate-level simulation.
- Offsets: O2 misses its plan by 1.7 ps at SS, and both offsets shrink at FF,
  because the taps are buffer delays.
- The cell count is about twice the requirements' 48,000 (runs/001).
- Scan: on the current flow the stitched layout leaves one reset
  synchronizer flop (`u_core_reset_sync.stage2`) off its chain, which the
  floorplan check and the scan shift simulation report. CI shows both as open
  while they stand in `signoff/pending`.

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
`make early`, `make own-targets`, `make handoff` (GDS, LEF, Liberty, netlist,
SPEF and SDC in `build/handoff/`) and `make signoff`, which rebuilds from a
clean checkout to GDS and runs the full `signoff run`. Results go to `build/`, which may be a link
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
