# harmonium-tsb

harmonium-tsb is a 512 Gb/s time-synchronized die-to-die bridge for ASAP7 at
1.0 GHz. It takes frames from a switch pipeline, holds them in per-class
queues behind scheduled egress gates and sends them to a die-to-die PHY as
512-bit flits with sync flits that carry transmit timestamps. Frames from the
PHY pass a per-stream filter (size, stream gate) on their way back to the
switch. A time servo keeps 64-bit nanosecond time, loaded from the die's
time-of-day unit and trimmed from sync exchanges, so both dies follow one gate
schedule. The block is one flat level, `harmonium_tsb`, with 13 SRAM macros.
Release 1.1 added the blocking of a stream after a well-formed oversize
frame, as a functional ECO on the routed release 1.0 database. That change is
now part of the sources. Release 1.2 implements the same RTL again with less
standard-cell area and logic power on a smaller outline. Release 1.3 lays
the same RTL out again with 114 groups of spare cells, so that a later fix of
a few gates and flops can be made in the metal layers alone. Release 1.4
repairs the RTL (transmit selection and latency at four and eight queues,
gate timing under a rate trim, stream-table register access, reset edges
at the transmit ports and the register port's core status) and lays it out
again with the spares, with every clock offset pin judged against its plan.
Release 1.5 repairs the RTL again (the register port under a short core
reset, the stream table's sharing between headers and register accesses,
the transmit latency after removed frames and the order of credit returns)
and lays it out on the 1.4 outline. Release 1.6 mends the transmit latency
after removed frames where release 1.5 left it open and lays the design out
again on the same outline; its sign-off misses the logic-power goal by
0.20 mW. Release 1.7 removes the pads that release 1.6 still left behind
removed frames, so that no row read goes unpaid at four queues, and lays the
design out again with a lighter clock tree on the same outline. Release 1.8
lets a queue's last frame take the tail copy while the queue's residue still
waits for an earlier frame, so that the transmit latency after removed
frames holds at every queue count from 4 to 8, and lays the design out again
with the spare clock gates buffered off the clock trunks. Release 1.9 takes
the rows of a removed frame out of the row write queue at the rollback, so
that the queue never loses a row, lets only the job of the last frame that
owns a queue's residue arm a late pair capture, and lays the design out
again on the same outline (section Status).

![Routed layout of release 1.9, run 036, spare cells in green](runs/pictures/final_036.png)

Releases are identified by commit, since the repository carries no tag.
Release 1.0 is commit `8f32b11`, with the figures of run 015 (the release
run on `991c5f8`, whose build inputs `8f32b11` keeps). Release 1.1 is commit
`c3b0b10`, signed off in run 019 (`runs/019_release_1_1.rst`). Release 1.2
is commit `e02936c`, with the figures of run 025 (`runs/025_release_1_2.rst`),
which ended `SIGNOFF OPEN` on its own logic-power goal. Release 1.3 is
commit `d048aa6`, signed off in run 028 (`runs/028_release_1_3.rst`): one
`make signoff PNR_THREADS=4 THREADS=4` in a clean clone of `6bb6ce3` with
an empty `build/`, whose ECO stage stopped on a clock-pin slew, then moved
forward to `d048aa6` (the ECO's sizing rounds) and started again in the
same folder, which redid the ECO and later stages only. It ended
`SIGNOFF PASS harmonium_tsb: 28 passed` with nothing pending, and every
own check passed. The logic power at partial load and idle, which the
project's own measurements judge, misses its 1.3 target and has stood in
`signoff/pending` under the project's own keys since. The commits after
`d048aa6` change documents, run records and the pending list only.
Release 1.4 is laid out and signed off from commit `2e9aeca` in run 030
(`runs/030_release_1_4.rst`): `make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record` in a clean clone of `9bd8099`, whose ECO stage
stopped on one offset pin, then moved forward to `2e9aeca` (the ECO stage
moves such taps) and started again in the same folder, which redid global
route and the later stages. It ended `SIGNOFF PASS harmonium_tsb: 28
passed`. Run 029 (`runs/029_release_1_4.rst`) had laid out the RTL before
the two residue repairs of run 030. The commits after `2e9aeca` change the
spare check's cell-area limit, documents and run records only. The figures
of the 1.4 column come from run 030. Release 1.5 is laid out and signed off
from commit `b5c4dbd` in run 031 (`runs/031_release_1_5.rst`): `make signoff
PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record` in a clean clone, which was
moved forward to `6597fb1` (the spare check's cell-area limit from the
release netlist laid out without spares) while its sign-off ran, before its
own checks. It ended `SIGNOFF PASS harmonium_tsb: 28 passed`. The clone was
then moved forward to `8033fcf` (the bench test `pad_keep` for three
surviving mutants) and signed off again on the same layout, again `SIGNOFF
PASS harmonium_tsb: 28 passed`. The commits after `8033fcf` change
documents and run records only. The figures of the 1.5 column come from
run 031. Release 1.6 is laid out from commit `ca8193e` in run 032
(`runs/032_release_1_6.rst`): `make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record` in a clean clone, which was moved forward to
`3182607` (the spare check's cell-area limit from the release netlist laid
out without spares) while its sign-off ran and to `6400fd9` (a test of the
target check) after its own checks. It ended `SIGNOFF FAIL harmonium_tsb
(not signed off): 27 passed; failed: goals`, the logic power at full load
being 18.02 mW against the goal of 17.82 mW, which now stands in
`signoff/pending`. Of the later commits, `0eb9cc9` changes the tree stage
(the leaves that drive clock gates take the leaf buffer, trial run 033),
which the 1.6 layout does not have; the others change documents, run
records and the pending list. The figures of the 1.6 column come from run
032. The ECO trial patch of run 032, `runs/032_gate_leaf_trial.patch`, is
not used by the build or CI; it applies to `flow/eco.tcl` at `6400fd9`, the
commit of the 1.6 release clone, in a scratch clone with a copy of that
run's layout. Release 1.7 is laid out from commit `32d223c` in run 034
(`runs/034_release_1_7.rst`): `make signoff PNR_THREADS=4 THREADS=4
SIGNOFF_ARGS=--record` in a clean clone, whose first sign-off was stopped
after ten minutes and started again on the same layout at `5c81cff` (figure
names of the random bench tests). The clone was moved forward to `ff9ec9a`
(the spare check's cell-area limit) while that sign-off ran, and to
`c0b2b9f` (the logic-power goal's pending row removed, since the goal is
met) for a second full sign-off on the same layout after its first ended
`SIGNOFF FAIL` on that stale row alone. The figures of the 1.7 column come
from run 034. Release 1.8 is laid out from commit `844f795` in run 035
(`runs/035_release_1_8.rst`): `make build/pnr/final.gds PNR_THREADS=4
THREADS=4` in a clean clone, first of `301daba` (the transmit repair alone)
and then, in the same folder, of `844f795` (the write queue depth and the
tree stage), which redid the tree stage and the later ones. `make signoff
PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record` followed at `9c434c9` and
redid no layout stage. The clone was moved forward to `e4bca82` (the spare
check's cell-area limit) while the sign-off ran and to `c19dd2c` (a test of
the target check, whose broken copy the new tree stage had defeated) before
the target check's tests ran again. It ended `SIGNOFF PASS harmonium_tsb: 28
passed`. The later commits change documents, run records and the pending
list. The figures of the 1.8 column come from run 035. Release 1.9 is laid
out from commit `2de36bd` in run 036 (`runs/036_release_1_9.rst`): `make
build/pnr/final.gds PNR_THREADS=4 THREADS=4` in a clean clone. The clone
was moved forward to `cf9704e` (the spare check's cell-area limit from the
release netlist laid out without spares), where the own checks on the
layout and the power runs of partial and idle load ran, and then to
`ff53b82` (the bench tests of the two faults), where the steps of `make
signoff PNR_THREADS=4 THREADS=4 SIGNOFF_ARGS=--record` that were still to
run ran one by one: the sign-off command, the two bench own checks (at
`9001c19`, whose testbench is the same) and the spare power check. A first
start of the sign-off at `9001c19` was stopped after three minutes, since
the new tests stood on a bench line of their own beyond the sign-off's 12
runs. The sign-off at `ff53b82` ended `SIGNOFF PASS harmonium_tsb: 28
passed`, and the hand-off views were built and checked there. The later
commits change documents, run records and the pending list. The figures of
the 1.9 column come from run 036.

## Targets and results

The table gives each target against the result of each release. "Own" marks
a figure of the project's own target scripts, which `make signoff` runs on
the extracted final layout; the others are the sign-off command's. Run 019
rebuilt release 1.0 and gave every figure of its column again, and run 020
rebuilt release 1.1 with the same layout as run 019.

| Target | Limit | Release 1.0 (run 015) | Release 1.1 (run 019) | Release 1.2 (run 025) | Release 1.3 (run 028) | Release 1.4 (run 030) | Release 1.5 (run 031) | Release 1.6 (run 032) | Release 1.7 (run 034) | Release 1.8 (run 035) | Release 1.9 (run 036) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_core period | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns |
| Transmit and receive throughput (bench) | >= 511.0 Gb/s | 511.5 Gb/s each | 511.5 Gb/s each | 511.5 Gb/s each | 511.5 Gb/s each | 511.5 Gb/s each; 511.49 to 511.51 Gb/s at 4 to 8 queues | 511.5 Gb/s each; 511.49 to 511.51 Gb/s at 4 to 8 queues, 511.49 Gb/s from reset with three switch kinds | 511.5 Gb/s each; 511.49 to 511.51 Gb/s at 4 to 8 queues, 511.49 Gb/s from reset with three switch kinds | 511.5 Gb/s each; 511.49 to 511.51 Gb/s at 4 to 8 queues, 511.49 Gb/s from reset with three switch kinds | 511.5 Gb/s each; the rate tests pass at 4 to 8 queues, seeds 1 to 40 | 511.5 Gb/s each; the rate tests pass at 4 to 8 queues, seeds 1 to 40 |
| Transmit latency, uncontended | <= 8 cycles, fixed | 8, spread 0 | 8, spread 0 | 8, spread 0 | 8, spread 0 | 8, spread 0; 8 at 4 to 8 queues, six seeds each | 8, spread 0; 9 after some backlogs of pad rows (`pad_tail_random`, 11 of 30 runs) | 8, spread 0; 8 after removed frames at 4 to 8 queues (`pad_tail_random`, `chain_tail`, 40 seeds each) | 8, spread 0; 8 after removed frames at 4 queues (`pad_selected`, `pad_clash_rows`, `pad_removed_random`, 40 seeds); 9 or 10 in 3 of 1,760 runs at 5 to 8 queues | 8, spread 0; 8 after removed frames at 4 to 8 queues (4,600 runs of the transmit tests, seeds 1 to 160) | 8, spread 0; 8 after removed frames at 4 to 8 queues (4,659 runs of the transmit tests, seeds 1 to 160) |
| Receive latency | <= 7 cycles, fixed | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 | 7, spread 0 |
| Coverage of lines and branches | >= 90% | 99.4%, 98.6% | 99.4%, 98.6% | 99.4%, 98.6% | 99.4%, 98.6% | 99.8%, 98.8% | 99.7%, 98.8% | 99.2%, 98.3% | 99.8%, 98.8% | 99.8%, 99.0% | 99.8%, 99.0% |
| Mutants caught, all and control | >= 85%, >= 70% | 27 of 30, 19 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 |
| Setup, func, SS / TT / FF | >= 0 | +45.5 / +229.6 / +290.6 ps | +45.5 / +230.9 / +290.8 ps | +54.7 / +234.9 / +302.3 ps | +46.8 / +232.2 / +296.6 ps | +42.1 / +268.2 / +314.7 ps | +38.1 / +220.5 / +284.4 ps | +42.5 / +230.5 / +296.6 ps | +29.8 / +256.9 / +314.1 ps | +40.1 / +233.4 / +294.7 ps | +39.4 / +209.3 / +280.4 ps |
| Setup, scan_shift, SS / TT / FF | >= 0 | +100.9 / +248.2 / +325.9 ps | +101.7 / +249.3 / +326.0 ps | +105.2 / +234.9 / +302.3 ps | +169.0 / +281.9 / +339.7 ps | +248.3 / +349.0 / +396.9 ps | +95.4 / +235.7 / +308.0 ps | +220.0 / +327.6 / +381.0 ps | +159.9 / +280.6 / +345.3 ps | +95.1 / +233.4 / +305.0 ps | +69.8 / +209.3 / +280.4 ps |
| Hold, both modes, SS / TT / FF | >= 0 | +29.1 / +13.3 / +5.6 ps | +29.1 / +13.3 / +5.6 ps | +34.1 / +16.7 / +9.0 ps | +19.8 / +18.6 / +8.4 ps | +31.5 / +20.1 / +10.3 ps | +35.6 / +19.4 / +9.4 ps | +27.3 / +16.6 / +9.4 ps | +29.8 / +16.2 / +8.2 ps | +27.3 / +18.0 / +9.2 ps | +31.3 / +18.1 / +9.8 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| Clock-pin slew at TT | <= 60 ps | 39.4 ps | 39.4 ps | 44.7 ps | 36.5 ps | 49.1 ps | 51.1 ps | 39.2 ps | 36.9 ps | 45.0 ps | 51.1 ps |
| Insertion delay outside offsets, clk_core (own) | <= 350 ps | 345.6 ps SS, 209.2 ps FF | 345.6 ps SS, 209.2 ps FF | 281.8 ps SS, 184.6 ps FF | 281.4 ps SS, 186.2 ps FF | 292.9 ps SS, 196.2 ps FF | 307.2 ps SS, 205.8 ps FF | 282.4 ps SS, 194.1 ps FF | 304.7 ps SS, 192.7 ps FF | 300.3 ps SS, 192.4 ps FF | 299.1 ps SS, 189.7 ps FF |
| Skew outside offsets, clk_core (own) | <= 80 ps | 61.1 ps SS, 44.2 ps FF | 61.2 ps SS, 44.2 ps FF | 42.1 ps SS, 30.5 ps FF | 46.7 ps SS, 33.5 ps FF | 47.6 ps SS, 40.7 ps FF | 63.0 ps SS, 44.3 ps FF | 50.5 ps SS, 47.9 ps FF | 65.6 ps SS, 44.6 ps FF | 57.0 ps SS, 37.7 ps FF | 62.6 ps SS, 37.1 ps FF |
| Offset O1, SRAM clock pins (own) | -70 / -41 ps at SS / FF, +- 20, <= 150 | -75.4 / -45.3 ps | -75.5 / -45.3 ps | -73.8 / -50.1 ps | -79.3 / -55.2 ps (pins to -133.7 / -98.1) | every pin within 20 ps; mean -71.1 / -49.6 ps, worst pin -81.1 / -57.6 ps | every pin within 20 ps; mean -73.5 / -50.7 ps, worst pin -82.8 / -56.2 ps | every pin within 20 ps; mean -72.5 / -46.9 ps, worst pin -80.4 / -51.2 ps | every pin within 20 ps; mean -71.8 / -48.5 ps, worst pin -81.9 / -52.0 ps | every pin within 20 ps; mean -75.5 / -48.7 ps, worst pin -88.6 / -55.6 ps | every pin within 20 ps; mean -70.5 / -45.6 ps, worst pin -77.1 / -49.0 ps |
| Offset O2, time counter and rate word (own) | -50 / -29 ps at SS / FF, +- 20, <= 150 | -47.7 / -24.8 ps | -47.7 / -24.7 ps | -49.4 / -32.9 ps | -46.7 / -29.2 ps | every pin within 20 ps; mean -51.4 / -33.2 ps, worst pin -65.3 / -40.9 ps | every pin within 20 ps; mean -54.5 / -34.5 ps, worst pin -58.0 / -39.4 ps | every pin within 20 ps; mean -52.8 / -33.2 ps, worst pin -57.7 / -38.8 ps | every pin within 20 ps; mean -46.9 / -26.9 ps, worst pin -42.6 / -22.7 ps | every pin within 20 ps; mean -55.9 / -29.3 ps, worst pin -65.4 / -18.8 ps | every pin within 20 ps; mean -49.2 / -30.2 ps, worst pin -44.5 / -33.4 ps |
| Hold-fix buffers at FF (own) | < 10% of cell area | 3.23% | 3.23% | 2.62% | 2.34% | 2.30% | 3.06% | 2.35% | 2.97% | 2.16% | 2.35% |
| SLVT share (own) | <= 25% of cells | 3.2% of 95,858 | 3.3% of 95,959 | 7.4% of 87,653 | 6.7% of 89,759 | 6.3% of 97,552 | 6.5% of 100,560 | 6.9% of 101,880 | 7.0% of 103,700 | 8.0% of 101,400 | 7.1% of 102,062 |
| Starting utilization (own) | 52% | 52.5% | 52.5% (1.0 floorplan) | 51.9% (outline of run 022) | 51.4%, 51.8% with the spares | 52.6%, 52.9% with the spares (outline fixed inside the die limit) | 52.7%, 53.1% with the spares (1.4 outline) | 53.4%, 53.8% with the spares (1.4 outline) | 53.3%, 53.7% with the spares (1.4 outline) | 53.4%, 53.7% with the spares (1.4 outline) | 53.4%, 53.8% with the spares (1.4 outline) |
| Die area | <= 55,432 um2 (locked) | 470.88 x 117.72 um | 470.88 x 117.72 um | 464.40 x 116.10 um | 468.18 x 116.37 um | 468.18 x 117.99 um | 468.18 x 117.99 um | 468.18 x 117.99 um | 468.18 x 117.99 um | 468.18 x 117.99 um | 468.18 x 117.99 um |
| Static IR drop | <= 3% per rail | 1.48% VDD, 1.37% VSS | 1.47% VDD, 1.37% VSS | 1.30% VDD, 1.15% VSS | 1.34% VDD, 1.25% VSS | 1.33% VDD, 1.25% VSS | 1.33% VDD, 1.25% VSS | 1.33% VDD, 1.25% VSS | 1.33% VDD, 1.25% VSS | 1.33% VDD, 1.24% VSS | 1.34% VDD, 1.25% VSS |
| Power, workload at TT | none | 102.6 mW | 89.0 mW (longer workload) | 87.9 mW | 88.1 mW | 88.6 mW | 88.7 mW | 89.2 mW | 88.9 mW | 88.7 mW | 88.8 mW |
| DRC, LVS, routing | no error | pass, 116 of 576 drc windows | pass, 116 of 576 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows | pass, 113 of 564 drc windows |
| Frozen against the 1.0 database | ports, pins, outline, tree, placement | \- | pass, 509 cells added, 408 removed, 0 moved | \- | \- | \- | \- | \- | \- | \- | \- |
| Nets routed again (goal) | <= 5,000 | \- | 1,535 | \- | \- | \- | \- | \- | \- | \- | \- |
| Write-port reset, R21 (own) | no register but the enable | fails (the fault of 1.0) | pass, 41 registers | pass, 41 registers | pass, 41 registers | pass, 74 registers | pass, 74 registers | pass, 74 registers | pass, 74 registers | pass, 74 registers | pass, 74 registers |
| Cells | about 48,000 (requirements); locked limit 96,000 | 76,719 synthesized, 95,858 placed | 76,865 synthesized, 95,959 placed | 73,214 synthesized, 87,653 placed | 73,214 synthesized, 89,759 placed (1,714 spares) | 79,913 synthesized, 97,552 placed (1,654 spares) | 81,248 synthesized, 100,560 placed (1,594 spares) | 83,227 synthesized, 101,880 placed (1,714 spares) | 83,353 synthesized, 103,700 placed (1,654 spares) | 83,581 synthesized, 101,400 placed (1,609 spares) | 83,493 synthesized, 102,062 placed (1,699 spares) |
| Port registers near the mean arrival | <= 50 ps at every corner | pass | pass | pass, 18.3 ps at SS | pass, 23.7 ps at SS | pass, 17.7 ps at SS | pass, 29.7 ps at SS | pass, 20.3 ps at SS | pass, 26.5 ps at SS | pass, 25.7 ps at SS | pass, 30.6 ps at SS |
| Standard-cell area after routing (goal) | <= 14,651 um2, 8% below 1.1 | 15,913 um2 | 15,925 um2 | 14,570 um2 (-8.5%) | 14,732 um2 (14,533 spares aside) | 15,842 um2 (15,651 spares aside) | 16,117 um2 (15,932 spares aside) | 16,382 um2 (16,184 spares aside) | 16,496 um2 (16,304 spares aside) | 16,359 um2 (16,173 spares aside) | 16,439 um2 (16,242 spares aside) |
| Logic power, full load (goal) | <= 16.08 mW, 10% below 1.1 | \- | 17.87 mW | 16.83 mW (-5.8%), pending | 16.97 mW | 17.48 mW (1.4 goal 17.82) | 17.55 mW (goal 17.82) | 18.02 mW (goal 17.82), missed, pending | 17.76 mW (goal 17.82) | 17.64 mW (goal 17.82) | 17.67 mW (goal 17.82) |
| Logic power, partial and idle load (own) | no more than 1.1 | \- | 11.71, 8.87 mW | 11.03, 8.28 mW | 11.21, 8.48 mW | 11.65, 8.85 mW | 11.64, 8.84 mW | 12.01, 9.10 mW | 11.67, 8.72 mW | 11.64, 8.75 mW | 11.73, 8.86 mW |
| Insertion at SS (goal) | <= 335 ps | \- | \- | 281.8 ps | 281.4 ps | 292.9 ps | 307.2 ps | 282.4 ps | 304.7 ps | 300.3 ps | 299.1 ps |
| Spare area (own) | 0.8% to 2% of cell area | \- | \- | \- | 198.8 um2, 1.35% | 191.9 um2, 1.21% | 185.0 um2, 1.15% | 198.8 um2, 1.21% | 191.9 um2, 1.16% | 186.7 um2, 1.14% | 197.1 um2, 1.20% |
| Spare reach (own) | every cell within 30 um of a group, every flop of a spare flop of its clock | \- | \- | \- | pass, 28.1 and 27.3 um at most | pass, 28.4 and 27.1 um at most | pass, 28.9 and 26.9 um at most | pass, 27.6 and 26.8 um at most | pass, 28.6 and 26.8 um at most | pass, 27.8 and 26.7 um at most | pass, 27.6 and 26.8 um at most |
| Cell area, spares aside (own) | <= 1% above the same netlist without spares (1.3: 14,716.2 um2 from 1.2; 1.4: 15,816.0 um2; 1.5: 16,003.5 um2; 1.6: 16,338.4 um2; 1.7: 16,248.9 um2; 1.8: 16,329.5 um2; 1.9: 16,350.9 um2) | \- | \- | \- | 14,532.8 um2 (-0.26%) | 15,650.5 um2 (-0.06% against the layout without spares, limit 15,816.0) | 15,932.0 um2 (+0.55% against the layout without spares, limit 16,003.5) | 16,183.5 um2 (+0.04% against the layout without spares, limit 16,338.4) | 16,304.0 um2 (+1.34% against the layout without spares, limit 16,248.9), fails, pending | 16,172.7 um2 (+0.03% against the layout without spares, limit 16,329.5) | 16,242.0 um2 (+0.33% against the layout without spares, limit 16,350.9) |
| Logic power, three loads (1.3 target) | <= 1% above 1.2 (16.99, 11.14, 8.36 mW) | \- | \- | \- | 16.97, 11.21, 8.48 mW | 17.48, 11.65, 8.85 mW | 17.55, 11.64, 8.84 mW | 18.02, 12.01, 9.10 mW | 17.76, 11.67, 8.72 mW | 17.64, 11.64, 8.75 mW | 17.67, 11.73, 8.86 mW |
| Spare power (own) | <= 40 uW at each load | \- | \- | \- | 5.50, 5.90, 5.89 uW | 5.21, 5.60, 5.59 uW | 5.32, 5.68, 5.67 uW | 5.40, 5.79, 5.78 uW | 5.46, 5.84, 5.83 uW | 3.96, 4.34, 4.33 uW | 4.33, 4.72, 4.71 uW |
| Hold at FF (goal) | >= +5.6 ps | \- | \- | \- | +8.4 ps | +10.3 ps | +9.4 ps | +9.4 ps | +8.2 ps | +9.2 ps | +9.8 ps |
| Die area (goal) | <= 54,483 um2 | \- | \- | \- | 54,482 um2 | 55,241 um2 (1.4 goal: at most 55,241) | 55,241 um2 (goal at most 55,241) | 55,241 um2 (goal at most 55,241) | 55,241 um2 (goal at most 55,241) | 55,241 um2 (goal at most 55,241) | 55,241 um2 (goal at most 55,241) |

The cell count is given against the requirements' estimate and the plan
corrected to the clock-gated synthesis (specification, section 12). The ECO
adds 509 cells against 479 in the changed cones of the patched synthesis
(run 017).

| Count | Cells |
|---|---|
| Requirements' estimate, as placed | about 48,000 |
| Corrected plan: clock-gated synthesis, run 010 | 76,445 |
| Measured, synthesized, release 1.0 (run 015) | 76,719 (76,500 logic cells by the sign-off size check) |
| Measured, routed, release 1.0 (run 015) | 95,858 |
| Measured, synthesized patched copy, release 1.1 (run 019) | 76,865 (76,588 logic cells) |
| Measured, routed, release 1.1 (run 019) | 95,959 |
| Measured, synthesized, release 1.2 (run 022) | 74,534 (74,266 logic cells) |
| Measured, routed, release 1.2 (run 022) | 92,890 |
| Measured, synthesized, release 1.2 (run 025) | 73,214 (72,935 logic cells) |
| Measured, routed, release 1.2 (run 025) | 87,653 |
| Measured, synthesized, release 1.3 (run 028) | 73,214 (72,935 logic cells) |
| Measured, routed, release 1.3 (run 028) | 89,759, of which 1,714 spare cells |
| Measured, synthesized, release 1.4 (run 030) | 79,913 (79,622 logic cells) |
| Measured, routed, release 1.4 (run 030) | 97,552, of which 1,654 spare cells |
| Measured, synthesized, release 1.5 (run 031) | 81,248 (80,987 logic cells) |
| Measured, routed, release 1.5 (run 031) | 100,560, of which 1,594 spare cells |
| Measured, synthesized, release 1.6 (run 032) | 83,227 (82,838 logic cells) |
| Measured, routed, release 1.6 (run 032) | 101,880, of which 1,714 spare cells |
| Measured, synthesized, release 1.7 (run 034) | 83,353 (82,981 logic cells) |
| Measured, routed, release 1.7 (run 034) | 103,700, of which 1,654 spare cells |
| Measured, synthesized, release 1.8 (run 035) | 83,581 (83,183 logic cells) |
| Measured, routed, release 1.8 (run 035) | 101,400, of which 1,609 spare cells |
| Measured, synthesized, release 1.9 (run 036) | 83,493 (83,076 logic cells) |
| Measured, routed, release 1.9 (run 036) | 102,062, of which 1,699 spare cells |

## Status

### Release 1.9

Release 1.9 takes the rows of a removed frame out of the row write queue at
the rollback, so that the queue never loses a row, and lets only the job of
the last frame that owns a queue's residue arm a late pair capture. It lays
the design out again on the 1.8 outline, pins, floorplan and tree stage
(specification, section 22; integration notes, section 16). In run 036 the
flow reached GDS in 18 minutes at four threads, and the sign-off took 96
minutes at four jobs. `cut_chain_rows` fails on the release 1.8 RTL at
four and at seven queues (a row write queue overflow) and
`late_pair_order` at four (a frame sent with the first segment of the frame
before it); both pass on 1.9 (run 036, section 1).

Closed in release 1.9 (run 036):
- `SIGNOFF PASS` on the release layout: setup (+39.4 ps at SS), hold (+9.8
  ps at FF), electrical, clocks (port skew 30.6 ps), crossings,
  equivalence and RTL match, gatesim, power, IR, DRC, LVS, routing, bench,
  coverage (99.8%, 99.0%), mutants (27 of 30 and 17 of 20) and every goal,
  the logic power at full load among them: 17.67 mW against 17.82 mW.
- The row write queue never loses a row on legal input. A rollback takes
  the rows that the removed frame completed out of the queue, and
  specification 13.3 derives the bound of floor(NUM_QUEUES/2) + 1 rows,
  which the queue now holds: 3 at four queues as before, one fewer at five
  and seven. In builds with an 8-row queue and a print of its peak, the
  random transmit tests reached the bound and no more: 3 rows at four and
  five queues, 4 at seven (640 runs).
- A late pair capture is armed only by the job of the last frame that owns
  its queue's residue, so a residue captured for a frame is not left for a
  later one.
- The 8-cycle transmit latency after removed frames at every queue count
  from 4 to 8: 4,659 runs of the transmit tests on the release RTL pass
  (the 334 runs of `bench-queue-counts`, `cut_chain_rows` at seven queues
  among them, its eleven tests with seeds 6 to 40, and four random tests
  with seeds 41 to 160), and the sign-off bench runs `cut_chain_rows` and
  `late_pair_order` at four.
- Own checks: scan shift of every chain, four-state reset, every O1 and O2
  pin within its window at SS and FF, the write-port reset check,
  `own-spares` (16,242.0 um2 of standard cells with the spares aside
  against the limit of 16,350.9 um2, 1% above the same netlist laid out
  without spares, 16,189.0 um2), `bench-queues8` and `bench-queue-counts`
  pass with their tests; spare power 4.33, 4.72 and 4.71 uW at full,
  partial and idle load.
- Hand-off views checked in the run's clone (25 checks, 0 failed). Port
  timing against 1.8 is in integration notes, section 16.2.

Open:
- The residue-owner count also keeps `res_own` until the last owner's job
  takes the residue, which the same reasoning asks for. No test fails
  without that part: 200 random and scripted runs at four queues pass with
  it taken back (run 036, section 1).
- `cut_chain_rows` plays the reported cases at one backlog each; on the
  release 1.9 RTL it fills the write queue to 2 rows, below its bound, so
  the bound itself rests on the derivation and the random runs above.
- Mutant 107 (`tail_last` held low, which disables the rearmed capture)
  has no test that catches it at four queues, the count that the
  sign-off's benches build. 105 (`waiting[0]` held low) and 4, 9 and 22
  (106, 104, 4, 9 and 21 of run 035) as before.
- Mutant 93 of this draw, `keep_count` reset to 2, survives and has no
  test. The write queue's assertions catch it at the first edge, but the
  sign-off judges mutants at the ports. By reasoning it only adds writes of
  stale rows before the first frame after a reset ends whole, rows that are
  written again before any read, and the queue cannot overflow then, since
  no queue holds a staged half. 84 runs of 28 bench tests at four queues on
  a copy with that reset value and those two assertions taken out pass
  (run 036, section 3).
- At five to eight queues the reader's lag behind the committed flits is
  not bounded by a derivation for every mix of frames (specification,
  section 4.6). The bench runs at every count are the evidence.
- Logic power at partial load and idle, 11.73 and 8.86 mW, above the 1.3
  targets of 11.14 and 8.36 mW (in `signoff/pending` since run 028).
- The register port's hold of 31 clk_core cycles after a core reset relies
  on the clock periods of the specification (specification, section 10.3),
  and a switch that sends only the higher classes after reset waits up to
  449 cycles for their first credits at eight queues (integration notes,
  section 12.1).
- The drc check judges 113 of 564 windows.
- The flow repairs hold towards a 10 ps margin, and the sign-off reads
  +9.8 ps at FF, above the goal of 5.6 ps.

### Release 1.8

Release 1.8 lets a queue's last whole frame take the tail copy while the
queue's residue still belongs to an earlier frame, mends a rollback check
and the write queue depth at odd queue counts, and lays the design out
again on the 1.7 outline, pins and floorplan with the spare clock gates
buffered off the clock trunks (specification, section 21; integration
notes, section 15). In run 035 the flow redid the tree stage and the later
ones in 20 minutes at four threads, and a sign-off took 68 minutes at four
jobs. `pad_removed_random` at seven queues with seeds 1 and 3 and at eight
with seed 31 fails on the release 1.7 RTL and passes on 1.8 (run 035,
section 1).

Closed in release 1.8 (run 035):
- `SIGNOFF PASS` on the release layout: setup (+40.1 ps at SS), hold (+9.2
  ps at FF), electrical, clocks (port skew 25.7 ps), crossings,
  equivalence and RTL match, gatesim, power, IR, DRC, LVS, routing, bench,
  coverage (99.8%, 99.0%), mutants (27 of 30 and 18 of 20) and every goal,
  the logic power at full load among them: 17.64 mW against 17.82 mW.
- The 8-cycle transmit latency after removed frames at every queue count
  from 4 to 8: 4,600 runs of the transmit tests in builds with trace
  prints (the eleven tests of `bench-queue-counts` with seeds 1 to 40, and
  `pad_removed_random`, `pad_tail_random`, `latency_random` and
  `chain_tail` with seeds 41 to 160) pass, and `bench-queue-counts` passes
  with three further runs of the faults found (specification, section 4.6;
  interface specification, section 6.4).
- The row write queue holds ceil(NUM_QUEUES/2) + 1 rows at odd queue
  counts too. At five queues it overflowed on release 1.7 with
  `pad_tail_random` seed 132. Four queues, the built count, keep three
  rows.
- `own-spares` passes: 16,172.7 um2 of standard cells with the spares
  aside against the limit of 16,329.5 um2, 1% above the same netlist laid
  out without spares (16,167.8 um2). Buffering the spare clock gates off the
  trunks keeps the trunks on the clock layers, and the global route stage
  inserted 2,642 hold buffers against 2,531 in the layout without spares
  (4,040 against 2,298 in run 034). Its 48 tests pass.
- Own checks: scan shift of every chain, four-state reset, every O1 and O2
  pin within its window at SS and FF, the write-port reset check,
  `own-spares`, `bench-queues8` and `bench-queue-counts` pass with their
  tests (the target check's tests at `c19dd2c`); spare power 3.96, 4.34
  and 4.33 uW at full, partial and idle load.
- Hand-off views checked in the run's clone (25 checks, 0 failed).

Open:
- Mutant 106 (`tail_last` held low, which disables the rearmed capture)
  has no test that catches it at four queues, the count that the
  sign-off's benches build. 104 (`waiting[0]` held low) and 4, 9 and 21
  (3, 9 and 21 of run 034) as before.
- At five to eight queues the reader's lag behind the committed flits is
  not bounded by a derivation for every mix of frames (specification,
  section 4.6). The 4,600 runs above are the evidence.
- The row write queue's depth is checked by its assertion in every run,
  not derived again for rewound rows (specification, section 13.3).
- Logic power at partial load and idle, 11.64 and 8.75 mW, above the 1.3
  targets of 11.14 and 8.36 mW (in `signoff/pending` since run 028).
- The register port's hold of 31 clk_core cycles after a core reset relies
  on the clock periods of the specification (specification, section 10.3),
  and a switch that sends only the higher classes after reset waits up to
  449 cycles for their first credits at eight queues (integration notes,
  section 12.1).
- The drc check judges 113 of 564 windows.
- The flow repairs hold towards a 10 ps margin, and the sign-off reads
  +9.2 ps at FF, above the goal of 5.6 ps.

### Release 1.7

Release 1.7 removes the pads that release 1.6 left behind removed frames and
lays the design out again on the 1.6 outline, pins and floorplan, with the
tree stage of `0eb9cc9` (specification, section 20; integration notes,
section 14). In run 034 its flow reached GDS in 13 minutes at four threads,
and a sign-off took 71 minutes at four jobs. `pad_selected`,
`pad_clash_rows` and `pad_removed_random` fail on the release 1.6 RTL at
four and at eight queues and pass on 1.7 at four queues (run 034, section
1).

Closed in release 1.7 (run 034):
- `SIGNOFF PASS` on the release layout: setup (+29.8 ps at SS), hold (+8.2
  ps at FF), electrical, clocks (port skew 26.5 ps), crossings,
  equivalence and RTL match, gatesim, power, IR, DRC, LVS, routing, bench,
  coverage (99.8%, 98.8%), mutants (27 of 30 and 18 of 20) and every goal,
  the logic power at full load among them: 17.76 mW against 17.82 mW. The
  tree stage gives the clk_core leaves that drive clock gates alone the
  flops' BUFx8 leaf buffer.
- Every rollback of a frame that started in a second half goes back to that
  half, also when the frame ahead was already selected or another queue's
  first segment owns the staging input, so no row holds a pad and every
  credit of a removed frame returns at once (interface specification,
  section 6.1). A rollback over a residue already read takes it back.
- The 8-cycle transmit latency after removed frames at four queues:
  `pad_selected`, `pad_clash_rows`, `pad_removed_random`, `pad_tail_random`
  and `chain_tail` pass with seeds 1 to 40, and the scripted cases in the
  sign-off bench.
- Interface specification 5.2 gives the fall of `*_SWAP_PENDING` for a
  running schedule: 43 cycles before T_b for the egress schedule and 3
  for the stream schedule.
- Own checks: scan shift of every chain, four-state reset, every O1 and O2
  pin within its window at SS and FF, the write-port reset check and
  `bench-queues8` pass; spare power 5.46, 5.84 and 5.83 uW at full, partial and idle load. Hand-off views checked in the
  run's clone (25 checks, 0 failed).

Open:
- At five to eight queues, 3 of the 1,760 runs of the transmit tests with
  seeds 1 to 40 send an uncontended frame late: `pad_removed_random` at
  seven queues with seeds 1 and 3 (9 and 10 cycles) and at eight with seed
  31 (9 cycles). Odd frames of five or more queues that each wait for their
  queue's next frame put the reader five edges behind, where four are
  allowed (specification, section 4.6). The own check `bench-queue-counts`
  fails on seeds 1 and 3 at seven queues, in `signoff/pending`.
- `own-spares` fails its cell-area item: 16,304.0 um2 with the spares
  aside against the limit of 16,248.9 um2, 1% above the release netlist
  laid out without spares (16,088.0 um2). The global route stage of the
  release layout inserted 4,040 hold buffers against 2,298 in the layout
  without spares, for scan-in and other short paths at FF, and the hold cells take
  132.8 um2 more. `own-spares-tests`, which starts from the passing real
  layout, fails with it. Both are in `signoff/pending`; the other spare
  items pass (110 groups, share 1.16%, reach 28.6 um).
- Mutant 106 (`tail_last` held low, which disables the rearmed capture)
  has no test that catches it: a test of about 1,100 random and 960
  scripted cases reached the rearm but showed no port difference at four
  queues. 104 (`waiting[0]` held low) and 3, 9 and 21 as before.
- The row write queue's depth is checked by its assertion in every run,
  not derived again for rewound rows (specification, section 13.3).
- Logic power at partial load and idle, 11.67 and 8.72 mW, above the 1.3 targets of
  11.14 and 8.36 mW (in `signoff/pending` since run 028).
- The register port's hold of 31 clk_core cycles after a core reset relies
  on the clock periods of the specification (specification, section 10.3),
  and a switch that sends only the higher classes after reset waits up to
  449 cycles for their first credits at eight queues (integration notes,
  section 12.1).
- The drc check judges 113 of 564 windows.

### Release 1.6

Release 1.6 mends the transmit latency after removed frames, which release
1.5 left open, and lays the design out again on the 1.5 outline, pins and
floorplan (specification, section 19; integration notes, section 13). In
run 032 its flow reached GDS in 22 minutes at four threads, and the
sign-off took 79 minutes at four jobs. `chain_tail` fails on the release
1.5 RTL at eight queues and passes on 1.6, and `pad_tail_random`, which
failed in 11 of 30 runs on 1.5, passes in every run (run 032, section 1).

Closed in release 1.6 (run 032):
- A malformed frame whose first segment completed the row of the tail of
  its queue's unselected last frame gives that half row back: the tail
  returns to the staging register and the next frame completes the row,
  so a backlog with removed frames holds no pad rows (`pad_tail`,
  `pad_keep`, `pad_tail_random`).
- A frame that starts from its residue and ends in a staged tail leaves the
  tail through the tail copy, so a queue's last frame costs no extra row
  read (`chain_tail`).
- The 8-cycle transmit latency after removed frames at four to eight
  queues: `pad_tail_random` and `chain_tail` pass with seeds 1 to 40 at
  every count (400 runs), and every test of `bench-queue-counts` passes.
- Every sign-off group but the goals passes: setup (+42.5 ps at SS), hold
  (+9.4 ps at FF), electrical, clocks (port skew 20.3 ps), crossings,
  equivalence and RTL match, gatesim, power, IR, DRC, LVS, routing, bench,
  coverage (99.2%, 98.3%) and mutants (27 of 30 and 18 of 20).
- Own checks 12 of 12: `own-targets-tests` failed in the run on a test
  whose broken layout the new tree left inside the O2 window, and passes
  with the test of `6400fd9` on the same layout; cell area with the spares
  aside 16,183.5 um2 against the new limit of 16,338.4 um2 (the release
  netlist without spares, 16,176.6 um2); spare power 5.40, 5.79 and 5.78
  uW at full, partial and idle load. Hand-off views checked in the run's
  clone (25 checks, 0 failed).
- `pad_clash` keeps pads behind a cut frame whose next frame starts a row
  of another queue, and fails with tail keeping disabled.

Open:
- The logic power at full load is 18.02 mW against the goal of 17.82 mW,
  so the sign-off ends `SIGNOFF FAIL` on its goals and release 1.6 is not
  signed off; the goal stands in `signoff/pending` after one attempt. The
  clock tree draws 0.33 mW more than in run 031, 0.30 mW of it in the
  leaf buffers that drive clock gates (64 SLVT BUFx16f against 40), and
  the new logic about 0.17 mW (run 032, section 4). A trial that gave 33
  of those leaves a BUFx8 in the ECO stage moved 30 offset pins out of
  their windows. Made in the tree stage instead (`0eb9cc9`, trial run
  033), the same choice took the logic power to 17.80 mW with setup at
  +42.9 ps and hold at +8.6 ps; it awaits a layout and a full sign-off.
- A pad still remains when the frame ahead of the removed one was selected
  before the removal, or when a first segment of another queue starts a
  row in the same cycle. The first kind is not kept as a tail; by
  reasoning, a reader kept busy by enough of them could be an edge late,
  and no bench run shows it (specification, section 4.6).
- The row write queue's depth is checked by its assertion in every run,
  not derived again for rewound rows (specification, section 13.3).
- Mutant 94 (a removed frame of another queue ends a residue capture wait)
  has no test that catches it; 107 (`waiting[0]` held low) and 3, 9 and 21
  as before.
- Logic power at partial load and idle, 12.01 and 9.10 mW, above the
  1.3 targets of 11.14 and 8.36 mW (in `signoff/pending` since run 028).
- The register port's hold of 31 clk_core cycles after a core reset relies
  on the clock periods of the specification (specification, section 10.3),
  and a switch that sends only the higher classes after reset waits up to
  449 cycles for their first credits at eight queues (integration notes,
  section 12.1).
- The layout without spares, which only sets the cell-area baseline, goes
  on past a global-route overflow; the drc check judges 113 of 564
  windows.

### Release 1.5

Release 1.5 repairs four faults of release 1.4 and lays the design out again
on its outline, pins and floorplan (specification, section 18;
integration notes, section 12). In run 031 its flow reached GDS in about 17
minutes at four threads, and the sign-off took 62 minutes at four jobs.
Each repair has a test that fails on the release 1.4 RTL (run 031, section
1).

Closed in release 1.5 (run 031):
- `SIGNOFF PASS` with the release bench of `8033fcf`, and before it with
  that of `b5c4dbd`, on the same layout: setup (+38.1 ps at SS), hold
  (+9.4 ps at FF), electrical, clocks (port skew 29.7 ps), crossings,
  equivalence and RTL match, gatesim, power (logic 17.55 mW against the
  goal of 17.82 mW), IR, DRC, LVS, routing, bench, coverage (99.7%,
  98.8%), mutants (27 of 30 and 18 of 20; 26 and 16 with the earlier
  bench) and the die and hold goals.
- A core reset of any width ends a waiting clk_core access within four
  clk_reg cycles, and a request raised before the port saw the reset is
  never performed (`short_core_reset`, 32 pulses of 2 to 8 ns).
- Of two headers in consecutive cycles, the first gives up its table
  access to a register access and the second is filtered and counted as
  usual (`table_share_read`, `table_share_write`).
- A frame whose last row a removed frame's pad completes leaves at 8
  cycles when its queue can keep its tail (`pad_tail`).
- Full rate from a start at reset at every queue count from 4 to 8 with a
  switch that passes over a class short of credit, one that starts the
  class holding the most credits and one that keeps strict class order
  (`rate_from_reset`, `rate_reset_most`, `rate_reset_strict`, 511.49 Gb/s
  in each of 90 runs of `bench-queue-counts`).
- Own checks 11 of 12 (the twelfth below): every O1 and O2 pin within its
  window at SS and FF, scan shift of every chain, four-state reset, the
  write-port reset check, the spare checks against the limit from the
  release netlist laid out without spares (15,932.0 against 16,003.5
  um2), and `bench-queues8`; spare power 5.32, 5.68 and 5.67 uW at full,
  partial and idle load. Hand-off views checked in the run's clone (25
  checks, 0 failed).
- `pad_keep`, a backlog of six pad rows in each queue in turn, catches the
  mutants 28, 92 and 104 that the first sign-off of the run left, and the
  second sign-off counts them caught.

Open:
- `pad_tail_random` fails in 11 of its 30 runs of `bench-queue-counts`, so
  that own check fails: after a drained backlog with more rows completed by
  pads than the queues can keep as tails, an uncontended frame leaves at
  E + 9 (specification, section 4.6; interface specification, section
  6.4). Each queue keeps one tail, and the reader has no spare read slot
  to make up a pad row.
- Mutant 94 (a removed frame of another queue ends a residue capture wait)
  has no test that catches it; 108 (`waiting[0]` held low, 104 of run 030)
  and 3, 9 and 21 as before.
- Logic power at partial load and idle, 11.64 and 8.84 mW, above the 1.3 targets of
  11.14 and 8.36 mW (in `signoff/pending` since run 028).
- The register port's hold of 31 clk_core cycles after a core reset relies
  on the clock periods of the specification (clk_reg of about 8.3 to 14.5
  ns at a clk_core of 1 ns, specification, section 10.3).
- A switch that sends only the higher classes after reset waits up to 449
  cycles for their first credits at eight queues (integration notes,
  section 12.1).
- The layout without spares, which only sets the cell-area baseline, goes
  on past a global-route overflow; the drc check judges 113 of 564
  windows.

### Release 1.4

Release 1.4 repairs the RTL and lays it out again with the spare groups of
release 1.3 (specification, section 17; integration notes, section 11). In
run 030 its flow reached GDS in 20 minutes at four threads up to the ECO
stage that stopped, and in 17 more from global route after the restart.
The sign-off took 70 minutes at four jobs. Each repair has a test that fails on
the RTL before it and passes on the repaired RTL (runs 029 and 030, section
1 of each).

Closed in release 1.4 (run 030 unless named):
- `SIGNOFF PASS` with the release bench: setup, hold (+10.3 ps at FF),
  electrical, clocks (port skew 17.7 ps), crossings, equivalence and RTL
  match, gatesim, power (logic 17.48 mW against the 1.4 goal of 17.82 mW),
  IR, DRC, LVS, routing, bench, coverage (99.8%, 98.8%), mutants (27 of
  30, 18 of 20) and the die and hold goals.
- Own checks: 12 of 12 pass, with the transmit tests at every queue count
  and seed (120 runs); `own-spares` and its tests pass again with the final
  cell-area limit (15,650.5 against 15,816.0 um2); spare power 5.21, 5.60
  and 5.59 uW at full, partial and idle load. Hand-off views checked in
  the run's clone (25 checks, 0 failed).
- Uncontended transmit latency of 8 cycles and full rate at every queue
  count from 4 to 8: a staged tail leaves through a two-entry tail copy
  without a row read, frames of whole rows waiting for their reads do not
  hold it back, and a pair stored in the cycle of a residue frame's first
  read is kept (bench `latency_list`, `latency_random`, `residue_clear`;
  `make bench-queues8` and `bench-queue-counts` with `rate_in_turn` and
  `rate_from_reset`, 511.49 to 511.51 Gb/s, six seeds at each count).
- Strict priority among eligible queues whatever their first read costs
  (`priority`, and `priority_long` at 5 to 8 queues).
- Gate states for the time at each edge at any `RATE_TRIM`, on both
  schedules and in the fit check (`trim_gates`, 0 frames off the list).
- Stream-table register access within one cycle under a header in every
  cycle (`table_flood`, headers of the read entry and of another);
  `sw_tx_ready` low from the core reset's assertion (`ready_at_reset`);
  `phy_tx` all 0 from its first edge (`idle_at_reset`); the register port's
  core status synchronized at both edges (four-state core-fall case of
  `own-fourstate`).
- Every O1 and O2 pin judged against its plan at SS and FF, with a
  failing-input test; one tap per O1 pin, and an ECO stage that keeps taps
  on plan and moves a tap that routing took off it; all 142 pins inside
  their windows (skew schedule, section 7).
- The spare check's cell-area limit is 1% above the same netlist laid out
  without spares (`make spare-baseline`, 15,659.4 um2); the spares cost
  nothing measurable in run 030 (15,650.5 um2 with them aside).
- Mutant 27 of run 029 is caught by `table_flood`.

Open:
- Logic power at partial load and idle, 11.65 and 8.85 mW, above the 1.3
  targets of 11.14 and 8.36 mW (in `signoff/pending` since run 028).
- Mutant survivors 3, 9 and 21 as in earlier releases (run 012, section 6),
  104 (`waiting[0]` held low, which cannot change an output but was not
  proved within the sign-off's time) and 92 (a residue clear of another
  queue ends a capture wait). `residue_clear` catches 92 on the RTL of run
  029 but not on the release RTL, whose kept late pair changes the case;
  a better test is open.
- A switch that keeps strict class order and starts at full load from
  reset stalls on initial credits still owed, and at eight queues the rate
  falls to 506.3 to 506.9 Gb/s (specification, section 9). The bridge
  returns one credit per cycle, as the ports allow.
- The outline is fixed at 52.9% starting utilization, since 52% would need
  a die over the locked limit (specification, section 17.1).
- A stream-table register read that waits lets a header captured directly
  after another header go without its lookup (its frame is discarded), and
  a waiting write takes that header's count update; only a frame of one flit
  or one cut by a sop leads there.
- The layout without spares, which only sets the cell-area baseline, goes
  on past a global-route overflow of one gcell edge and past offset pins
  outside their windows.
- The drc check judges 113 of 564 windows.

### Release 1.3

Release 1.3 is commit `d048aa6`, signed off in run 028. Its flow reached
GDS in 25 minutes at four threads (with the ECO stage run twice), and the
sign-off took 61 minutes at four jobs. The baseline of every comparison is
release 1.2 rebuilt from `e02936c` (87,653 cells and 14,570.5 um2, as in
run 025) and measured by the current scripts. A first layout, with the east
strip given to the pair channels as the plan proposed, signed off on every
check but the logic-power goal (run 027, 17.13 mW). A placement trial of
the 1.2 topology with the same spares drew 16.88 mW, so release 1.3 keeps
the east strip (specification, section 16.1).

Closed in release 1.3 (run 028 unless named):
- SIGNOFF PASS with no pending row: setup, hold (+8.4 ps at FF against the
  goal of +5.6 ps), electrical, clocks (port skew 23.7 ps), equivalence and
  RTL match with the spares in, gatesim, power (logic 16.97 mW against the
  goal of 16.99 mW), IR, DRC, LVS, routing, bench, coverage, mutants (27 of
  30, 20 of 20) and the die goal.
- Every own check (10 of 10), among them the scan shift simulation of all
  20 chains with the 228 spare flops in, and the spare checks with their
  failing-input tests.
- 114 spare groups of 15 cells and four spare clock gates, created after
  global placement on a staggered grid made denser at the control units,
  named `spare_*`, tied, fixed and kept from repair (specification,
  section 16): 198.8 um2, 1.35% of cell area; every cell within 28.1 um of
  a group and every flop within 27.3 um of a spare flop of its clock.
- Spare power 5.50, 5.90 and 5.89 uW at full, partial and idle load. The clk_core spare flops sit below gates
  enabled by the core reset; the plan's gates with the enable tied low left
  22 chain links untimed in the early sign-off (run 026), and the strip's
  spare flops stay on clk_reg and clk_tod (R35, R36).
- The congestion map from the 1.3 placement routed without spares; no
  group on a gcell over 90% used or at the egress stack's pin edge; the
  repaired routes with spares at 0 edges over capacity after M6 gave up its
  reserve (R37, run 026).
- The outline derived at 52% from the netlist and the planned spare area
  (468.18 x 116.37 um), utilization 51.4% before and 51.8% after the
  spares, the controls over the centre channel (R38).
- Standard-cell area with the spares aside 14,532.8 um2, 0.26% under 1.2;
  clk_core insertion 281.4 ps at SS against the goal of 335 ps.
- The spare map as a hand-off view, and the hand-off check of the 1.3
  views in run 028's clone (25 checks, 0 failed); the changes against 1.2
  in the integration notes, section 10.
- Review findings R35 to R38 with their outcomes (`doc/design_review.rst`).

Open:
- Logic power at partial load and idle, 11.21 and 8.48 mW, 1.7% and 2.4%
  above 1.2 where 1% is allowed, in `signoff/pending` after two attempts
  (runs 027 and 028). The clock tree draws 0.21 and 0.22 mW more than in
  1.2; the spares draw 6 uW.
- O1 lands 14.2 ps beyond its FF plan, inside the 20 ps tolerance but with
  less room than in 1.2.
- Three spare groups stand in the empty east strip, whose rows the planner
  covers like any other.
- The drc check judges a draw of 113 of 564 windows.
- Mutant survivors 4, 9 and 21, as in 1.1 and 1.2; the fixed transmit
  latency holds at the built `NUM_QUEUES` of 4.

### Release 1.2

Release 1.2 is commit `e02936c`. Run 025 built it from a clean clone to GDS
in 32 minutes at four threads, and its sign-off took 104 minutes at
four jobs; the layout equals that of trial H in run 023 (same DEF
checksums at every stage). The baseline of every comparison is release 1.1
rebuilt from its commit in run 020, measured by the same scripts
(`doc/measurement.rst`).

Closed in release 1.2 (run 025 unless named):
- The 1.1 change folded into the sources; main builds and signs off one
  design, and releases 1.0 and 1.1 are rebuilt from their commits (below).
- The 1.1 baseline rebuilt with run 019's DEF checksums (run 020), measured
  by class: area, hold cells by path class and power at three loads.
- Standard-cell area 14,570.5 um2 after routing, 8.5% under 1.1's
  15,925.4 um2 (goal 8%), from synthesis to the `xp5` and `xp67` cells, a
  tree with fuller leaf clusters, clock gates inferred by synthesis, and
  hold repair against port budgets timed as sign-off times them (runs 021
  and 023).
- Every sign-off check: setup, hold, electrical, clocks (port skew
  18.3 ps at SS), equivalence, RTL match, gatesim, power, IR, DRC, LVS,
  routing, bench, coverage and mutants (27 of 30, 20 of 20).
- Hold at FF +9.0 ps, above the +5.6 ps of 1.1 that the review of 1.1 asked
  to keep; the flow now reads the port budgets after its parasitics, which
  had made it time clk_core's inputs 15 ps better than sign-off (run 023).
- clk_core insertion of 281.8 ps at SS against the goal of 335 ps (R33),
  O1 and O2 within 20 ps of their plans at SS and FF.
- Logic power at idle and partial load under 1.1's (8.28 and 11.03 mW
  against 8.87 and 11.71 mW, R29).
- The outline derived at 52% (464.40 x 116.10 um, specification, section
  15.1) and carried as a goal on die area.
- The write-port check's failing input made from the current sources (R32).
- Review findings R28 to R34 with their outcomes (`doc/design_review.rst`).
- Hand-off views of 1.2 from its own database, checked in run 025's clone
  (24 checks, 13 broken-copy tests, models within 0.85 ps), and the table
  of changes against 1.1 in the integration notes, section 9 (R31).
- The port skew of run 022 (chains ending on O2 registers), mended by
  `a3aa8a6` and passed in runs 024 and 025; `own-targets-tests` with the
  stronger broken copy of `a69c661`, passed in both.

Open:
- Logic power at full load 16.83 mW, 5.8% under 1.1's 17.87 mW where 10%
  is asked (goal 16.08 mW), in `signoff/pending` after three attempts:
  synthesis cells, a rebuilt tree, and inferred clock gates with fuller
  leaf clusters. Flop clock pins (8.10 mW) and the tree with its gates
  (5.15 mW) are 79% of it; at full load the function clocks nearly every
  flop every cycle.
- The outline was fixed from the synthesis of run 022. The final synthesis
  (with inferred gates) would derive a core one row and 20 sites smaller
  (459.00 x 111.51 um, 52.2%); it was kept, and starts at 51.9%
  (specification, section 15.1).
- Clock gates on the walkers' registers were left out: with them the first
  global routes of trial D left 8 gcell edges over capacity in the centre
  column.
- The chains are not reordered by clock arrival (R34); run 023 gives the
  model that found little to gain.
- The drc check judges a draw of 113 of 564 windows.
- Mutant survivors 4, 9 and 21, as in 1.1; the fixed transmit latency
  holds at the built `NUM_QUEUES` of 4.

### Release 1.1

Release 1.1 is signed off (run 019). At its commit, release 1.1 is the patch
`eco/oversize.patch` on a copy of the 1.0 sources and the ECO stages on the
routed 1.0 database (specification, section 14). From an empty `build/`,
run 019 reached the 1.0 GDS in 25 minutes at eight threads and the ECO's
GDS 13 minutes later. The ECO's sign-off took 105 minutes and the 1.0
sign-off 86 minutes, each at four jobs, and the whole `make signoff` took
3 hours 54 minutes. The layouts are those of run 018 (same DEF checksums).

Closed in release 1.1 (run 019 unless named):
- One `make signoff` from a clean clone in which both configurations give
  SIGNOFF PASS and every own check passes on both layouts.
- Blocking after an oversize frame (`BLOCK_OVERSIZE`, `BLOCKED`
  write-one-to-clear, forwarding from writes in flight), with the bench
  tests `blocking`, `block_timing`, `block_reset_core`, `block_reset_reg`
  and `block_reset_tod`, which fail on the 1.0 RTL.
- R21: only the table write port's enable takes the core reset. The own
  check `own-write-port` passes on the 1.1 synthesis and fails on the 1.0
  one.
- Review findings R20 to R27 with their tests (`doc/design_review.rst`).
- The ECO's own sign-off configuration with its `[frozen]` table and goals:
  SIGNOFF PASS, including `lock`, `frozen`, `equiv` of the final ECO netlist
  against the patched synthesis and `rtl` against the patched copy.
- Every own check on the ECO layout, the scan shift simulation with the new
  chain lengths included.
- Hand-off views of release 1.1 from the ECO database, checked in run
  019's clone (24 checks, 13 broken-copy tests, model timing within
  1.37 ps), and those of 1.0 in the same clone.
- The ECO stage's timing agrees with the sign-off on port paths within
  1.2 ps at every corner (runs 016 and 018).
- Own checks run each in a make call of their own and end with a summary
  that names any check that did not run.
- Mutants 90 and 92 of the 1.1 control draw, caught by `residue_wait` and
  `read_again` (20 of 20 in run 019).

Open:
- Mutant survivors 4, 9 and 21 in both configurations, and 91 in release
  1.0, whose reason in run 012 no longer holds. The 1.1 bench catches it
  as 92 (`residue_wait`). Survivors 4, 9 and 21 change registers that a
  reset or the interface protocol keeps from the ports (run 012, section
  6), so no port shows them; they stay listed.
- The drc check judges a draw of 116 of 576 windows in each release.
- The fixed transmit latency holds at the built `NUM_QUEUES` of 4
  (specification, section 12).
- The smallest margins stay those of 1.0: clk_core insertion at SS leaves
  4.4 ps and hold at FF 5.6 ps.

Open in release 1.0 only: the table write at a core reset (R21, below), and
survivor 91.

## Release 1.0

Release 1.0 is commit `8f32b11`. Its figures come from run 015 on commit
`991c5f8`, whose build inputs `8f32b11` keeps unchanged. Nothing is pending
in `signoff/pending`. The hand-off views are built by `make handoff` into
`build/handoff/` (see `doc/integration.rst`).

Release 1.0 resets the stream table's word select (`update0_high`) with its
write enable. The core reset is asserted asynchronously, so a count update
that meets its first edge can be written into the low word of an entry that
survives the reset (design review, R21). The own check `own-write-port`
fails on the 1.0 netlist for this reason. The fault stays open in release
1.0 and is closed in release 1.1.

## Release 1.1

Release 1.1 adds the blocking of a stream after a well-formed oversize
frame (interface specification, section 7.3) and closes R21, as a functional
ECO on the routed database of release 1.0 (specification, section 14). At
`c3b0b10` the 1.0 sources are unchanged, and the RTL, model and bench
changes are the patch `eco/oversize.patch`, which make applies to a copy of
the sources. On main the patch is part of `rtl/`, the reference model, the
model tests and the bench, whose cases the patched model writes. The run
records are runs 016 (timing of the ECO stage against the sign-off), 017
(the ECO trials), 018 (the first clean-clone run, whose 1.0 part a stop
ended) and 019 (the release run).

## Rebuilding releases 1.0, 1.1 and 1.2

Main builds only the current release, so each earlier one is rebuilt from
its commit in a git worktree of its own, with a build folder of its own
(`build/` may be a link to a folder elsewhere):

    git worktree add ../tsb-1.0 8f32b11
    git worktree add ../tsb-1.1 c3b0b10
    git worktree add ../tsb-1.2 e02936c

The targets at each commit are listed below.

| Release | Commit | Build | Sign-off and hand-off |
|---|---|---|---|
| 1.0 | `8f32b11` | `make gds` | `make signoff`, `make handoff`, `make check-handoff` |
| 1.1 | `c3b0b10` | `make eco-gds` | `make eco-signoff`, `make eco-handoff`, `make eco-check-handoff` |
| 1.2 | `e02936c` | `make gds PNR_THREADS=4` | `make signoff`, `make handoff`, `make check-handoff` |

At `c3b0b10`, `make eco-gds` builds the 1.0 database through its end-stage
ECO and then the ECO layout on it, and `make signoff` signs off both
releases, the ECO first, as in run 019. The sign-off's lock check compares
an old commit with today's lock, so a rebuilt release is judged by its
figures rather than signed off again. Run 020 rebuilt release 1.1 this way,
and its DEF checksums equal those of run 019 (`runs/020_baseline_1_1.rst`).
Release 1.2 depends on the thread count of its layout stages, and four
threads give the layout of run 025.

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
(`signoff run signoff/harmonium_tsb.toml --only lock,design,bench,coverage,mutants`),
the model tests, synthesis and the layout flow through detailed placement
(which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), equivalence of the
placed netlist with the RTL, `signoff run --early` on the placed DEF, and
the own checks of a landing (`ci-own`). These are the floorplan and scan
target check, the scan shift simulation of every chain and the four-state
reset simulation, each with its failing-input tests, and the write-port
reset check on the synthesis, whose tests need the failing input that
`make write-port-case` builds, and the transmit tests at eight queues
(`bench-queues8`). The flow through detailed placement holds
the spare stages, whose planner needs NumPy (`.ci/run` installs it where it
is missing). A rehearsal of `.ci/run` from a clean clone of `9e0e91f` with
no HOME passed in 456 seconds, and one of `3b21cdc` (the release 1.3
floorplan) in 520 seconds while run 028 shared the machine. Rehearsals of
`082acf2` (release 1.4) and `0237282` passed in 694 and 682 seconds. A
rehearsal of `6597fb1` (release 1.5) passed in 617 seconds, and one of
`b4f68c2` (with `pad_keep`) in 767 seconds, each while a sign-off of run
031 shared the machine. A rehearsal of `294e265` (release 1.6 with the
pending list of run 032) passed in 735 seconds while power runs of run 032
shared the machine, and one of `40563a7` (with the tree-stage change of
`0eb9cc9`, which the CI flow does not reach) in 784 seconds. A rehearsal
of `c0b2b9f` (release 1.7) passed in 834 seconds while a sign-off of run 034
shared the machine, and one of `92df113` (its run record) in 750 seconds. A
rehearsal of `a2ca8f9` (release 1.8 before its run record) passed in 830
seconds while power runs of run 035 shared the machine, and one of
`893fa2c` (its run record) in 791 seconds. A rehearsal of `58b57ee`
(release 1.9 with its run record) passed in 1,043 seconds on a new machine.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make gds`, `make pictures`, `make equiv`, `make early`,
`make own-targets`, `make handoff` and `make check-handoff` (GDS, LEF,
Liberty for both modes at three corners, netlist, SPEF, stand-alone SDC and
the spare map in `build/handoff/`, and their checks), and
`make signoff`, which rebuilds from a clean checkout to GDS, then runs the
full `signoff run` with four jobs (`SIGNOFF_JOBS`, since more outgrow 48 GB
at this size), every own check (`make own-checks`), with the target
scripts on the extracted layout, the power runs of the partial and idle
loads and the spare power check. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.
The hand-off targets also take a layout folder made elsewhere, which they
only read: `make check-handoff PNR_DIR=DIR -o DIR/final.odb -o DIR/final.def
-o DIR/final.v -o DIR/final.gds` keeps make from running any layout stage.
From an empty `build/` the flow of release 1.3 took 16 minutes to GDS at
four threads and the whole `make signoff` 83 minutes in run 027. For
release 1.2 the flow took about 32 minutes to
GDS at four threads, the default of `PNR_THREADS` and `THREADS`, and its
sign-off 104 minutes at four jobs (run 025). The layout depends on the
thread count: four threads gave the release layout in runs 023 and 025. Results go to `build/`, which may be a link to a folder
elsewhere.

### Measurements

`make measure-area`, `measure-hold`, `measure-power-idle`,
`measure-power-partial` and `measure-power-full` measure a layout folder
(`MEASURE_LAYOUT`, which they only read) by class: cells and area, hold cells
by the paths they serve with the mode and corner that needs them, and power
by group at three loads, the idle and partial ones each a sign-off power
run of about 15 minutes (`signoff/harmonium_tsb_load.toml`).
`make measure-tests` runs the scripts on broken inputs.
`make spare-baseline` lays the same netlist out without spares in
`build/pnr_bare` (`PNR_SPARES=0`) and measures its area, from which the
cell-area limit of `own-spares` is derived.
`doc/measurement.rst` gives the classes, the settings for the release 1.1
baseline and the choice of workloads.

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
| `own-fourstate` | four-state reset simulation of the RTL and the synthesized netlist, and of the RTL with the core reset falling inside clk_reg capture windows during core accesses |
| `own-targets` | starting utilization, clock tree (every O1 and O2 endpoint within 20 ps of its plan at SS and FF), hold buffers and SLVT share |
| `own-write-port` | the core reset reaches no register of the stream table write port but its write enable |
| `own-spares` | spare share and cell area, complete groups, reach, ties, open outputs, spare gates and clocks, chains |
| `bench-queues8` | the transmit tests at `NUM_QUEUES` 8 in a bench build of their own: rate from credits back and from reset with three switch kinds, latency (also after removed frames) and priority |
| `bench-queue-counts` | the same tests at `NUM_QUEUES` 4 to 8, a build for each, seeds 1 to 5 and 18, and three further runs at five and eight queues |
| `own-spare-power` | spare power at full, partial and idle load, at most 40 uW each (after the power runs of `make signoff`) |

The write-port check reads `OWN_WRITE_PORT_NETLIST`, the synthesis
(`build/syn/harmonium_tsb.v`) by default, and passes only when no
write-port register other than the write enable has the synchronized core
reset in its input cone, clock-gate enables included (interface
specification, section 9). Its tests run it on `OWN_WRITE_PORT_FAILING`,
where it must fail on the word select `update0_high`, and on copies with the
reset cut, where it must pass. By default that input is built from the
current sources by `make write-port-case`. The patch
`tests/cases/write_port_reset/word_select_reset.patch` puts the word select
reset of release 1.0 back into a copy of `rtl/rx_filter.sv`, with the
write-port gate held open during reset as in 1.0. The copy is synthesized
with the core reset synchronizer alone (`rx_filter_top` in the same folder)
into `build/own/write_port_case/syn/`, which takes about 6 seconds at four
threads against about a minute for the whole design.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, measurement |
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
