# maribo-rbs

`rbs_top` is the restbus frame engine of a vehicle hardware-in-the-loop
tester's interface chip. One engine builds the periodic and on-change frames
of all 16 bus channels: a 512-slot timing wheel and an event queue pick the
frames, a packer merges one signal placement a cycle into 512-bit assembly
slots, and an E2E unit adds the alive counter and CRC before the frame leaves
on a 64-bit AXI4-Stream. It is hardened flat in IHP SG13G2 at 120 MHz with
13 SRAM macros, full scan and MBIST through an IEEE 1149.1 TAP.

![Layout of rbs_top](doc/images/rbs_top.png)

## Targets and results

Figures come from the whole sign-off run of the layout that `make` builds
from commit `eceace4` (runs/011), unless a row names another run. Slow is
1.08 V and 125 C and fast is 1.32 V and -40 C. Every timing figure has 5% OCV
and 0.25 ns (setup) or 0.05 ns (hold) of uncertainty, on parasitics
extracted from the routed layout.

| Target | Specification | Result |
|---|---|---|
| `clk_core` | 120 MHz (8.333 ns) at the slow corner | met, setup slack +1.495 ns in func and mbist at slow |
| `clk_cfg`, `tck` | 60 MHz (16.666 ns) edge-aligned, 25 MHz asynchronous | met in every mode |
| Hold | every mode at slow and fast | met, worst +0.081 ns (func and mbist, fast) |
| Scan shift and capture | 25 MHz on both functional clocks | met, setup +1.421 ns, hold +0.106 ns |
| Sustained rate | one placement a cycle | 1,000 placements per 1,000 cycles (bench run `test=workload`) |
| Size | about 32,000 cells | 30,974 cells synthesized (28,726 logic cells), 40,985 placed with scan, clock trees, repair and ties |
| Assembly slots | 3 to 6 | 5, the count nearest 32,000 cells (runs/001) |
| Utilization | 56% | 56.2% |
| Outline | near 3:2 | die 2,427.84 x 1,644.30 um (3.99 mm2), core 2,408.64 x 1,606.50 um, frozen at RTL freeze (runs/007) |
| Static IR drop | 1.6% at the peak workload's power | 0.214% (2.57 mV) at 70.2 mW |
| Scan | 8 chains within 8 flops, lockup latches between trees | 8 chains of 887 and 888 flops, 5 lockup latches, shift passes on the routed netlist |
| MBIST | 13 macros within 8,000 cycles, passing on the routed netlist | all 13 pass in 5,638 cycles |
| Routing | no overflow, no violation | 0 global-route overflow, 0 router and DRC markers, LVS clean |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 |

## Status

The sign-off command gives SIGNOFF PASS on that layout, with every check
passing (runs/011). The design is not signed off, because one of the
project's own checks fails on it and stands in `signoff/pending`:

- The scan capture check of the SRAM inputs detects 63 of 108 sampled
  stuck-at faults on the functional SRAM input nets, with 25 more that cannot
  be tested by construction. It misses MEN stuck-at-1 on 12 pins, because
  the collars compress the enables ahead of the wrappers' gate, the
  stuck-at-0 of 7 tied mask pins, and one data pin that its patterns do not
  excite (runs/010).

The other own checks pass on the routed netlist and layout: the four-state
reset run, the scan shift, MBIST through the TAP, the clock report and the
TopMetal2 spacing (runs/009, runs/011). Also open:

- The project's own equivalence check of the routed netlist (outside CI)
  came out undecided. The sign-off command's equivalence and RTL checks of
  the final netlist pass.
- Five mutants survive. None of them can be reached at the ports while the
  memories work.

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs the sign-off command's lock,
design and bench checks (with mutants), the flow through global placement with
its placed-design check, the equivalence of the placed netlist with the RTL,
and the sign-off command's early run on the placed layout.

`make` rebuilds every result from the committed files, `make signoff` runs the
whole sign-off and the project's own checks, and `make views` writes the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains, MBIST
results).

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
