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

Release 1.3 (*Release 1.3* in the run records) is a functional ECO of release 1.2, made on release 1.2's
routed database: the line search now reports a symbol rate above half the sample rate as itself from a
-3 dB width of 128 bins, where release 1.2 needed 129 (design review F5). The RTL, model and test change
is `eco/fold.patch`, which make applies to a copy of the project; `flow/eco_fold.tcl` and
`flow/eco_fold_route.tcl` swap the fold register's five input cells for four and route their nets again
with every other net held; `signoff/kiviuq_amc_fold.toml` judges the result with the same limits and a
`[frozen]` table. Release 1.2's RTL, scripts and constraints are unchanged, so make still builds its
database, and the whole run found every stage of it up to date.

Run `signoff-12`, a `make signoff` in a clean clone at commit `f8adc97` (`FLOW_CORES=8 CORES=6`, with
the build folder of `signoff-11`, whose stages were all up to date), gives the fold ECO's configuration
**SIGNOFF PASS** with 31 checks, DRC and `frozen` among them (4 cells added, 5 removed, none moved, 24
nets routed again), and release 1.2's configuration **SIGNOFF PASS** with 30 checks, the two run one
after the other in 4 h 18 min. Every own check of `make signoff` passes on the ECO's database, and
`make handoff` builds and loads its views (31 of 31). Release 1.3 (commit `f8adc97`) is therefore
**signed off in full**. Run `signoff-11` (commit `15aaaa9`) built the ECO's database and passed every
check but DRC, which did not run after the kernel stopped the ECO's run for memory beside release 1.2's.

Release 1.2 (*Release 1.2* in the run records, commit `93d2eb8`, run `signoff-10`) is signed off in full: SIGNOFF
PASS with 29 checks, DRC and LVS among them, and every own check passing. Release 1.1
(*Release 1.1*, commit `970cd09`, run `signoff-09`) gave SIGNOFF PASS with the own grade check
failing on the clock layers. Release 1.0 (*Release 1.0*, commit `9c85982`) was the earlier,
open database of `signoff-06`; run `signoff-07` (commit `69ed882`) gave SIGNOFF PASS with the same
grade failure.

The RTL was frozen at commit `d4c89df`. Its synthesis gives 1,218,170 um² of cells, which at 52%
utilization with the macros gives a die of 2,412.96 x 1,508.22 um (1.6:1) and a core of 2,392.80 x
1,485.54 um. Later RTL changes each have a reason from a report: the tree walk takes one more cycle a
node for its setup path of `signoff-03`, and the CORDIC angle and stage-5 twiddle bits that can only hold
a constant are written as constants for the rtl check. The outline is as it was.

## Targets and results

Every figure is from run `signoff-12` (commit `f8adc97`), the release 1.3 run, on the fold ECO's database
with its configuration.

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

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the full RTL (`rtl/`), the
self-checking top-level bench (`tb/`) with its generated cases (`tests/cases/`), constraints for `func`
and `shift`, and the flow from synthesis to GDS on the designed floorplan: scan stitching by location,
the clock trunk and tree, routing with antenna repair, fill, and a timing ECO stage on the routed
database that reads sign-off's own extraction (`flow/`). `make handoff` builds the views for chip
integration (GDS, abstract LEF, Liberty per mode and corner, netlists, SPEF and SDC) and reads them back
together. *Kiviuq-AMC integration notes* give their use, with the figures of `signoff-07`; those of the release
run `signoff-10` are in its record and the release note.

Closed since release 1.0, in `signoff-07`: setup, after the ECO removes the rebuffer chains of the
global-route step (`eco-06`), and the port skew, after the ECO trims the register tree's root delay
chain to the extracted arrivals (`eco-07`).

Closed since `signoff-07`: the four-state walk on an unloaded table (design review R16). Its last
unknowns, in the ring fitter's `place_radius` and in bit 19 of the phase sums, are pessimism of the cell
models (the cones give 0 for every value of their unreset inputs, by enumeration and by a SAT proof),
and with that storage in the fill the walk ends with all 17 results known and equal to the RTL's on two
fill seeds. It is one of the own checks of `make signoff` (`own-fourstate-walk`), and passes in
`signoff-10`.

