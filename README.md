# maribo-rbs

`rbs_top` is the restbus frame engine of a vehicle hardware-in-the-loop
tester's interface chip. It builds the periodic and on-change frames of all 16
bus channels, merging one signal placement a cycle into 512-bit assembly slots,
and sends them with an alive counter and CRC on a 64-bit AXI4-Stream. It is
hardened flat in IHP SG13G2 with 13 SRAM macros, full scan and MBIST through an
IEEE 1149.1 TAP, at 120 and 150 MHz on a die near 3:2 and on a square die.

![Layout of rbs_top, release 1.6 at 120 MHz](doc/images/rbs_top_fixes_120.png)

*Release 1.6 at 120 MHz on the 3:2 die (runs/027), with its 48 spare cell islands ringed.*

## Targets and results

Each column is a current layout, and each figure comes from its release run
in runs/027, at the sign-off commit that the Releases table gives. Slow is 1.08 V and 125 C,
fast is 1.32 V and -40 C, and timing has 5% OCV on the routed parasitics.

| Target | 3:2, 120 MHz, release 1.6 | 3:2, 150 MHz, release 1.6 | Square, 120 MHz, release 2.2 | Square, 150 MHz, release 2.2 |
|---|---|---|---|---|
| `clk_core` at 120 or 150 MHz, func and mbist: setup at slow, hold at fast | +1.460 ns, +0.024 ns | +0.142 ns, +0.060 ns | +1.467 ns, +0.019 ns | +0.151 ns, +0.063 ns |
| Scan modes: setup, hold | +2.070 ns, +0.072 ns | +1.188 ns, +0.073 ns | +1.521 ns, +0.097 ns | +1.001 ns, +0.081 ns |
| Port skew, limit 0.5 ns | 0.118 ns | 0.137 ns | 0.170 ns | 0.148 ns |
| One placement a cycle (`test=workload`); P = L + 1 at one beat a cycle (`test=e2e`) | 1,000 per 1,000 cycles; 64, 96 and 128 cycles | the same | the same | the same |
| Outline near 3:2, or the slot of 1,998 x 1,998 um, at 56% +- 3 points: die, placed cells, utilization | 2,427.84 x 1,644.30 um, 41,241, 56.9% | the same die, 41,530, 57.1% | 1,997.76 x 1,995.84 um, 42,569, 57.2% | the same die, 41,874, 57.1% |
| Power at the workload; IR drop, limit 1.6% | 71.53 mW; 0.207% (2.49 mV) | 89.96 mW; 0.271% (3.26 mV) | 72.22 mW; 0.255% (3.06 mV) | 89.90 mW; 0.309% (3.71 mV) |
| 8 scan chains within 8 flops | 920 to 921 flops, 3 lockup latches | 919 to 921 flops, 5 lockup latches | 920 to 921 flops, 9 lockup latches | 920 to 921 flops, 7 lockup latches |
| SRAM input faults in scan: detected, the rest untestable by construction, none missed | 1,215 of 1,328 detected | 1,237 of 1,350 | 1,205 of 1,318 | 1,288 of 1,402 |
| MBIST within 8,000 cycles; `IDCODE` | 13 of 13 in 5,638 cycles; `0x2B510001` | the same; `0x3B510001` | the same; `0x2B511001` | the same; `0x1B512001` |
| Routing, DRC and LVS | 0 overflow, 0 markers, clean | the same | the same | the same |
| Spare cells within 360 um of every logic cell | 48 islands; 287.5 um | 48 islands; 296.7 um | 48 islands; 334.4 um | 48 islands; 333.9 um |
| Coverage of lines and branches, 90%; mutants, 26 of 30 and 14 of 20 in control | 99.85%, 99.83%; 28 of 30, 20 of 20 | the same | the same | the same |
| Planted faults caught | 49 of 49 | 49 of 49 | 50 of 50 | 50 of 50 |

The sign-off command's equivalence and RTL checks are the project's proof that
the routed netlist equals the synthesized netlist and the RTL. Both hold
`scan_en` and `test_mode` at 0 and leave out the scan outputs. The release
notes give the full targets and every release's figures (Release notes of
rbs_top, Targets and results).

## Releases

