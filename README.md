# harmonium-tsb

harmonium-tsb is a 512 Gb/s time-synchronized die-to-die bridge for ASAP7 at
1.0 GHz. It takes frames from a switch pipeline, holds them in per-class
queues behind scheduled egress gates and sends them to a die-to-die PHY as
512-bit flits with sync flits that carry transmit timestamps. Frames from the
PHY pass a per-stream filter (size, stream gate) on their way back to the
switch. A time servo keeps 64-bit nanosecond time, loaded from the die's
time-of-day unit and trimmed from sync exchanges, so both dies follow one gate
schedule. The block is one flat level, `harmonium_tsb`, with 13 SRAM macros.

![Routed layout, run 015](runs/pictures/final_015.png)

Release 1.0. Every figure below comes from run 015 (`runs/015_release.rst`),
the release run: `make signoff` in a clean clone of commit `991c5f8` with an
empty `build/`, then `make check-handoff` in the same clone. Its sign-off
ended `SIGNOFF PASS harmonium_tsb: 28 passed`, every own check passed, and
`signoff/pending` is empty. The commits after `991c5f8` change only this
README, `doc/`, `runs/` and the counting script `scripts/drc_windows.py`; the
RTL, constraints, flow, tools and sign-off configuration are those of the
run.

## Targets and results

The table gives each target against the result of run 015. "Own" marks a
figure of the project's own target scripts, which `make signoff` runs on the
extracted final layout; the others are the sign-off command's.

| Target | Limit | Result (run 015) |
|---|---|---|
| clk_core period | 1.0 ns | 1.0 ns |
| Transmit and receive throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s each |
| Transmit latency, uncontended | <= 8 cycles, fixed | 8, spread 0 (`back_to_back_four` included) |
| Receive latency | <= 7 cycles, fixed | 7, spread 0 |
| Coverage of lines and branches | >= 90% | 99.4%, 98.6% |
| Mutants caught, all and control | >= 85%, >= 70% | 90% (27 of 30), 95% (19 of 20) |
| Setup, func, SS / TT / FF | >= 0 | +45.5 / +229.6 / +290.6 ps |
| Setup, scan_shift, SS / TT / FF | >= 0 | +100.9 / +248.2 / +325.9 ps |
| Hold, both modes, SS / TT / FF | >= 0 | +29.1 / +13.3 / +5.6 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | sign-off electrical passes |
| Clock-pin slew at TT | <= 60 ps | 39.4 ps |
| Insertion delay outside offsets, clk_core (own) | <= 350 ps | 345.6 ps SS, 209.2 ps FF |
| Skew outside offsets, clk_core (own) | <= 80 ps | 61.1 ps SS, 44.2 ps FF |
| Offset O1, SRAM clock pins (own) | -70 / -41 ps at SS / FF, +- 20, <= 150 | -75.4 / -45.3 ps |
| Offset O2, time counter and rate word (own) | -50 / -29 ps at SS / FF, +- 20, <= 150 | -47.7 / -24.8 ps |
| Hold-fix buffers at FF (own) | < 10% of cell area | 3.23% |
| SLVT share (own) | <= 25% of cells | 3.2% of 95,858 |
| Starting utilization (own) | 52% | 52.5% |
| Die area | <= 59,312 um2 (locked ceiling) | 470.88 x 117.72 um, 55,432.0 um2 |
| Static IR drop | <= 3% per rail | 1.48% VDD, 1.37% VSS |
| Power, workload at TT | none | 102.6 mW (run 009, ungated: 131 mW) |
| DRC, LVS, routing | no error | pass; each drc draw judges 116 of 576 windows, six draws cover 328 |
| Global-route overflow (own rule) | 0 gcell edges | 0 |
| Cells | about 48,000 (requirements); locked limit 96,000 | see below |

The cell count is given against the requirements' estimate and the plan
corrected to the clock-gated synthesis (specification, section 12).

| Count | Cells |
|---|---|
| Requirements' estimate, as placed | about 48,000 |
| Corrected plan: clock-gated synthesis, run 010 | 76,445 |
| Measured, synthesized (run 015) | 76,719 (76,500 logic cells by the sign-off size check) |
| Measured, routed (run 015) | 95,858 |

## Status

The RTL is frozen at commit `aa5c18c` (run 015), the clock-gated RTL of run
010 with the transmit latency change, with 386 clock gates in front of
21,198 of the 24,556 flops. The die outline is 470.88 x 117.72 um
(die_area_um2 55,432.0). From an empty `build/`, `make signoff PNR_THREADS=8
THREADS=8` took 2 hours 7 minutes in run 015: 25 minutes to GDS at eight
threads, 100 minutes of sign-off at four jobs and 2 minutes of own checks.
`make check-handoff THREADS=4` then took 14 minutes (24 checks, 13
broken-copy tests).

Closed (run 015 unless named):
- Clock gating in the RTL and its outline (run 010).
- The planned size corrected to the gated synthesis (specification,
  section 12); the sign-off size check passes.
- Offsets planned at both corners and met at both (own target and its
  failing-input test `srams_on_plain_leaf`).
- Every sign-off check (SIGNOFF PASS); every own target; the scan shift
  simulation of all 20 chains; the four-state simulation of RTL and netlist.
- The transmit latency of four row-starting three-segment frames in a row
  from different queues (`back_to_back_four`, now in the sign-off bench): a
  segment pushed at the edge that sends it passes the empty flit FIFO
  (run 015, section 2).
- Global routing ends with no gcell edge over the adjusted capacity, and
  detailed routing starts only then (run 015, section 3).
- Review findings R15 to R19 with their tests (`doc/design_review.rst`).
- Hand-off views for both modes at SS, TT and FF, each model written with
  one corner loaded, stand-alone constraints, and `make check-handoff` on
  the layout of run 015.
