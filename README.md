# Kiviuq-AMC

Kiviuq-AMC is the modulation format and symbol-rate classifier of a satellite spectrum monitor SoC. It
takes one complex sample (2 x 12 bits) per cycle from the channelizer, passes it east to the demodulator
three cycles later with a frame marker, and meanwhile builds averaged power and fourth-power envelope
spectra with a 256-point FFT and histograms of sample amplitude and phase. From these it derives 14
features (bandwidth, roll-off, symbol-rate line, ring ratios, phase harmonics) and walks a decision tree
loaded over the register ring to a format class and a rate class. It is one flat block, `kiviuq_amc`, on
IHP SG13G2 at 137 MHz under a long-life grade (7% aging derate, 1.0 ns and 0.4 ns transition limits,
double-width clock trunks), with seven SRAM macros.

![Routed design, run signoff-05](runs/signoff-05.png)

The design is **not signed off**. The last `make signoff` from a clean checkout (run `signoff-04`, commit
`adf70ab`, `FLOW_CORES=10 CORES=10`) ran the flow, the whole command with DRC, the project's own checks
and the hand-off views, and failed: its timing ECO left 150 clock nets open. Every other DRC rule of the
kit's deck passed there, and its function checks passed (bench, coverage, mutants, rtl, equiv). The ECO
now routes every clock net again (run `eco-04`, commit `6aac0f4`). Sign-off judged that ECO on the same
routed database without DRC (run `signoff-05`): routing, LVS, clocks, slew and IR drop pass, and setup,
hold and one SRAM load miss. Each miss stands in `signoff/pending` with its figure. No whole run has been
made on the flow of `6aac0f4`.

The RTL was frozen at commit `d4c89df`. Its synthesis gives 1,218,170 um² of cells, which at 52%
utilization with the macros gives a die of 2,412.96 x 1,508.22 um (1.6:1) and a core of 2,392.80 x
1,485.54 um. Later RTL changes each have a reason from a report: the tree walk takes one more cycle a
node for its setup path of `signoff-03`, and the CORDIC angle and stage-5 twiddle bits that can only hold
a constant are written as constants for the rtl check. The outline is as it was.

## Targets and results

Figures are from run `signoff-05` unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup, slow corner, derated | 7.30 ns, WNS >= 0 | -0.286 ns, 8 endpoints (TNS -1.17 ns), histogram increment | signoff-05 |
| Hold, every corner, both modes | >= 0 | -0.024 ns on 2 SRAM address inputs (func, fast), -0.023 ns on 1 scan input (shift, fast) | signoff-05 |
| Transition | 1.0 ns data, 0.4 ns clock | met (worst 0.917 ns) | signoff-05 |
| SRAM read-data load | 64 fF | 71.4 fF on the tree table's `A_DOUT[27]` | signoff-05 |
| Clock pin slew at typical, port skew | 150 ps, 0.5 ns | met, port skew 0.488 ns | signoff-05 |
| Register ring clock | 50 ns | met | signoff-05 |
| Classification from 64 + 64 frames | <= 40,000 cycles | 36,682 | bench `test=workload` (signoff-05) |
| Frame interval | <= 256 cycles | 256 | bench `test=workload` (signoff-05) |
| Samples per 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` (signoff-05) |
| West-in to east-out latency | fixed, <= 4 cycles | 3 | bench `test=workload` (signoff-05) |
| Placed standard cells | about 86,700 planned (first estimate 31,000; 64,621 after synthesis in synth-01) | 88,129 and 7 macros | signoff-05 |
| Utilization | 52% at the floorplan | 64.1% routed | signoff-05 |
| Die outline | 1.6:1, at most 3,640,000 um² | 2,412.96 x 1,508.22 um (3,639,275 um²) | signoff-05 |
| Clock trunks on Metal4 and Metal5, double width; leaves below | all trunk and leaf nets | rule on all 584 trunk nets; 5,660 um of trunk wire below Metal4 on 38 nets; 6 of 1,639 leaf nets on Metal4 or above | grade check, signoff-05 |
| Full scan, 8 balanced chains | within one flop | chain check and shift simulation pass | signoff-04 |
| Routing, antennas, LVS | clean | clean, LVS 11 of 11 | signoff-05 |
| DRC | no violation | 297 faults, all on the clock nets that the ECO opened (M4.b 2, M4.d 91, M5.d 204); not run on signoff-05 | signoff-04 |
| Static IR drop | 3% per rail | 0.057% VDD, 0.066% VSS at 84.3 mW | signoff-05 (power and ir alone) |
| rtl check | every register proved or on random cycles | passes, 38 of 40,105 points on 20,000 random cycles | signoff-05 |
| Bench on RTL and netlist | every run passes | 14 of 14, gate-level 20 of 20 | signoff-05 |
| Coverage | 90% lines and branches | 99.2% lines, 97.3% branches | signoff-04 |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 control | signoff-04 |

The run records in `runs/` give each run's reports and pictures.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the full RTL (`rtl/`), the
self-checking top-level bench (`tb/`) with its generated cases (`tests/cases/`), constraints for `func`
and `shift`, and the flow from synthesis to GDS on the designed floorplan: scan stitching by location,
the clock trunk and tree, routing with antenna repair, fill, and a timing ECO stage on the routed
database that reads sign-off's own extraction (`flow/`). `make handoff` builds the views for chip integration
(GDS, abstract LEF, Liberty per mode and corner, netlists, SPEF and SDC) and reads them back together;
in `signoff-04` it stopped, as it must, on the SPEF of the open clock nets.

Open, each listed with its figure in `signoff/pending` where sign-off or an own check judges it:

- Setup on the histogram increment from the amplitude histogram's read register to its write data
  (-0.286 ns), and the tree table's read data into a read register that sits away from its pin
  (-0.128 ns, and 71.4 fF on that pin).
- Hold -0.024 ns on two SRAM address inputs and -0.023 ns on one scan input.
- Trunk wire below Metal4 (5,660 um on 38 nets) and 6 leaf clock nets on Metal4 or above, since the ECO
  routes every clock net again on its own guides.
- The placement density target fell from 0.62 to 0.58 after `signoff-05`, because the floorplan check of
  CI found the south tier at 61.1% against the plan's 60%. No routed run has used the new target.
- No whole `make signoff` on the flow of commit `6aac0f4`, so DRC has not run on its database, and
  `runs/signoff.csv` still holds the row of `signoff-02`.
- The four-state walk on an unloaded table passes on the netlist of `signoff-03` but is not part of
  `make signoff`.
- The line search at roll-offs of 0.25 and below, and rates from 128 to about 140 bins (design review F1,
  F3, F5).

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
    make flow-gds    # on to the stitched chains, clock tree, routing, fill and GDS
    make own-checks  # the project's own checks on the final database
    make signoff     # the flow to GDS and the ECO, the sign-off command, the own checks, the hand-off views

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
| `flow/` | flow scripts: setup, grade, floorplan, pins, macros, power grid, scan, placement, repair, stitch, clock trunk and tree, routing, ECO |
| `scripts/` | the project's own checks: floorplan, chains, scan shift, four-state simulation, grade, clock measurement, feed points |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