With no selection, `make`, `make signoff` and `make views` build release 1.6
at 120 MHz. `GRADE=150` selects the 150 MHz grade and `SQUARE=2` release 2.2
on the square die. `FIXES=1` is now the default, and the table keeps it
because the layout commits of releases 1.6 and 2.2 need it. The Makefile and
`make ci` build those two releases alone. Releases 1.0 to 2.1 are built and
signed off from the commits in their rows, with their selections, and their
ECO and layout scripts, patches, sign-off configurations and faults files
stay in the tree. The sign-off commit holds the testbench, model, ECO tests
and faults that a layout was last signed off with.

| Release | Layout commit | Sign-off commit | Make selection | Sign-off configuration | Run record |
|---|---|---|---|---|---|
| 1.0 | `f847fca` | `f847fca` | `make signoff` at its commit | `signoff/rbs_top.toml`, `rbs_top` | runs/013, runs/014 |
| 1.1 | `4551c70` | `4551c70` | `GRADE=120` or `GRADE=150` at its commit | `signoff/rbs_top.toml`, `rbs_top-120`; `rbs_top-150` ended in SIGNOFF FAIL | runs/017 |
| 1.2 | `5b5c5df` | `5b5c5df` | `FROZEN=1 GRADE=120` or `GRADE=150` | `signoff/rbs_top.toml`, `rbs_top-120` and `rbs_top-150` | runs/019 |
| 1.3 | `5b5c5df` | `5b5c5df` | `SPARES=0 GRADE=120` or `GRADE=150` | `signoff/rbs_top_status.toml`, `rbs_top-120-status` and `rbs_top-150-status` | runs/020 |
| 1.4 | `070f154` | `070f154` | `ACCESS_ERROR=0 GRADE=120` or `GRADE=150` | `signoff/rbs_top_spares.toml`, `rbs_top-120-spares` and `rbs_top-150-spares` | runs/021 |
| 1.5 | `1cebfd1` | `33e170d` | `GRADE=120` or `GRADE=150` | `signoff/rbs_top_access_error.toml`, `rbs_top-120-access-error` and `rbs_top-150-access-error` | runs/022, runs/026 |
| 2.0 | `87f1e6b` | `87f1e6b` | `SQUARE=1` | `signoff/rbs_top_square.toml`, `rbs_top-120-square` | runs/023 |
| 2.1, 120 MHz | `5c7003c` | `33e170d` | `SQUARE=2 GRADE=120` | `signoff/rbs_top_square_v1.toml`, `rbs_top-120-square-v1` | runs/024, runs/026 |
| 2.1, 150 MHz | `5c7003c` | `33e170d` | `SQUARE=2 GRADE=150` | `signoff/rbs_top_square_150.toml`, `rbs_top-150-square` | runs/024, runs/026 |
| 1.6, 120 MHz | `3353900` | `89755f0` | `FIXES=1 GRADE=120` | `signoff/rbs_top_fixes_120.toml`, `rbs_top-120-fixes` | runs/027 |
| 1.6, 150 MHz | `d8a3816` | `d8a3816` | `FIXES=1 GRADE=150` | `signoff/rbs_top_fixes_150.toml`, `rbs_top-150-fixes` | runs/027 |
| 2.2, 120 MHz | `629e1c3` | `89755f0` | `SQUARE=2 FIXES=1 GRADE=120` | `signoff/rbs_top_square_v2.toml`, `rbs_top-120-square-fixes` | runs/027 |
| 2.2, 150 MHz | `3735518` | `b727893` | `SQUARE=2 FIXES=1 GRADE=150` | `signoff/rbs_top_square_150_v1.toml`, `rbs_top-150-square-fixes` | runs/027 |

## Status

Releases 1.6 (the 3:2 die) and 2.2 (the square) fix the TAP reset, the
egress rate and the partial write, and are signed off in both grades under
the release bars with the testbench and model that the lock holds: SIGNOFF
PASS with 31 checks each, every planted fault caught and every own check
passing (runs/027). Since `ef31ae4` the build and CI hold these four layouts
alone, and each builds from that commit to its signed-off databases
(runs/028).

Open, and listed:

- Releases 1.2 to 2.1 fail `test=resets`, `test=e2e` and `test=collisions`
  in both grades, release 1.2's coverage and mutant runs stop there, and the
  figures probe fails their 8 partial-write figures (runs/027, with the
  figures). Their other bench-dependent checks were not run again, and their
  layouts were not rebuilt. They are built from their own commits, outside
  the build and CI.
