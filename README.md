# maribo-rbs

`rbs_top` is the restbus frame engine of a vehicle hardware-in-the-loop
tester's interface chip. It builds the periodic and on-change frames of all 16
bus channels, merging one signal placement a cycle into 512-bit assembly slots,
and sends them with an alive counter and CRC on a 64-bit AXI4-Stream. It is
hardened flat in IHP SG13G2 with 13 SRAM macros, full scan and MBIST through an
IEEE 1149.1 TAP, at 120 and 150 MHz on a die near 3:2 and on a square die.

![Layout of rbs_top, release 2.1 at 120 MHz](doc/images/rbs_top_square_120_v1.png)

*Release 2.1 at 120 MHz (runs/024), with its 48 spare cell islands ringed.*

## Targets and results

Each column is a current layout, and each figure comes from the release runs
named at its head. Power and drop come from the workload run of the current
testbench, and the other figures are the same in both runs. Slow is 1.08 V and 125 C, fast is 1.32 V and -40 C, and
timing has 5% OCV on the routed parasitics.

| Target | 3:2, 120 MHz, release 1.5 (runs/022, runs/026) | 3:2, 150 MHz, release 1.5 (runs/022, runs/026) | Square, 120 MHz, release 2.1 (runs/024, runs/026) | Square, 150 MHz, release 2.1 (runs/024, runs/026) |
|---|---|---|---|---|
| `clk_core` at 120 or 150 MHz, func and mbist: setup at slow, hold at fast | +1.468 ns, +0.062 ns | +0.109 ns, +0.042 ns | +1.482 ns, +0.059 ns | +0.103 ns, +0.038 ns |
| Scan modes: setup, hold | +1.730 ns, +0.093 ns | +0.466 ns, +0.042 ns | +1.760 ns, +0.092 ns | +0.827 ns, +0.055 ns |
| Port skew | 0.240 ns | 0.171 ns | 0.131 ns | 0.151 ns |
| One placement a cycle (`test=workload`) | 1,000 per 1,000 cycles | 1,000 per 1,000 cycles | 1,000 per 1,000 cycles | 1,000 per 1,000 cycles |
| Outline near 3:2, or the slot of 1,998 x 1,998 um, at 56% +- 3 points: die, placed cells, utilization | 2,427.84 x 1,644.30 um, 40,780, 56.4% | the same die, 40,901, 56.5% | 1,997.76 x 1,995.84 um, 40,650, 56.3% | the same die, 41,513, 56.5% |
| Power at the workload; IR drop, limit 1.6% | 70.68 mW; 0.229% (2.75 mV) | 89.90 mW; 0.247% (2.97 mV) | 70.94 mW; 0.248% (2.98 mV) | 88.82 mW; 0.301% (3.62 mV) |
| 8 scan chains within 8 flops | 887 to 890 flops, 4 lockup latches | the same | 888 to 889 flops, 10 lockup latches | 888 to 889 flops, 7 lockup latches |
| SRAM input faults in scan: detected, the rest untestable by construction, none missed | 1,251 of 1,364 detected | 1,228 of 1,342 | 1,263 of 1,376 | 1,259 of 1,372 |
| MBIST within 8,000 cycles; `IDCODE` | 13 of 13 in 5,638 cycles; `0x1B510001` | the same | 13 of 13 in 5,638 cycles; `0x1B511001` | the same; `0x0B512001` |
| Routing, DRC and LVS | 0 overflow, 0 markers, clean | the same | 0 overflow, 0 markers, clean | the same |
| Spare cells within 360 um of every logic cell | 41 islands; 335.97 um (runs/021) | the same | 48 islands; 314.0 um | 48 islands; 308.7 um |
| Coverage of lines and branches, 90%; mutants, 26 of 30 and 14 of 20 in control | 99.85%, 99.83%; 28 of 30, 20 of 20 | the same | the same | the same |

