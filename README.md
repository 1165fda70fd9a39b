# Kiviuq-AMC

Kiviuq-AMC is the modulation format and symbol-rate classifier of a satellite spectrum monitor SoC. It
takes one complex sample (2 x 12 bits) per cycle from the channelizer, passes it east to the demodulator
three cycles later with a frame marker, and meanwhile builds averaged power and fourth-power envelope
spectra with a 256-point FFT and histograms of sample amplitude and phase. From these it derives 14
features (bandwidth, roll-off, symbol-rate line, ring ratios, phase harmonics) and walks a decision tree
loaded over the register ring to a format class and a rate class. It is one flat block, `kiviuq_amc`, on
IHP SG13G2 at 137 MHz under a long-life grade (7% aging derate, 1.0 ns and 0.4 ns transition limits,
double-width clock trunks), with seven SRAM macros.

![Release 2.1's final database in run signoff-20, cells coloured by top-level unit, spare clusters in red, clock trunk in black](runs/signoff-20.png)

## Status

Release 2.1 is signed off in full in run `signoff-20`: `make signoff` at commit `b23d8cb` gives
**SIGNOFF PASS** from the sign-off command (30 checks, DRC with no violation in 6,520 s), and
every own check of `make signoff` passes, the clock measurement among them, which now holds every pin
of the clock network to the grade's 0.4 ns in `func` and `shift`. The run started from an empty build
folder on a new machine: the flow up to the first extraction ran at commit `ef51b97`, whose inputs to
those stages are the same as `b23d8cb`'s, and `make signoff` at `b23d8cb` ran both ECO rounds, the
command, the own checks, the clock measurement and the hand-off views. Later commits change documents
and run records, move the clock measurement's slew reading into one procedure (commit `80a134a`, whose
`make own-clocks` on the same database and extraction gives the same 61 items) and add
`scripts/integration_figures.py`, which reads the integration notes' figures from the hand-off views.

Release 2.1 is release 2.0 with every pin of the clock network within the clock transition limit. In
release 2.0 (run `signoff-19`) the inputs of four leaf buffers of the FFT's gated pipeline branch read
up to 0.4135 ns at the slow corner. The timing ECO now eases each clock net whose load pins come within
0.05 ns of the limit, and it took those four buffers from `sg13g2_buf_16` to `sg13g2_buf_4`, which
leaves the worst pin of the clock network at 312.5 ps on the final database with sign-off's extraction
(*Kiviuq-AMC clock tree*, section Transitions on the clock network). The command's electrical check does not judge these pins (section Open below).

Release 2.0 is a new base. It carries 154 clusters of spare cells (2,618 cells) for later fixes in the
metal and via layers alone, the line search's fold threshold of release 1.3, the spectral estimator and
the line search following `FFT_POINTS` at 128 points, and static timing through the flops' clear pins,
so that the paths by which a reset takes the east and ring outputs and the clock-gate enables low meet
their budgets (*Kiviuq-AMC specification*, section Clocks, resets and modes). The outline, pins, macro
places and grid are release 1.3's, and release 2.0's abstract LEF was equal to release 1.3's byte for byte.
*Release 2.0* and *Release 2.1* in the run records give the detail.

## Targets and results

