# maribo-rbs

`rbs_top` is the restbus frame engine of a vehicle hardware-in-the-loop
tester's interface chip. One engine builds the periodic and on-change frames
of all 16 bus channels: a 512-slot timing wheel and an event queue pick the
frames, a packer merges one signal placement a cycle into 512-bit assembly
slots, and an E2E unit adds the alive counter and CRC before the frame leaves
on a 64-bit AXI4-Stream. It is hardened flat in IHP SG13G2 at 120 MHz with
13 SRAM macros, full scan and MBIST through an IEEE 1149.1 TAP, and also
built as a 150 MHz grade.

![Layout of rbs_top](doc/images/rbs_top_120.png)

## Release 1.1

Release 1.1 is commit `4551c70`. It adds a 150 MHz grade of the same RTL to
the 120 MHz grade of release 1.0. `make` and `make signoff` build and sign
off the 120 MHz grade; with `GRADE=150` they build and sign off the 150 MHz
grade in a build folder of its own. The release run of each grade (runs/017)
built it from a fresh clone of `4551c70` with an empty `build/` and ran
`make signoff` with the sign-off command's release bars. The 120 MHz grade
was signed off there, with the routed netlist and figures of release 1.0
(runs/013); the 150 MHz grade ended in SIGNOFF FAIL with 27 checks passed,
on one run of the locked testbench that fails on a race at its own end and
the checks that need it. Commits up to `65b6799` added documents and records
only.

## After release 1.1

Commit `68f5e9f` (runs/018) keeps every SRAM read register off the scan
chain ends in the 150 MHz grade, which brings its port skew from 0.494 ns to
0.171 ns, and has the ECO stage route one net again that sign-off's routing
check flagged in the new layout. It adds assertions on the packer's and the
assembly's slot indices, and states in Interface of rbs_top what clearing
`run` lets leave and what `STATUS.active` shows. The later commits add
documents and records only.

Both grades were built from a fresh clone of `68f5e9f` with an empty
`build/`. The 120 MHz grade is signed off again: SIGNOFF PASS with 31 checks
under the release bars, every own check passing, and the routed netlist of
release 1.0. The 150 MHz grade gives SIGNOFF OPEN: 26 checks pass, every own
check passes, and the four checks that stay open are those of the listed
testbench run.

That run needs a change to the locked testbench, and the sign-off command
takes no change to a locked file and refuses to leave the lock open. The fix
of the testbench and a fix of the model's placement mixes stand as patches
in `signoff/lock_changes`. `make lock-changes` applies them to copies and
runs every bench test and the random test with seeds 1 to 40: all pass at
both periods (runs/018). The 150 MHz grade can be signed off once the lock
holds the patched files.

The picture above is the 120 MHz grade; the 150 MHz grade's is
`doc/images/rbs_top_150.png`.

## Targets and results

Slow is 1.08 V and 125 C and fast is 1.32 V and -40 C. Every timing figure
has 5% OCV and the uncertainties below, on parasitics extracted from the
routed layout. The 120 MHz figures come from runs/013, which runs 016, 017
and 018 repeated, and the 150 MHz figures from runs/018.