- CI rehearsal (`.ci/run`) from a clean clone with an empty HOME passed on
  `91d6690`, the commit before this README line, in about 13 minutes.

Open:
- Mutant survivors 4, 9, 21 and 91 (run 012, section 6, with the reasons why
  no port shows them). The mutants check passes.
- The drc check judges a draw of 116 of 576 windows. Six draws on the
  release layout (the sign-off's and `--seed 2` to `6`) found 0 markers and
  cover 328 windows together; 248 were not checked (run 015, section 5).
  About 99,000 markers in 14 to 16 rules that stock blocks also break are
  not judged.
- The fixed transmit latency holds at the built `NUM_QUEUES` of 4. A probe
  at 5 to 8 queues started a frame 9 cycles after it was whole
  (specification, section 12).
- clk_core insertion at SS (345.6 ps) leaves 4.4 ps to its 350 ps limit, and
  hold at FF leaves 5.6 ps.

## Release 1.0

Releases are identified by commit, since the repository carries no tag.
Release 1.0 is commit `8f32b11`. Its figures come from run 015 on commit
`991c5f8`, whose build inputs `8f32b11` keeps unchanged. Nothing is pending
in `signoff/pending`. What stays open is listed under Status: four mutant
survivors with their reasons, the drc window draw, the fixed latency at
queue counts other than the built one, and the table write at a core reset
below. The hand-off views are built by `make handoff` into `build/handoff/`
(see `doc/integration.rst`).

Release 1.0 resets the stream table's word select (`update0_high`) with its
write enable. The core reset is asserted asynchronously, so a count update
that meets its first edge can be written into the low word of an entry that
survives the reset (design review, R21). The own check `own-write-port`
fails on the 1.0 netlist for this reason. The fault stays open in release
1.0 and is closed in release 1.1.

## Release 1.1

Release 1.1 adds the blocking of a stream after a well-formed oversize
frame (interface specification, section 7.3) and closes R21, as a functional
ECO on the routed database of release 1.0 (specification, section 14). The
1.0 sources are unchanged, and the RTL, model and bench changes are the
patch `eco/oversize.patch`. `make eco-gds` builds the ECO layout and
`make eco-signoff` signs it off with `signoff/harmonium_tsb_oversize.toml`.
Release 1.1 is not yet signed off: its release run (run 018) is the next
result. Run 017 records the ECO stages on the release build, whose own
checks all pass.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3.11 or later, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Everything that names one of the four
tools lives in `tools/`.

Beyond these tools, `make signoff` and `make ci` need pytest, which runs the
failing-input tests of the own checks. Without it those tests are reported as
not run, and the run fails. It is installed with:

    python3 -m pip install pytest

The other scripts in `tests/` and `scripts/` use the standard library alone,
except the hand-off check (`make check-handoff`) and
`scripts/drc_windows.py`, which also need KLayout's Python module
(`python3 -m pip install klayout`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off groups that need only the sources
(`signoff run signoff/harmonium_tsb.toml --only lock,design,bench,coverage,mutants`), the model
tests, synthesis and the layout flow through detailed placement (which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed DEF, and the own checks of a
landing (`ci-own`): the floorplan and scan target check, the scan shift
simulation of every chain and the four-state reset simulation, each with its
failing-input tests, and the tests of the write-port reset check.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make gds`, `make pictures`, `make equiv`, `make early`,
`make own-targets`, `make handoff` and `make check-handoff` (GDS, LEF,
Liberty for both modes at three corners, netlist, SPEF and stand-alone SDC in
`build/handoff/`, and their checks), and
`make signoff`, which rebuilds from a clean checkout to GDS, runs the full
`signoff run` with four jobs (`SIGNOFF_JOBS`; more outgrow 48 GB at this
size), then every own check (`make own-checks`), with the target scripts on
the extracted layout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
The hand-off targets also take a layout folder made elsewhere, which they
only read: `make check-handoff PNR_DIR=DIR -o DIR/final.odb -o DIR/final.def
-o DIR/final.v -o DIR/final.gds` keeps make from running any layout stage.
From an empty `build/` the flow takes about 25 minutes to GDS at eight
threads (`PNR_THREADS=8 THREADS=8`) and the full sign-off run about 100
minutes at four jobs (run 015). Results go to `build/`, which may be a link to
a folder elsewhere.

### Own checks

Each own check has a make target, and its failing-input tests have a second
one with `-tests` added to the name. `make own-checks` runs each of them in a
make call of its own, so that a check that fails or cannot run never keeps
another from running, and ends with a summary that gives every check as
PASS, FAIL or NOT RUN. A check is not run when an input is missing or cannot
be built, or when its tool (such as pytest) is missing, and that fails the
run like a failing check. The output of each call is kept in
`build/own/logs/`. The checks are listed in the table below.

| Target | Check |
|---|---|
| `own-scan` | scan shift simulation of every chain of the placed netlist |
| `own-fourstate` | four-state reset simulation of the RTL and the synthesized netlist |
| `own-targets` | starting utilization, clock tree, hold buffers and SLVT share |
| `own-write-port` | the core reset reaches no register of the stream table write port but its write enable |

The write-port check reads `OWN_WRITE_PORT_NETLIST`, the release 1.1
synthesis (`build/eco/syn/harmonium_tsb.v`) by default, and passes only when
no write-port register other than the write enable has the synchronized
core reset in its input cone, clock-gate enables included (interface
specification, section 9). Its tests run it on `OWN_WRITE_PORT_FAILING`, the
release 1.0 synthesis by default, where it must fail on the word select
`update0_high`, and on copies with the reset cut, where it must pass.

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