Every figure is from run `signoff-20` at commit `b23d8cb` unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup, slow corner, derated | 7.30 ns, WNS >= 0 | met, +0.01995 ns (FFT twiddle `a_re[15]` to `re_sum_q[30]`) |
| Hold, every corner, both modes | >= 0 | met, worst +0.073 ns (fast corner, `shift`, FFT stage 2 `out_data[23]` to the scan data pin of `out_data[2]`) |
| Reset through the clears: `out_valid`, `out_frame`, `ring_out_*`, clock-gate enables | port budgets, WNS >= 0 | met: `out_valid` +0.743 ns, `out_frame` +0.697 ns, `ring_out_valid` +24.675 ns, gate enables from +0.097 ns, recovery +0.315 ns |
| Transition, load and fanout | 1.0 ns data, 0.4 ns clock, Liberty's limits | met, 0 pins over; worst slew 0.994 ns (`wire13284/A`, slow corner), worst load 55.8 fF against 64 fF on an SRAM output, fanout at most 8 |
| Transition on every pin of the clock network (own clock measurement) | 0.4 ns at each corner, `func` and `shift` | met, 0 of 15,966 `clk` and 0 of 971 `ring_clk` pins over; worst 312.5 ps at slow (`clkbuf_leaf_10_u_fft.g_stage[2].u_butterfly.pipe_clk/A`) |
| Clock pin slew at typical | 150 ps | met, worst 67.1 ps (`u_fft.g_stage[7].u_butterfly.out_data[0]`, on one of the four leaf buffers that the ECO made `sg13g2_buf_4`) |
| Port skew at port registers, `clk` | 0.5 ns | met, 0.324 ns at slow (0 of 68 port registers over) |
| Register ring clock | 50 ns | met |
| Classification from 64 + 64 frames | <= 40,000 cycles | 36,682 (bench `test=workload`) |
| Frame interval | <= 256 cycles | 256 |
| Samples per 1,000 cycles | >= 1,000 | 1,000 |
| West-in to east-out latency | fixed, <= 4 cycles | 3 |
| Placed standard cells | about 86,700 planned (first estimate 31,000; 64,621 after synthesis in synth-01) | 91,023 with the 2,618 spares, and 7 macros |
| Utilization | 52% at the floorplan | 52.14% at the floorplan (`signoff-13`), 65.2% routed (cell area 1,688,541 um²) |
| Die outline | 1.6:1, at most 3,640,000 um² | 2,412.96 x 1,508.22 um (3,639,275 um²), release 1.3's |
| Clock trunks on Metal4 and Metal5, double width; leaves below | all trunk and leaf nets | rule on all 587 trunk nets (588 at the route step); no trunk wire below Metal4 away from its pins (4,693 um within 5 um of them); no leaf net on Metal4 or above (own grade check, final and route step) |
| Trunk rule spacing, 0.42 um on Metal4 and Metal5 (own) | no gap below it | 0 gaps on 587 trunk nets (final) and 588 (route step) |
| Full scan, 8 balanced chains | within one flop | 8 x 1,530 flops, spare flops on none; chain check, shift simulation and four-state simulation pass |
| Spare cells (own spare check) | every planned cluster with its kinds, inputs tied, outputs open, off chains and clocks, every register within 280 um | 154 of 154 clusters, 2,618 cells, at most 8 inputs on a tie, largest distance 171.18 um |
| Four-state walk on an unloaded table (own) | all 17 results known on two fill seeds | passes, 17 of 17 known and equal on both seeds |
| Clock measurement (own) | every sink within the grade, SRAM clocks ahead of their read registers | passes (SRAM clocks 0.131 to 0.338 ns ahead of their read registers), and rejects the damaged copy |
| Hand-off views | build and load together | 31 of 31 items, truncated LEF rejected |
| Routing, antennas, LVS | clean | clean, LVS 11 of 11 |
| DRC | no violation | none, the kit's deck, 6,520 s (density not checked, as the command notes) |
| Static IR drop | 3% per rail | 0.072% (0.864 mV on `VDD`) at 84.9 mW |
| rtl and equiv checks | every register proved or on random cycles | pass, 38 of 40,105 compare points on random cycles |
| Bench on RTL and netlist | every run passes | 15 of 15 (11 runs, with the two cases at Rs 136), gate-level simulation 22 of 22 |
| Coverage | 90% lines and branches | 99.2% lines, 97.3% branches |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 control; the fault that puts release 1.2's fold threshold back caught by `test=rates` |
| Line search above half the sample rate (own unit check) | every `--high` case within one bin, or listed with its width | 32 of 36, the 4 at Rs 136 and α 0.5 listed (widths 125 and 126) |