- A partial write's first collision holds the packer for one cycle even
  where the write would have found a free edge within three (runs/027).
- The testbench bounds only the first frame of a quiet walk from above.
  It takes a partial write as new anywhere from H + 9 to H + 12. It bounds
  the scheduler's descriptor reads without timing them, does not time heads
  and links, and its `STATUS` slot check misses a walk two edges late (the
  header check catches it). After a core reset in test mode it takes the
  scheduler phase as unknown (runs/025).
- The model's bound from the frame ahead has no plant, since the design
  meets it with equality and no design that only starts a frame sooner can
  beat it. The `INSERT` boundary is checked for the third frame of a walk
  alone. A `STATUS` read beside a configuration write starts after the
  write's response, so it cannot see the trigger held by the write's slot,
  whose timing is checked at the egress stream instead (runs/026).
- Mutants 5 and 19 survive in the draws of releases 1.6 and 2.2, and none
  shows at a port or in an MBIST result (runs/019, runs/025, runs/027).
  Mutant 10, a `busy` flag that toggles through an MBIST run, is caught only
  by the access error test's `MBIST_STATUS` step (runs/026).
- The planted fault `status_word_select` fails no bench run, since the rest
  of the select is not seen at the ports. The equivalence check covers it
  (runs/020, runs/025).
- No access can bring an error and a clear of `EVENTS` into one cycle, so a
  mutant that drops bit 2 from the clear survives (runs/022).
- The thinnest margins are the holds into the SRAM inputs at the fast
  corner: +0.024 ns and +0.019 ns at 120 MHz on the 3:2 and square dies,
  against +0.062 ns and +0.059 ns in releases 1.5 and 2.1 (runs/027).
- Each new layout carries a local setting that its global route needed:
  the egress pin screen (1.6 at 120 MHz), the channel mouth screens (2.2 at
  120 MHz) and a Metal2 reserve of 0.25 (2.2 at 150 MHz) (runs/027).
- The spare cell map offers no chain link with a hold buffer, counts antenna
  diodes as loads and measures Manhattan distances (runs/021).
- `make faults-dry` writes the ECO patch chains out again beside the
  Makefile's, so the two can drift apart (runs/026).

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs the sign-off command's lock,
design, bench, coverage and mutant checks of release 1.6 at 120 MHz, the
benches of the other three current configurations on their own copies (which
fail if a patch in `eco/` does not apply), and the model's placement-mix
case. For each of the four current layouts it runs the flow through global
placement with its placed-design, floorplan and scan checks, the equivalence
of the placed netlist with the RTL and the sign-off command's early run.
Last, `make faults-dry` checks that every fault patch of the four current
faults files applies to the current files and to the copies of its
configuration. A full `make ci` took 918 s on a fresh clone of commit
`09c7932` on an idle machine (runs/028).

`make` rebuilds every result of the selected layout from the committed
files, `make signoff` runs the whole sign-off and the project's own checks
side by side, and `make views` writes the hand-off views into the layout's
build folder (`build/rbs_top_GRADE_fixes/views` for release 1.6,
`build/rbs_top_GRADE_square_fixes/views` for release 2.2). `make seed-probe`
runs every bench test and seeds 1 to 40 of the random test at the grade's
period, and fails when two seeds print one stimulus digest. `make figures`
measures the interface's timing figures inside the RTL.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout for pictures and the GDS
merge, ImageMagick with the DejaVu fonts for the marked pictures, GNU patch for
the ECO's changed copies, and the tools that `tools/README.rst` lists with
their versions and the steps each one runs.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: units, pipeline, rates, memories, clocks, resets, modes, test, floorplan, power, the STATUS ECO, the spare cells, the access error fix, the square derivative, the fixes of releases 1.6 and 2.2 |
| `doc/interface.rst` | Everything seen at the ports and registers |
| `doc/integration.rst` | Notes for the chip's integration |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/release_notes.rst` | Each release from 1.0 to 2.2 with its figures, comparison tables and pictures |
| `eco/status/`, `eco/access_error/` | The STATUS ECO's and the access error fix's changes of the RTL, testbench and model, as patches, and each grade's wiring of the spares |
| `eco/square*/`, `eco/fixes*/` | The fixes of releases 1.6 and 2.2, and the `IDCODE` of each later layout in the RTL and testbench, as patches |
| `runs/` | The run table and a record of each deciding run |