The sign-off command's equivalence and RTL checks are the project's proof that
the routed netlist equals the synthesized netlist and the RTL (the changed RTL
in the ECO's layouts). Both hold `scan_en` and `test_mode` at 0 and leave out
the scan outputs. The release notes give the full targets and every release's
figures (Release notes of rbs_top, Targets and results).

## Releases

Pass the selection to `make` or `make signoff` (`GRADE` is 120 unless set).
A layout is built from its layout commit, and the sign-off commit holds the
testbench, model, ECO tests and faults that it was last signed off with.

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

## Status

Releases 1.5 and 2.1 are signed off in both grades under the current
testbench and model, which the lock holds, with the stronger STATUS and
access error tests and every planted fault. Each ran from a fresh clone of
`33e170d` under the release bars, with every own check passing and
`signoff/pending` empty (runs/026). Their layouts are unchanged: every
layout figure equals runs/022 and runs/024, and only the workload's power
and drop moved. Releases 1.2 to 2.0 were signed off under the earlier
bench in their turn. Their benches pass with the current files in
`make ci`, and they build to their released netlists and DEFs.

Open, and listed:

- The testbench bounds only the first frame of a quiet walk from above.
  It takes a partial write as new anywhere from H + 9 to H + 12, so four or
  more colliding packer reads in a row would fail a correct design. It
  bounds the scheduler's descriptor reads without timing them, does not time
  heads and links, and its `STATUS` slot check misses a walk two edges late
  (the header check catches it). After a core reset in test mode it takes
  the scheduler phase as unknown (runs/025).
- The model's bound from the frame ahead has no plant, since the released
  design meets it with equality and no design that only starts a frame
  sooner can beat it. The `INSERT` boundary is checked for the third frame
  of a walk alone. A `STATUS` read beside a configuration write starts after
  the write's response, so it cannot see the trigger held by the write's
  slot, whose timing is checked at the egress stream instead (runs/026).
- An `INSERT` of a frame of a list written through heads and links is taken
  with `OKAY` during its walk and cuts that list. The interface states this
  and tells software not to do it, but a reader may judge it a design fault
  (runs/025).
- Mutants 5 and 18 survive (5 and 19 in the ECO draws), and none shows at a
  port or in an MBIST result (runs/019, runs/025). Mutant 10, a `busy` flag
  that toggles through an MBIST run, is caught only by the access error
  test's `MBIST_STATUS` step, since the locked MBIST test reads `busy` once.
  It survives in the release 1.2 draws of `make ci` (27 of 30), whose
  copies carry no ECO test (runs/026).
- The planted fault `status_word_select` fails no bench run, since the rest of
  the select is not seen at the ports. The equivalence check covers it
  (runs/020, runs/025).
- No access can bring an error and a clear of `EVENTS` into one cycle, so a
  mutant that drops bit 2 from the clear survives (runs/022).
- The access error fix loses more than 5 ps at 1,174 endpoint checks at 120
  MHz and 2,206 at 150 MHz, up to about 750 ps at `irq_enable[1:0]/D`. No
  limit is broken and every path meets timing (runs/022).
- At 120 MHz in release 2.1 `u_layout0`'s clock buffer hangs on the port net
  `clk_core`, so every insertion delay rises by about 0.2 ns. The spread,
  0.262 ns, and every target are met (runs/024).
- The channel mouth screens are used at 120 MHz only (runs/024). The islands
  of releases 2.0 and 2.1 are spent (9,631 of 9,685 um2 in 2.1), and 2.0's
  largest distance, 309.4 um, leaves 51 um to the bound (runs/023).
- In release 2.0, 12 `clk_core` leaves were split at islands 97 to 455 um from
  their nearest ungated leaf, which gives most of the spread's growth from
  0.365 to 0.515 ns (runs/023).
- The spare cell map offers no chain link with a hold buffer, counts antenna
  diodes as loads and measures Manhattan distances. On the 3:2 die only 16 of
  the 41 islands offer a flip-flop at 150 MHz, and none one on `clk_cfg` at
  120 MHz (runs/021).
- `make faults-dry` writes the ECO patch chains out again beside the
  Makefile's, so the two can drift apart (runs/026).

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs the sign-off command's lock,
design, bench, coverage and mutant checks of the release configuration, the
benches of the STATUS ECO, the access error fix and both square releases on
their own copies (which fail if a patch in `eco/` does not apply), and the
model's placement-mix case on both models. For the 3:2 die and both square
releases it runs the flow through global placement with its placed-design,
floorplan and scan checks, the equivalence of the placed netlist with the RTL
and the sign-off command's early run. Last, `make faults-dry` checks that
every fault patch of every faults file applies to the current files and to
the copies of its configuration. A full `make ci` took 861 s alone on commit `8cf5033`, and 1,318 s beside two release runs on commit
`33e170d`.

`make` rebuilds every result from the committed files, `make signoff` runs the
whole sign-off and the project's own checks side by side, and `make views`
writes the selected layout's hand-off views into its build folder
(`build/rbs_top_GRADE/access_error/views` for release 1.5). `make seed-probe`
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
| `doc/specification.rst` | The design: units, pipeline, rates, memories, clocks, resets, modes, test, floorplan, power, the STATUS ECO, the spare cells, the access error fix, the square derivative |
| `doc/interface.rst` | Everything seen at the ports and registers |
| `doc/integration.rst` | Notes for the chip's integration |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/release_notes.rst` | Each release from 1.0 to 2.1 with its figures, comparison tables and pictures, and the sign-off of 1.5 and 2.1 under the current bench |
| `eco/status/` | The STATUS ECO's changes of the RTL, testbench and model, as patches |
| `eco/access_error/` | The access error fix's changes of the RTL, testbench and model, as patches, and each grade's wiring of the spares |
| `eco/square/` | The square derivative's `IDCODE` in the RTL and testbench, as patches |
| `runs/` | The run table and a record of each deciding run |
