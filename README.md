# maribo-rbs

`rbs_top` is the restbus frame engine of a vehicle hardware-in-the-loop
tester's interface chip. One engine builds the periodic and on-change frames
of all 16 bus channels: a 512-slot timing wheel and an event queue pick the
frames, a packer merges one signal placement a cycle into 512-bit assembly
slots, and an E2E unit adds the alive counter and CRC before the frame leaves
on a 64-bit AXI4-Stream. It is hardened flat in IHP SG13G2 at 120 MHz with
13 SRAM macros, full scan and MBIST through an IEEE 1149.1 TAP.

![Layout of rbs_top](doc/images/rbs_top_120.png)

## Release 1.0

Release 1.0 is commit `f847fca`. The design, its constraints and its
scripts last changed in commit `7071433`, whose closing run (runs/013) is the
source of every figure below: `make signoff` from a fresh clone with an empty
`build/` and 8 threads gave SIGNOFF PASS with 30 checks, and every one of the
project's own checks passed. The release run (runs/014) repeated it from a
fresh clone of `f847fca` with the sign-off command's release bars, in 36
minutes: SIGNOFF PASS with 31 checks, every own check passing, the same
routed netlist and the same figures. The pending list `signoff/pending` is
empty. The commits after `7071433` add documents and records only.

## Targets and results

Slow is 1.08 V and 125 C and fast is 1.32 V and -40 C. Every timing figure
has 5% OCV and the uncertainties below, on parasitics extracted from the
routed layout.

| Target | Specification | Result (runs/013) |
|---|---|---|
| `clk_core` | 120 MHz, at the slow corner with OCV, hold at fast too | setup +1.468 ns in func and mbist at slow, hold +0.062 ns at fast |
| `clk_cfg`, `tck` | 60 MHz edge-aligned from the same source, 25 MHz asynchronous | met in every mode and corner |
| Uncertainty | setup 250 ps, hold 50 ps | applied in every mode |
| Modes | functional, scan shift and capture at 25 MHz on both functional clocks, MBIST at 120 MHz under TAP control | all four met at slow, typical and fast; scan +1.730 ns setup, +0.093 ns hold |
| Input and output delay | update stream 3.75 ns, egress 4.2 ns, AXI4-Lite 6.7 ns, TAP 20 ns | met; port skew 0.240 ns |
| Sustained rate | one placement per cycle | 1,000 placements per 1,000 cycles (bench run `test=workload`) |
| Size | 32,000 cells; assembly slots planned 4, accepted 3 to 6 | 5 slots; 31,126 cells synthesized (28,741 logic cells), 40,161 placed with scan, clock trees, repair and ties |
| Outline | rectangle near 3:2, at 56% utilization | die 2,427.84 x 1,644.30 um (3,992,097 um2, goal 3,992,100), utilization 56.2% |
| Edges | updates west, egress east, AXI4-Lite and TAP north | as specified, checked in CI |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 |
| IR drop | under 2% per rail at 1.25 times the peak workload's power, which the sign-off limit states as 1.6% at the workload's own power | 0.229% (2.75 mV) at 70.6 mW |
| Supply | six taps per rail from TopMetal2 straps on the north and south edges | six taps per rail on each edge; no TopMetal2 drawn in the block |
| Scan | 8 chains ordered by placement, within 8 flops, a lockup latch wherever a chain crosses between clock trees | 8 chains of 887 and 888 flops, 4 lockup latches; shift passes on the routed netlist, also with delays at slow and fast |
| SRAM inputs in scan | every stuck-at fault of the nets that drive the SRAM inputs detected or untestable by construction | 1,251 of 1,364 detected, 113 untestable by construction, 0 missed |
| MBIST | March C- on every macro through the TAP, pass/fail and failing address per macro, within 8,000 core cycles, passing on the routed netlist | all 13 pass in 5,638 cycles on the routed netlist, also with delays at slow and fast; a planted fault fails only its macro at its address |
| Routing | no overflow, no violation, DRC and LVS clean | 0 overflow before detailed routing, 0 router and DRC markers, LVS clean |
| Coverage | 90% of lines and of branches | 99.85% of lines, 99.83% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 |

## Status

Closed: the sign-off command's whole run passes on the layout of `7071433`,
and so do the project's own checks on its routed netlist: the four-state
reset run, the scan shift through all 8 chains, the scan capture check of the
SRAM inputs on every fault, MBIST through the TAP, the clock report and the
TopMetal2 spacing (runs/013). The hold buffers that the observation stage had
caused fell from 1,096 to 631 (runs/013).

Open, and listed in the closing run's record:

- Mutants 5 and 18 survive. Neither changes anything that a port or an MBIST
  result shows (runs/013).
- The project keeps no equivalence proof of the routed netlist of its own; a
  trial of one ended without an answer (runs/012). The sign-off command's
  equivalence and RTL checks pass on it.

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
`make views` writes the hand-off views into `build/rbs_top/views`: GDS, LEF,
Liberty at three corners, netlist, SPEF, an SDC for each mode, SDF, the scan
chain definition, the TAP instruction map and the MBIST and scan results of
the routed netlist.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for pictures and the GDS
merge, and the four tools that `tools/README.rst` lists with their versions
and the steps each one runs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: units, pipeline, rates, memories, clocks, resets, modes, test, floorplan, power |
| `doc/interface.rst` | Everything seen at the ports and registers |
| `doc/integration.rst` | Notes for the chip's integration |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `runs/` | The run table and a record of each deciding run |
