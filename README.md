# Kiviuq-AMC

Kiviuq-AMC is the modulation format and symbol-rate classifier of a satellite spectrum monitor SoC. It
takes one complex sample (2 x 12 bits) per cycle from the channelizer, passes it east to the demodulator
three cycles later with a frame marker, and meanwhile builds averaged power and fourth-power envelope
spectra with a 256-point FFT and histograms of sample amplitude and phase. From these it derives 14
features (bandwidth, roll-off, symbol-rate line, ring ratios, phase harmonics) and walks a decision tree
loaded over the register ring to a format class and a rate class. It is one flat block, `kiviuq_amc`, on
IHP SG13G2 at 137 MHz under a long-life grade (7% aging derate, 1.0 ns and 0.4 ns transition limits,
double-width clock trunks), with seven SRAM macros.

![Final database of release 1.3 (runs signoff-11 and signoff-12), cells coloured by top-level unit, clock trunk in black](runs/signoff-11.png)

## Status

Release 1.3 (commit `f8adc97`, run `signoff-12`) is signed off in full. It is a functional ECO of
release 1.2, made on release 1.2's routed database: the line search now reports a symbol rate above
half the sample rate as itself from a -3 dB width of 128 bins, where release 1.2 needed 129 (design
review F5). Four new cells replace the five that fed the fold register, and 24 nets are routed again
with every other net held. The sign-off command gives it **SIGNOFF PASS** with 31 checks, DRC and
`frozen` among them, every own check of `make signoff` passes on its database, and `make handoff`
builds and loads its views (31 of 31).

Main no longer holds the fold ECO's patch, make fragments, scripts or configuration, because release
2.0 carries the new threshold in its RTL. Release 1.3 is built from its own commit
(`git checkout f8adc97; make signoff`), which builds release 1.2's database, applies the ECO to it and
judges both. *Release 1.3* in the run records gives the detail.

## Targets and results

