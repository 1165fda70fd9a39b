# Kiviuq-AMC

Kiviuq-AMC is the modulation format and symbol-rate classifier of a satellite spectrum monitor SoC. It
takes one complex sample (2 x 12 bits) per cycle from the channelizer, passes it east to the demodulator
three cycles later with a frame marker, and meanwhile builds averaged power and fourth-power envelope
spectra with a 256-point FFT and histograms of sample amplitude and phase. From these it derives 14
features (bandwidth, roll-off, symbol-rate line, ring ratios, phase harmonics) and walks a decision tree
loaded over the register ring to a format class and a rate class. It is one flat block, `kiviuq_amc`, on
IHP SG13G2 at 137 MHz under a long-life grade (7% aging derate, 1.0 ns and 0.4 ns transition limits,
double-width clock trunks), with seven SRAM macros.

![Placed design, run place-07](runs/place-07.png)

The design is **not signed off**. It has been placed but not yet routed, so the sign-off command has
judged only its function and its constraints so far.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, derated | 7.30 ns, WNS >= 0 | +0.003 ns after placement repair | place-07 (placement parasitics, ideal clocks) |
| Placement stage aim | WNS >= -0.37 ns | +0.003 ns, TNS 0 | place-07 |
| Hold, fast corner | >= 0 | -0.71 ns before the clock tree | place-07 |
| Register ring clock | 50 ns | met at placement | place-07 |
| Classification from 64 + 64 frames | <= 40,000 cycles | 36,677 | bench `test=workload` |
| Frame interval | <= 256 cycles | 256 | bench `test=workload` |
| Samples per 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` |
| West-in to east-out latency | fixed, <= 4 cycles | 3 | bench `test=workload` |
| Placed instances | about 31,000 planned, ceiling 62,000 | 80,996 standard cells and 7 macros | place-07 |
| Utilization at the floorplan | 52% | 51.87% | place-07 |
| Die outline | 1.6:1, long west to east | 2,395.20 x 1,496.88 um | place-07 |
| Bench on RTL | every run passes | 10 of 10 | `signoff --only lock,design,bench` |
| Coverage | 90% lines and branches | 99.1% lines, 97.0% branches | `signoff --only mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 control | passes both bars, 8 survivors listed in the verification page | `signoff --only mutants,coverage` |
| Static IR drop | 3% per rail | not run | |
| Routing, DRC, LVS, antennas | clean | not run | |

Figures come from commit 50276bc and the bench, mutant and placement runs on it. The run records in `runs/` give each run's reports and pictures.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the full RTL with every
unit and all seven macros (`rtl/`), the self-checking top-level bench (`tb/`) with its generated cases
(`tests/cases/`), constraints for the `func` and `shift` modes (`constraints/`), and the flow from
synthesis to a placed database on the designed floorplan (`flow/`).

Open, each listed with its figure in `signoff/pending`:

- Hold misses by up to 0.71 ns at the fast corner before the clock tree (place-07), mostly on the tree
  table's data inputs. Hold repair belongs after the tree.
- The design is about 2.6 times the planned 31,000 instances. The FFT and the window hold about 60% of the
  cells. `FFT_POINTS` = 128 would save only about 4% (run `synth-01`), so 256 is kept.
- The line search finds about half of the symbol-rate lines of realistic PSK signals (finding F1 in the
  design review). Lines at roll-offs of 0.25 and below are too weak to see.
- Scan stitching, the clock tree, routing, GDS and the whole sign-off run are not done yet.

## Tools

The project needs the installed tools of this machine and nothing else:

- `signoff` (the sign-off command, which is the project's sign-off: only `SIGNOFF PASS` is signed off)
- OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
- KLayout with its Python module (`$PYTHON_EXE`), python3 with numpy
- the IHP SG13G2 PDK in `$PDK_ROOT`

## Use

    make test        # what CI runs: unit benches, function checks, flow to placement, early sign-off
    make unit        # unit testbenches against the unit models
    make function    # signoff: lock, design, bench, coverage, mutants
    make cases       # regenerate tests/cases from the model
    make flow-place  # synthesis, floorplan, placement and setup repair
    make signoff     # the whole sign-off run (needs a routed design)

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
| `flow/` | flow scripts: setup, grade, floorplan, pins, macros, power grid, scan, placement, repair |
| `scripts/` | the project's own floorplan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