Closed since release 1.1, in `signoff-10`: the clock layers after the ECO (the passes after the ECO,
holding the other nets' wire patches, `layers-02`), and the trunk rule's spacing (the spacing pass and
its own check, `layers-03`). The ECO still routes every clock net again, because every way of keeping
the routed clock network through it failed in the router (`eco-08`), so its hold margin of 0.08 ns
stays.

Closed since release 1.2: CI stops at global placement, as the specification's CI says, and runs the
function checks of both configurations (rehearsal `ci-22` on an idle machine: 836 s, against 34 minutes
before; *Kiviuq-AMC verification*, Continuous integration). The fold ECO (release
1.3) gains the rates whose -3 dB width is exactly 128 bins (74 of the 4,896 model cases of run
`fold-01`, and the directed case `8psk_r136`), and is signed off in full in `signoff-12` with DRC of
its GDS.

Open:

- The line search at roll-offs of 0.25 and below (design review F1, F3), and rates from 129 to about 144
  bins whose -3 dB width lies at or below 127 (F5: 793 of the 4,896 cases of `fold-01`, among them
  `qpsk_r136_a50`, a listed rate miss). No fold threshold separates them from rates below 128.
- The grade check's 5 um reach round a trunk net's pins passes 20 trunk nets with no Metal4 or Metal5,
  among them links of the root delay chain and a tree level whose pins span up to 32 um; the record of
  `signoff-10` lists them.
- The own checks on the route step's database measure trunk nets only; run `layers-03` saw one leaf-net
  gap of 0.17 um on Metal2 there, which the ECO removes by routing the clock net again. The command's
  routing check notes that it holds nets with a non-default rule to the layer's spacing, so the trunk
  rule's spacing rests on the own check.
- `make signoff` from an empty build folder has not been run since the fold ECO. From the stage times
  of `signoff-10` (release 1.2's flow to its ECO, 1 h 50 min), `signoff-11` (the fold ECO, 21 minutes)
  and `signoff-12` (the two configurations one after the other and the views, 4 h 18 min), it would take
  about 6 h 30 min, over the five hours asked of it; `signoff-12` took 4 h 18 min on a warm build. The two
  configurations side by side would save about two hours but took more than the machine's 47 GB in
  `signoff-11`; one configuration with the own checks peaked at 25.8 GB in `signoff-12`.
- The chain plan check of CI repeats two procedures of the stitch stage's chain check, which release
  1.2's database build reads and which therefore stays as it was.

## Tools

The project needs the installed tools of this machine and nothing else:

- `signoff` (the sign-off command, which is the project's sign-off: only `SIGNOFF PASS` is signed off)
- OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
- KLayout with its Python module (`$PYTHON_EXE`), python3 with numpy
- the IHP SG13G2 PDK in `$PDK_ROOT`

## Use

    make test        # what CI runs, side by side: unit benches, function checks, flow to global placement with its checks
    make unit        # unit testbenches against the unit models
    make function    # signoff: lock, design, bench, coverage, mutants
    make cases       # regenerate tests/cases from the model
    make flow-place  # synthesis, floorplan, placement and setup repair
    make flow-gds    # on to the stitched chains, clock tree, routing, fill and GDS
    make own-checks  # the project's own checks on the final database (grade and trunk spacing also on the routed one)
    make flow-picture-units FLOW_PICTURE=x.png  # layout picture with cells by unit and the clock trunk
    SPACING_ODB=x.odb SPACING_NETS=trunk KIVIUQ_ROOT=$PWD openroad -exit flow/spacing_check.tcl
                     # own spacing check of the trunk nets (or clock: every clock net), wire patches included
    make fold-source # the patched copy of the fold ECO in build/fold/src
    make flow-fold   # the fold ECO on release 1.2's final database
    make signoff     # the flow to GDS, the timing and fold ECOs, the sign-off command on both, the own checks, the hand-off views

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
| `flow/` | flow scripts: setup, grade, floorplan, pins, macros, power grid, scan, placement, repair, stitch, clock trunk and tree, routing, ECO, fold ECO |
| `eco/` | the fold ECO's patch to release 1.2, the make fragments that apply it and run the ECO, and its grid script |
| `scripts/` | the project's own checks: floorplan, chains, scan shift, four-state simulation, grade, clock measurement, feed points |
| `signoff/` | sign-off configurations of release 1.2 and of the fold ECO, locked limits and the pending list |
| `doc/` | specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