Every figure is from run `signoff-12` at commit `f8adc97`, the release 1.3 run, on the fold ECO's
database with its configuration.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup, slow corner, derated | 7.30 ns, WNS >= 0 | met, worst +0.051 ns (spectral estimator's `total` to `moment`) |
| Hold, every corner, both modes | >= 0 | met, worst +0.017 ns (+0.016803, fast, ingress `out_sync` to a scan data pin in the line search) |
| Transition and load | 1.0 ns data, 0.4 ns clock, Liberty's loads | met, worst 0.877 ns and 51.0 fF |
| Clock pin slew at typical | 150 ps | met, worst 38.0 ps |
| Port skew at port registers, `clk` | 0.5 ns | met, 0.359 ns at slow (0 of 68 port registers over) |
| Register ring clock | 50 ns | met |
| Classification from 64 + 64 frames | <= 40,000 cycles | 36,682 (bench `test=workload`) |
| Frame interval | <= 256 cycles | 256 |
| Samples per 1,000 cycles | >= 1,000 | 1,000 |
| West-in to east-out latency | fixed, <= 4 cycles | 3 |
| Placed standard cells | about 86,700 planned (first estimate 31,000; 64,621 after synthesis in synth-01) | 88,254 and 7 macros (release 1.2: 88,255) |
| Utilization | 52% at the floorplan | 64.1% routed (cell area 1,651,873 um²) |
| Die outline | 1.6:1, at most 3,640,000 um² | 2,412.96 x 1,508.22 um (3,639,275 um²) |
| Clock trunks on Metal4 and Metal5, double width; leaves below | all trunk and leaf nets | rule on all 601 trunk nets; no trunk wire below Metal4 away from its pins (4,748 um within 5 um of them); no leaf net on Metal4 or above (own grade check, final and route step) |
| Trunk rule spacing, 0.42 um on Metal4 and Metal5 (own) | no gap below it | 0 gaps on 601 trunk nets (final) and 604 (route step) |
| Full scan, 8 balanced chains | within one flop | 8 x 1,530 flops; chain check, shift simulation and four-state simulation pass |
| Four-state walk on an unloaded table (own) | all 17 results known on two fill seeds | passes, 17 of 17 known and equal on both seeds (2,157 and 1,900 s of simulation beside the ECO's sign-off run) |
| Clock measurement (own) | every sink within the grade, SRAM clocks ahead of their read registers | passes (SRAM clocks 0.11 to 0.31 ns ahead of their read registers), and rejects the damaged copy |
| Hand-off views | build and load together | 31 of 31 items, truncated LEF rejected |
| Routing, antennas, LVS | clean | clean, LVS 11 of 11 |
| DRC | no violation | none, 862 rules of the kit's deck (release 1.2's GDS: none in `signoff-12` too; density not checked, as the command notes) |
| Static IR drop | 3% per rail | 0.051% at 85.0 mW |
| rtl and equiv checks | every register proved or on random cycles | pass against the patched RTL and its synthesis, 38 of 13,101 registers' next states on random cycles |
| Bench on RTL and netlist | every run passes | 15 of 15 (11 runs, with the two cases at Rs 136), gate-level 22 of 22 |
| Coverage | 90% lines and branches | 99.2% lines, 97.3% branches |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 control; the ECO's fault (release threshold) caught by `test=rates` |
| ECO's frozen figures (own targets) | ports, pins, pin order, outline, clock tree and placement unchanged; at most 4 cells added, 5 removed, 0 moved or resized, 30 nets routed again | pass: 4 added, 5 removed, 0 moved, 0 resized, 24 nets |
| Line search above half the sample rate (ECO target) | every `--high` case within one bin, or listed with its width | 32 of 36, the 4 at Rs 136 and α 0.5 listed (widths 125 and 126) |

The run records in `runs/` give each run's reports and pictures.

## Release 2.0 (in progress)

Release 2.0 is a new base for the block, with spare cells in it so that a later fix can be made in the
metal layers alone. The fold threshold of release 1.3 is now in the RTL, the model and the tests, and
the two cases at Rs = 136 bins are in the top-level bench. Spare cell clusters are inserted after global
placement from the spare plan (`make flow-spares`) and locked at legalization. Because the RTL is
synthesized again, placement, the clock tree, routing and closure are new, while the die (2,412.96 x
1,508.22 um) and core stay those of release 1.3. `make signoff` now judges one configuration on the
timing ECO's database, with the own checks beside it, a spare check among them.

Done, with the run that showed it:

- The fold threshold in the RTL, with the fault that puts release 1.2's threshold back caught by
  `test=rates` (the command's `faults` check, 1 of 1). CI passes on it (rehearsal `ci-24`, 483 s).
- The pinned outline. The new netlist starts at 52.14% against the 52% target (`signoff-13`).
- The spare plan and its stage: 154 clusters (one row of 10 in each macro channel, 134 on a 140 um grid),
  2,618 cells, four ties in each cluster with at most 8 inputs on any tie. Placed utilization at global
  route is 65.04% with the spares and 64.13% without (`spares-01`).
- The reach: the weakest spare (`sg13g2_o21ai_1`) drives 330 um into three loads within 1.0 ns, and the
  plan holds every register within 280 um of a cluster along a routable path. The largest distance is
  176.71 um on the stitched placement (`spares-01`).
- Stitching and the chain, chain plan and floorplan checks leave the spare flops out by name and count
  them against the plan: 8 x 1,530 flops (`spares-01`, `signoff-13`). A copy with a functional flop
  renamed into the spare prefix is rejected.
- The spare check (`make own-spares`) and its two damaged copies, and CI's check of the plan on the global
  placement.
- Every own check of `make signoff` passes on the ECO's database of `spares-01`, run by hand, the spare
  check and the four-state walk (17 of 17 results on both seeds) among them.
- Nets whose extraction is cut in two (two spare tie nets in `spares-01` and `signoff-13`) are written
  again as trees with the same shapes, in the copy that the ECO's extraction reads and on the ECO's
  database after its last router pass.
- The timing ECO's new nets get a wire load from their cells' spread before its setup repair, which
  then sizes a new fanout buffer for its route: setup at sign-off rose from -0.726 ns (`spares-01`) to
  -0.023 ns (`eco-09`).
- The ECO runs in two rounds (`make flow-eco1`, `flow-eco1-extract`, `flow-eco`). The second round runs the
  same ECO on the first round's result, timed with sign-off's extraction of it, and repairs what the first
  round's routes moved. On `eco-09`'s first round it gave setup +0.013 ns and hold +0.070 ns at sign-off,
  with every layout and timing check that ran passing (`eco-11`, not a whole run).
- Both rounds route again the nets of a cell whose pins the setup repair swapped (`eco-11`).
- `make signoff` from an empty build folder ran to its end for the first time (`signoff-14`, commit
  `1caba5d`, one ECO round, `FLOW_CORES=8 CORES=6`) in 5 h 15 min: 1 h 53 min to the GDS, 6 min for the
  extraction, 43 min for the ECO, 2 h 27 min for the command with the own checks beside it. Its routed database is `signoff-13`'s
  and its ECO database `eco-09`'s byte for byte. DRC ran on release 2.0 for the first time and found no
  violation (8,682 s). The command passes 29 checks and leaves `slack` open (-0.023 ns), and every own
  check of `make signoff` passes; `make handoff` stops in its first timing view (below).

Open:

- Release 2.0 is not signed off: no `make signoff` from an empty build folder has run with the two ECO
  rounds (commit `d7fb63f` or later); at `FLOW_CORES=8 CORES=6` it should take about 6 h, the 5 h 15 min
  of `signoff-14` and the second round's extraction and ECO (6 and 45 min in `eco-11`). `signoff-14`, with one round, misses setup by 0.023 ns on three
  endpoints (`u_spectral.half_first[4]` and `[6]`, `u_tree.decoded_below_mask[9]`), which the second
  round meets on the same database in `eco-11`. `signoff/pending` holds no row, since the command fails
  a row under which nothing fails.
- The hand-off views' check compares the whole design's derated timing with its SDF read back, and an
  arc of a multiplexer's select input carries conditional delays that the SDF round trip does not keep
  (0.3137 ns derated against 0.2548 ns from the SDF on `_232600_`, run `eco-09`). While such an arc lies
  on the worst path, `make handoff` stops, as it did on the database of `eco-09` and `signoff-14`.
- The integration notes still give release 1.2's and 1.3's figures. `runs/release-2.0.rst` and the
  hand-off views of release 2.0 wait for its sign-off.
- The antenna part of design review S5 waits for the first metal-only change.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the full RTL (`rtl/`), the
self-checking top-level bench (`tb/`) with its generated cases (`tests/cases/`), constraints for `func`
and `shift`, and the flow from synthesis to GDS on the designed floorplan: scan stitching by location,
the clock trunk and tree, routing with antenna repair, fill, and a timing ECO in two rounds on the
routed database, each timed with sign-off's own extraction (`flow/`). `make handoff` builds the views for chip
integration (GDS, abstract LEF, Liberty per mode and corner, netlists, SPEF and SDC) and reads them back
together. *Kiviuq-AMC integration notes* give their use. The release notes in the run records say what
each release closed.

Open:

- The line search at roll-offs of 0.25 and below (design review F1, F3), and rates from 129 to about 144
  bins whose -3 dB width lies at or below 127 (F5: 793 of the 4,896 cases of `fold-01`, among them
  `qpsk_r136_a50`, a listed rate miss). No fold threshold separates them from rates below 128.
- The grade check's 5 um reach round a trunk net's pins passes 20 trunk nets with no Metal4 or Metal5,
  among them links of the root delay chain and a tree level whose pins span up to 32 um. The record of
  `signoff-10` lists them.
- The own checks on the route step's database measure trunk nets only. Run `layers-03` saw one leaf-net
  gap of 0.17 um on Metal2 there, which the ECO removes by routing the clock net again. The command's
  routing check notes that it holds nets with a non-default rule to the layer's spacing, so the trunk
  rule's spacing rests on the own check.
- The command's DRC does not check metal density, as its report notes (runs `signoff-10` and `signoff-12`).
- The chain plan check of CI repeats the `check` and `clock_root` procedures of the stitch stage's
  chain check.
- Release 2.0's sign-off will be a `make signoff` from an empty build folder with the two ECO rounds. It
  has not been run yet.

## Earlier releases

- Release 1.2: commit `93d2eb8`, run `signoff-10`, signed off in full.
- Release 1.1: commit `970cd09`, run `signoff-09`, SIGNOFF PASS with the own grade check failing on the
  clock layers.
- Release 1.0: commit `9c85982`, run `signoff-06`, SIGNOFF OPEN on one setup path and the port skew.

*Release 1.0* to *Release 1.3* in the run records give each release's verdict, changes and open items.

## Tools

The project needs the installed tools of this machine and nothing else:

- `signoff` (the sign-off command, which is the project's sign-off: only `SIGNOFF PASS` is signed off)
- OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
- KLayout with its Python module (`$PYTHON_EXE`), python3 with numpy
- the IHP SG13G2 PDK in `$PDK_ROOT`

## Use

    make test        # what CI runs, side by side: unit benches, function checks, flow to global placement and the spares, with its checks
    make unit        # unit testbenches against the unit models, and the line search's rate checks (--high too)
    make function    # signoff: lock, design, bench, coverage, mutants
    make cases       # regenerate tests/cases from the model
    make flow-spares # synthesis, floorplan, global placement and the spare clusters
    make flow-place  # on to design repair, legalization and setup repair
    make flow-gds    # on to the stitched chains, clock tree, routing, fill and GDS
    make own-checks  # the project's own checks on the final database (grade and trunk spacing also on the routed one)
    make flow-picture-units FLOW_PICTURE=x.png  # layout picture with cells by unit and the clock trunk
    SPACING_ODB=x.odb SPACING_NETS=trunk KIVIUQ_ROOT=$PWD openroad -exit flow/spacing_check.tcl
                     # own spacing check of the trunk nets (or clock: every clock net), wire patches included
    make signoff     # the flow to GDS and its two timing ECO rounds, the sign-off command, the own checks, the hand-off views

The test command is `make test`, which `.ci/run` calls. `build/` holds every result and is never
committed. It may be a link to a cache folder, and `make` rebuilds all of it from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `amc_pkg` |
| `tb/` | top-level testbench, unit testbenches, a clock-gate cell model for unit benches |
| `model/` | Python reference model and stimulus and case generators |
| `tests/` | generated cases (`cases/`) and unit test scripts (`unit/`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow scripts: setup, grade, floorplan, pins, macros, power grid, scan, placement, spare cells, repair, stitch, clock trunk and tree, routing, ECO |
| `scripts/` | the project's own checks: floorplan, chains, spares, scan shift, four-state simulation, grade, clock measurement, feed points; the spare reach and the fold threshold's grid |
| `signoff/` | the sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | the table of runs, the release notes and a record of each run that decided something |
