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

The routed layout of run 009 (flow of commit `79bc20e`) passed the full
sign-off run in both modes: `SIGNOFF PASS harmonium_tsb: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`
(`build/signoff/full_009`, recorded in `runs/signoff.csv`). Two targets
that the sign-off command does not judge are still missed, offset O1 at FF
and the cell count, so the block is not ready for release; both stand in
`signoff/pending`. Every figure below comes from run 009 unless it names
another run.

## Targets and results

The table gives each target against the latest measured result. Each figure
names its run: a record in `runs/`, which gives its commit. "make signoff"
means the run of `make signoff` on the layout of run 009
(`build/signoff/full_009`), which also ran the own targets.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core period | 1.0 ns | 1.0 ns | all runs |
| Transmit throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s | runs/009, sign-off bench |
| Receive throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s | runs/009, sign-off bench |
| Transmit latency, uncontended | <= 8 cycles, fixed | 8, spread 0 | runs/009, sign-off bench |
| Receive latency | <= 7 cycles, fixed | 7, spread 0 | runs/009, sign-off bench |
| Coverage of lines and branches | >= 90% | 99.4%, 98.7% | runs/009, sign-off coverage |
| Placed setup at SS, clk_core (ideal clocks) | WNS >= -50 ps | +19.5 ps | runs/002 |
| Routed setup and hold, both modes, SS TT FF | no violation | sign-off slack passes (42 of 42): setup SS +36.6 ps, hold FF +11.7 ps | runs/009 |
| Slew, capacitance, fanout | Liberty and SDC limits | sign-off electrical passes | runs/009 |
| Clock-pin slew at TT | <= 60 ps | 43.0 ps worst of 24,542 register clock pins (sign-off clocks) | runs/009 |
| Insertion delay outside offsets, clk_core | <= 350 ps | 323.6 ps SS, 196.9 ps FF | runs/009, make signoff |
| Skew outside offsets, clk_core | <= 80 ps | 30.8 ps SS, 21.9 ps FF | runs/009, make signoff |
| Offset O1 (all SRAM clock pins) | -70 ps +- 20, <= 150 ps | -82.6 ps SS, **-46.7 ps FF** | runs/009, make signoff |
| Offset O2 (time counter, rate word) | -50 ps +- 20, <= 150 ps | -57.3 ps SS, -33.3 ps FF | runs/009, make signoff |
| Hold-fix buffers at FF | < 10% of cell area | 2.82% | runs/009, make signoff |
| SLVT share | <= 25% of cells | 3.9% of 118,359 | runs/009, make signoff |
| Starting utilization | 52% | 52.9% | runs/009, make signoff |
| Static IR drop | <= 3% per rail | 1.45% VDD, 1.24% VSS (sign-off ir) | runs/009 |
| DRC, LVS, routing | no error | sign-off drc (0 markers on 128 of 637 windows), lvs and routing pass | runs/009 |
| Cells as placed | about 48,000 (locked limit 96,000) | **118,348 routed (98,392 synthesized)** | runs/009 |

## Status

The RTL is frozen at commit `0dcaa44` (runs/007). The die outline is
487.08 x 121.77 um (die_area_um2 59,311.7).

Closed:
- Specification (`doc/`), reference model (`model/`), RTL (`rtl/`) and the
  self-checking bench (`tb/`): all bench runs pass, and coverage and mutants
  meet their bars.
- Constraints for both modes, synthesis, the layout flow from floorplan to
  GDS with an ECO stage on the routed database, equivalence of the placed
  netlist with the RTL, the early sign-off run, the floorplan and scan
  targets, the scan shift simulation of all 20 chains, the four-state reset
  simulation and the hand-off views (`make check-handoff`, run 009).
- On the layout of run 009: every check of the full sign-off run (lock,
  design, bench, coverage, mutants, size, structure, placement, grid,
  crossings, equiv, rtl, lvs, parasitics, electrical, slack, corners,
  routing, power, ir, macros, gatesim, drc, exceptions, clocks,
  constrained, sdc, goals), and the own targets but O1 at FF.

Open (each listed in `signoff/pending`):
- Offset O1 at FF: -46.7 ps against -70 +- 20 ps (`offset-O1-FF`). A tap is
  a buffer delay, which at FF shrinks to about 0.58 of its SS value, so only
  SS values from -90 to -85.8 ps meet both corners; the tap tuning settles
  within about 5 ps of its target, and O1 was built at -82.6 ps at SS.
- The cell count, 118,348 routed and 98,392 synthesized, is about twice the
  requirements' 48,000 (`limits-cells`, runs/001 and runs/009).

Also open, and not in `signoff/pending` because no check of the project
fails on them:
- Global routing ends with 428 gcell edges over the capacity left after the
  25% layer adjustment, all with free tracks, at x = 215 to 221 um and
  y = 106 to 115 um (runs/008); detailed routing is clean.
- The mutants check passes its bar with five survivors (9, 13, 20, 90 and
  91, runs/008 and runs/009), each of which needs a better test.
- The drc check runs the deck on 128 of the 637 windows of the die, and
  104,300 markers in 16 rules that stock blocks also break are not judged.
- In the ECO stage, whose session also holds the typical corner, hold at FF
  reads about 6 ps better than with SS and FF alone (runs/009). The cause
  is not established.

## Tools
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
(`signoff run signoff/harmonium_tsb.toml --only lock,design,bench,coverage,mutants`), the model
tests, synthesis and the layout flow through detailed placement (which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed DEF, the floorplan and scan target
check, the scan shift simulation of every chain and the four-state reset
simulation.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make gds`, `make pictures`, `make equiv`, `make early`,
`make own-targets`, `make handoff` and `make check-handoff` (GDS, LEF,
Liberty for both modes at three corners, netlist, SPEF and stand-alone SDC in
`build/handoff/`, and their checks), and
`make signoff`, which rebuilds from a clean checkout to GDS, runs the full
`signoff run` with four jobs (`SIGNOFF_JOBS`; more outgrow 48 GB at this
size), then the scan shift and four-state simulations and the own targets on
the extracted layout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
The hand-off targets also take a layout folder made elsewhere, which they
only read: `make check-handoff PNR_DIR=DIR -o DIR/final.odb -o DIR/final.def
-o DIR/final.v -o DIR/final.gds` keeps make from running any layout stage.
From an empty `build/` the flow takes about 40 minutes to GDS at eight
threads (`PNR_THREADS=8 THREADS=8`) and the full sign-off run about an hour
and a half. Results go to `build/`, which may be a link to a folder
elsewhere.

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
