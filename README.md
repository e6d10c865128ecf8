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

Every figure below comes from run 014 (`runs/014_length_fifo_signoff.rst`):
`make signoff` in a clean clone of commit `4dac374` with an empty `build/`,
on the clock-gated RTL frozen at commit `0bbc8ca` (run 010). Its sign-off
ended `SIGNOFF PASS harmonium_tsb: 28 passed`, and every own check passed.
Run 013 (commit `6275b94`) passed on the same layout. Later commits change
only documents and run records. Two items stay open (see Status), so
release 1.0 is not tagged.

## Targets and results

The table gives each target against the result of run 014. "Own" marks a
figure of the project's own target scripts, which `make signoff` runs on the
extracted final layout; the others are the sign-off command's.

| Target | Limit | Result (run 014) |
|---|---|---|
| clk_core period | 1.0 ns | 1.0 ns |
| Transmit and receive throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s each |
| Transmit latency, uncontended | <= 8 cycles, fixed | 8, spread 0 (listed miss: `back_to_back_four`) |
| Receive latency | <= 7 cycles, fixed | 7, spread 0 |
| Coverage of lines and branches | >= 90% | 99.4%, 98.6% |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 95% (19 of 20) |
| Setup, func, SS / TT / FF | >= 0 | +55.7 / +227.9 / +292.0 ps |
| Setup, scan_shift, SS / TT / FF | >= 0 | +90.7 / +235.0 / +312.6 ps |
| Hold, both modes, SS / TT / FF | >= 0 | +42.4 / +24.8 / +14.3 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | sign-off electrical passes |
| Clock-pin slew at TT | <= 60 ps | 41.4 ps, 0 of 24,552 pins over |
| Insertion delay outside offsets, clk_core (own) | <= 350 ps | 334.3 ps SS, 197.4 ps FF |
| Skew outside offsets, clk_core (own) | <= 80 ps | 48.7 ps SS, 27.9 ps FF |
| Offset O1, SRAM clock pins (own) | -70 / -41 ps at SS / FF, +- 20, <= 150 | -74.7 / -43.9 ps |
| Offset O2, time counter and rate word (own) | -50 / -29 ps at SS / FF, +- 20, <= 150 | -45.6 / -27.8 ps |
| Hold-fix buffers at FF (own) | < 10% of cell area | 3.60% |
| SLVT share (own) | <= 25% of cells | 7.7% of 95,074 |
| Starting utilization (own) | 52% | 52.4% |
| Die area | <= 59,312 um2 (locked ceiling) | 470.88 x 117.72 um, 55,432.0 um2 |
| Static IR drop | <= 3% per rail | 1.48% VDD, 1.37% VSS |
| Power, workload at TT | none | 104.9 mW (run 009, ungated: 131 mW) |
| DRC, LVS, routing | no error | pass; drc ran on 116 of 576 windows |
| Global-route overflow (own rule) | 0 gcell edges | **3** (open) |
| Cells | about 48,000 (requirements); locked limit 96,000 | see below |

The cell count is given against the requirements' estimate and the plan
corrected to the clock-gated synthesis (specification, section 12).

| Count | Cells |
|---|---|
| Requirements' estimate, as placed | about 48,000 |
| Corrected plan: clock-gated synthesis, run 010 | 76,445 |
| Measured, synthesized (run 014) | 76,445 (76,205 logic cells by the sign-off size check) |
| Measured, routed (run 014) | 95,074 |

## Status

The RTL is frozen at commit `0bbc8ca` (run 010) with 386 clock gates in front
of 21,198 of the 24,552 flops. The die outline is 470.88 x 117.72 um
(die_area_um2 55,432.0). From an empty `build/`, `make signoff PNR_THREADS=8
THREADS=8` takes about 2 hours 15 minutes: 27 minutes to GDS at eight
threads, 95 to 101 minutes of sign-off at four jobs and 9 minutes of own
checks (runs 012 to 014).

Closed (run 014 unless named):
- Clock gating in the RTL, the second freeze and its outline (run 010).
- The planned size corrected to the gated synthesis (specification,
  section 12); the sign-off size check passes.
- Offsets planned at both corners and met at both (own target and its
  failing-input test `srams_on_plain_leaf`).
- Every sign-off check (SIGNOFF PASS); every own target; the scan shift
  simulation of all 20 chains; the four-state simulation of RTL and netlist.
- The ECO stage's hold reading at FF, now taken again in a new session
  (section 4 of run 012).
- Review findings R15 to R19 with their tests (`doc/design_review.rst`).
- Hand-off views for both modes at SS, TT and FF, each model written with
  one corner loaded, stand-alone constraints, and `make check-handoff` on
  the layout of run 014 (24 checks, 13 broken-copy tests).
- Mutant 102 (length FIFO entry compare) is caught by the bench test
  `length_fifo`, in the sign-off entry `reset_reg,length_fifo`.
- CI rehearsal from a clean clone with an empty HOME passed on `4dac374`
  (about 13 minutes).

Open (each in `signoff/pending` unless said otherwise):
- Global routing ends 3 gcell edges over the adjusted capacity, all with free
  tracks, over the SRAM pillars (`route-overflow`), after four attempts
  (runs 011 to 013); detailed routing is clean.
- Four row-starting three-segment frames in a row from different queues make
  the fourth start 9 cycles after it becomes whole (`latency-four-queues`,
  test `back_to_back_four`, kept out of the sign-off bench as a listed miss).
  Eight row reads at one read every two cycles take 16 cycles for 12 flit
  slots, so meeting it needs more read bandwidth in the hold buffer, which is
  a change of its memory organisation. One attempt has been made (run 010).
- Mutant survivors 4, 9, 21 and 91 (run 012, section 6, with the reasons why
  no port shows them). Not in `signoff/pending`, since the mutants check
  passes.
- The drc check ran on 116 of 576 windows, and 97,229 markers in 15 rules
  that stock blocks also break are not judged.
- Release 1.0 is not tagged, because two pending rows remain and the
  four-queue latency row has fewer than three attempts.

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
From an empty `build/` the flow takes about 27 minutes to GDS at eight
threads (`PNR_THREADS=8 THREADS=8`) and the full sign-off run about 100
minutes at four jobs (run 012). Results go to `build/`, which may be a link to
a folder elsewhere.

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