| Target | Specification | 120 MHz grade | 150 MHz grade |
|---|---|---|---|
| `clk_core` | 120 MHz, or 150 MHz in the second grade, at the slow corner with OCV, hold at fast too | setup +1.468 ns in func and mbist at slow, hold +0.062 ns at fast | setup +0.109 ns at slow, hold +0.042 ns at fast |
| `clk_cfg`, `tck` | twice the `clk_core` period, edge-aligned from the same source; 25 MHz asynchronous | 16.666 ns and 40 ns, met in every mode and corner | 13.332 ns and 40 ns, met in every mode and corner |
| Uncertainty | setup 250 ps, hold 50 ps | applied in every mode | applied in every mode |
| Modes | functional, scan shift and capture at 25 MHz on both functional clocks, MBIST at the `clk_core` rate under TAP control | all four met at slow, typical and fast; scan +1.730 ns setup, +0.093 ns hold | all four met; scan +0.467 ns setup, +0.042 ns hold |
| Input and output delay | update stream 3.75 ns, egress 4.2 ns, AXI4-Lite 6.7 ns, TAP 20 ns | met; port skew 0.240 ns | met; port skew 0.171 ns |
| Sustained rate | one placement per cycle | 1,000 placements per 1,000 cycles (bench run `test=workload`) | 1,000 placements per 1,000 cycles |
| Size | 32,000 cells; assembly slots planned 4, accepted 3 to 6 | 5 slots; 31,126 cells synthesized (28,741 logic cells), 40,161 placed | 5 slots; 31,034 synthesized (28,816 logic cells), 40,282 placed |
| Outline | rectangle near 3:2, at 56% utilization | die 2,427.84 x 1,644.30 um (3,992,097 um2, goal 3,992,100), 56.2% | the same die, 56.3% |
| Edges | updates west, egress east, AXI4-Lite and TAP north | as specified, checked in CI | as specified |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5 | signals on Metal2 to Metal5 |
| IR drop | under 2% per rail at 1.25 times the peak workload's power, which the sign-off limit states as 1.6% at the workload's own power | 0.229% (2.75 mV) at 70.6 mW | 0.247% (2.97 mV) at 89.9 mW |
| Supply | six taps per rail from TopMetal2 straps on the north and south edges | six taps per rail on each edge; no TopMetal2 in the block | the same |
| Scan | 8 chains ordered by placement, within 8 flops, a lockup latch wherever a chain crosses between clock trees | 8 chains of 887 and 888 flops, 4 lockup latches; shift passes on the routed netlist, also with delays at slow and fast | the same |
| SRAM inputs in scan | every stuck-at fault of the nets that drive the SRAM inputs detected or untestable by construction | 1,251 of 1,364 detected, 113 untestable by construction, 0 missed | 1,228 of 1,342 detected, 114 untestable by construction, 0 missed |
| MBIST | March C- on every macro through the TAP, within 8,000 core cycles, passing on the routed netlist | all 13 pass in 5,638 cycles, also with delays at slow and fast | all 13 pass in 5,638 cycles at 150 MHz, also with delays at slow and fast |
| Routing | no overflow, no violation, DRC and LVS clean | 0 overflow, 0 router and DRC markers, LVS clean | the same |
| Coverage | 90% of lines and of branches | 99.85% of lines, 99.83% of branches | not measured: needs every bench run (pending) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | not measured: needs every bench run (pending) |

The sign-off command's equivalence and RTL checks are the project's proof
that the routed netlist equals the synthesized netlist and the RTL. Their
notes bound what they prove, in both grades (runs/018): both comparisons
hold `scan_en` and `test_mode` at 0 and leave out the scan outputs, and the
RTL comparison rests on 20,000 random cycles for 18 of its 24,708 compare
points (the E2E unit's data terms).

## Status

Closed: the 120 MHz grade is signed off (runs/017, runs/018). The 150 MHz
grade meets its clock, port, MBIST, scan, power and layout targets on the
frozen outline, and every check but the listed testbench run passes
(runs/018). The plan of the SRAM clocks at 150 MHz is in the specification
(Clocks, SRAM clocks at 150 MHz) and runs/015. Reads past the end of the
packer's and the assembly's slot arrays, which synthesis warns of, are
asserted against in every bench run (runs/018).

Open, and listed:

- At 150 MHz the locked testbench's run `test=random,seed=2` clears `run`
  while a tick is still pending, which the design discards as specified;
  the run, gatesim of it on both netlists, coverage and mutants stand in
  `signoff/pending` under `rbs_top-150` (runs/016). The fix is
  `signoff/lock_changes/testbench.patch` and takes effect once the lock
  holds it (runs/018).
- The locked model tries only 64 of the mixes of old and new placements of
  a frame read while they are rewritten, and misses the one that the design
  read with seed 34 at 120 MHz, which is not a sign-off run. The fix is
  `signoff/lock_changes/model.patch` (runs/018).
- Weaknesses of the testbench and model found on the way, listed in
  runs/018: the simulator's own build runs every seed of the random test
  the same way, the patched model still admits a stale placement read within
  about one configuration access of its write, and the model does not check
  when a walk happens.
- Mutants 5 and 18 survive. Neither changes anything that a port or an MBIST
  result shows (runs/013).

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement
with its placed-design check and its floorplan and scan targets, the
equivalence of the placed netlist with the RTL, and the sign-off command's
early run on the placed layout.

`make` rebuilds every result from the committed files. `make signoff` runs
the whole sign-off and the project's own checks side by side, and
`make views` writes the hand-off views into `build/rbs_top_120/views`, or
`build/rbs_top_150/views` with `GRADE=150`: GDS, LEF,
Liberty at three corners, netlist, SPEF, an SDC for each mode, SDF, the scan
chain definition, the TAP instruction map and the MBIST and scan results of
the routed netlist. `make lock-changes` runs the testbench and model with
the patches of `signoff/lock_changes` applied to copies of them, at the
grade's period.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for pictures and the GDS
merge, Verilator for `make lock-changes`, and the four tools that
`tools/README.rst` lists with their versions and the steps each one runs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: units, pipeline, rates, memories, clocks, resets, modes, test, floorplan, power |
| `doc/interface.rst` | Everything seen at the ports and registers |
| `doc/integration.rst` | Notes for the chip's integration |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `runs/` | The run table and a record of each deciding run |