The run records in `runs/` give each run's reports and pictures.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the full RTL (`rtl/`), the
self-checking top-level bench (`tb/`) with its generated cases (`tests/cases/`), constraints for `func`
and `shift`, and the flow from synthesis to GDS on the designed floorplan: scan stitching by location,
the clock trunk and tree, routing with antenna repair, fill, and a timing ECO in two rounds on the
routed database, each timed with sign-off's own extraction (`flow/`). `make handoff` builds the views for chip
integration (GDS, abstract LEF, Liberty per mode and corner, netlists, SPEF and SDC) and reads them back
together; the Liberty views carry the grade's derates through an SDF, with the conditional and the
non-unate arcs annotated so that the views time every port path as sign-off does (run `signoff-15`). *Kiviuq-AMC integration notes* give their use. The release notes in the run records say what
each release closed.

Open:

- In run `signoff-20` the command's mutant run left 4 of 30 and 5 of 20 control mutants alive (its record lists them), among them `u_ring_fit.u_gate.en` stuck at 1 among its survivors: a clock gate held
  open changes only power, and no bench run tells it apart. The false path from the core reset through
  the clears into core registers rests on the reasoning written in the constraints and the
  specification, and no bench assertion covers it.
- The antenna part of design review S5 (a jumper in a metal-only change) waits for the first such change.
- The line search at roll-offs of 0.25 and below (design review F1, F3), and rates from 129 to about 144
  bins whose -3 dB width lies at or below 127 (F5: 793 of the 4,896 cases of `fold-01`, among them
  `qpsk_r136_a50`, a listed rate miss). No fold threshold separates them from rates below 128.
- The grade check's 5 um reach round a trunk net's pins passes 18 trunk nets with no Metal4 or Metal5 on
  the final database of run `signoff-20` (`scripts/trunk_lower.tcl`): 16 two-pin nets from a clock gate
  or the register band's root to the first buffer, their pins within 15 um (half-perimeter), and two tree
  nets whose pins span 33 and 39 um, with Metal3 pieces of up to 15 um.
- The own checks on the route step's database measure trunk nets only. Run `layers-03` saw one leaf-net
  gap of 0.17 um on Metal2 there, which the ECO removes by routing the clock net again. The command's
  routing check notes that it holds nets with a non-default rule to the layer's spacing, so the trunk
  rule's spacing rests on the own check.
- The command's DRC does not check metal density, as its report notes (runs `signoff-10` and `signoff-12`).
- The command's electrical check does not judge the inner pins of the clock network against the
  constraints' clock transition limit (`set_max_transition -clock_path 0.4`): on the route step's database
  of run `signoff-20`, where four leaf buffer inputs read up to 0.448 ns at the slow corner, OpenROAD's
  `report_check_types -max_slew -violators` lists none, and release 2.0 passed the check with such pins
  at 0.4135 ns. The limit on those pins rests on the own clock measurement (`make own-clocks`), which
  fails on that database and passes on the final one. The ECO's own electrical repair uses the same
  report and leaves the tree alone, so the ECO's clock transition step is what keeps them under it.
- The chain plan check of CI repeats the `check` and `clock_root` procedures of the stitch stage's
  chain check.

## Earlier releases

- Release 2.0: commit `9e087f3`, run `signoff-19`, SIGNOFF PASS and every own check then in use passing;
  four leaf buffer inputs of the FFT's gated pipeline branch were at up to 0.4135 ns against the
  0.4 ns clock transition limit, which neither the command nor the own checks of that release judged.
- Release 1.3: commit `f8adc97`, run `signoff-12`, signed off in full; the fold ECO of release 1.2 on the
  old base, without spares. Its ECO scripts, patch and configuration are kept in `eco/release-1.3/` and
  run at that commit.
- Release 1.2: commit `93d2eb8`, run `signoff-10`, signed off in full.
- Release 1.1: commit `970cd09`, run `signoff-09`, SIGNOFF PASS with the own grade check failing on the
  clock layers.
- Release 1.0: commit `9c85982`, run `signoff-06`, SIGNOFF OPEN on one setup path and the port skew.

*Release 1.0* to *Release 2.1* in the run records give each release's verdict, changes and open items.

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
| `scripts/` | the project's own checks: floorplan, chains, spares, scan shift, four-state simulation, grade, clock measurement, feed points; the spare reach, the fold threshold's grid and the integration notes' figures from the hand-off views |
| `signoff/` | the sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | the table of runs, the release notes and a record of each run that decided something |
