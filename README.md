# Kiviuq-AMC

Kiviuq-AMC is the modulation format and symbol-rate classifier of a satellite spectrum monitor SoC. It
takes one complex sample (2 x 12 bits) per cycle from the channelizer, passes it east to the demodulator
three cycles later with a frame marker, and meanwhile builds averaged power and fourth-power envelope
spectra with a 256-point FFT and histograms of sample amplitude and phase. From these it derives 14
features (bandwidth, roll-off, symbol-rate line, ring ratios, phase harmonics) and walks a decision tree
loaded over the register ring to a format class and a rate class. It is one flat block, `kiviuq_amc`, on
IHP SG13G2 at 137 MHz under a long-life grade (7% aging derate, 1.0 ns and 0.4 ns transition limits,
double-width clock trunks), with seven SRAM macros.

![Routed design, run signoff-02](runs/signoff-02.png)

The design is **not signed off**. `make signoff` has run once from a clean checkout (run `signoff-02`,
commit `5c55ba4`): the flow to GDS with its timing ECO, the project's own checks, the whole sign-off
command in both modes at every corner, and the hand-off views. The command passed 22 checks, DRC (the
kit's deck, 121 minutes) and LVS among them. It failed slack (setup -0.285 ns on 7 endpoints, hold met),
electrical (5 slews and 7 unbuffered scan ports), antenna (4 nets after the ECO) and rtl. It also failed
crossings, ir and record, but only because their pending rows had nothing left under them. The crossings
and ir rows are gone, and the record row now covers the later flow.

The flow has changed since. Run `signoff-03` (commit `89e73ac` with the ECO of `ce52348`, built in the
working copy, judged without DRC and the function checks) buffers the scan ports, repairs the ECO's
antennas, brings the rtl check from 896 to 160 registers and setup to -0.141 ns, and has a new miss of
clock slew on one pin. Each miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit `d4c89df`. Its synthesis gives 1,218,170 um² of cells, which at 52%
utilization with the macros gives a die of 2,412.96 x 1,508.22 um (1.6:1) and a core of 2,392.80 x
1,485.54 um. Later RTL changes need a reason from a report, a review finding or a failing test. The
synthesis settings changed after the freeze (flops keep their RTL names), which left the outline as it
was.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup, slow corner, derated | 7.30 ns, WNS >= 0 | -0.141 ns, 6 endpoints (TNS -0.71 ns); -0.285 ns, 7 endpoints in the clean run | signoff-03, signoff-02 |
| Hold, every corner, both modes | >= 0 | met (worst +0.019 ns); met in the clean run | signoff-03, signoff-02 |
| Transition | 1.0 ns data, 0.4 ns clock | 23 data pins over (worst 1.333 ns); 5 in the clean run | signoff-03, signoff-02 |
| SRAM read-data load | 64 fF | met | signoff-03, signoff-02 |
| Clock pin slew at typical | 150 ps | one pin at 304.8 ps; met in the clean run | signoff-03, signoff-02 |
| Register ring clock | 50 ns | met | signoff-03 |
| Classification from 64 + 64 frames | <= 40,000 cycles | 36,676 | bench `test=workload` (signoff-02) |
| Frame interval | <= 256 cycles | 256 | bench `test=workload` (signoff-02) |
| Samples per 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` (signoff-02) |
| West-in to east-out latency | fixed, <= 4 cycles | 3 (RTL and routed netlist) | bench; four-state run, signoff-02 and signoff-03 |
| Placed standard cells | about 86,700 planned (first estimate 31,000; 64,621 after synthesis in synth-01) | 86,719 and 7 macros | signoff-03 |
| Utilization | 52% at the floorplan | 51.9% at the floorplan, 63.3% routed | signoff-03 |
| Die outline | 1.6:1, long west to east | 2,412.96 x 1,508.22 um | signoff-03 |
| Clock insertion and skew (`clk`, slow) | | 2.42 to 3.47 ns, skew 1.05 ns | own measurement, signoff-03 |
| Clock trunks on Metal4 and Metal5, double width | all trunk nets | rule on all 608; 5,093 um of trunk wire below Metal4 | grade check, signoff-03 |
| Full scan, 8 balanced chains | within one flop | 1,525 and 1,524 flops, shift simulation passes | signoff-02, signoff-03 |
| Routing, antennas, LVS | clean | clean (LVS 11 of 11); 4 antenna nets in the clean run, before the ECO repaired them | signoff-03, signoff-02 |
| DRC | no violation | clean (kit deck, 862 rules, 121 minutes) | signoff-02 |
| Static IR drop | 3% per rail | 0.064% VDD, 0.080% VSS at 84.9 mW | signoff-03 (power and ir alone) |
| Bench on RTL and netlist | every run passes | 10 of 10 runs, and the gate-level simulation of both netlists passes | signoff-02 |
| Coverage | 90% lines and branches | 99.2% lines, 97.3% branches | signoff-02 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 control | signoff-02 |

The run records in `runs/` give each run's reports and pictures.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model (`model/`), the full RTL (`rtl/`), the
self-checking top-level bench (`tb/`) with its generated cases (`tests/cases/`), constraints for `func`
and `shift`, and the flow from synthesis to GDS on the designed floorplan: scan stitching by location,
the clock trunk and tree, routing with antenna repair, fill, and a timing ECO stage on the routed
database that reads sign-off's own extraction (`flow/`). One `make signoff` from a clean checkout has
run every check of both modes to a verdict (signoff-02).

Open, each listed with its figure in `signoff/pending`:

- Setup on the tree walk's path from the table's read register to the walk address (-0.141 ns). A second
  ECO round made it worse (eco-03).
- 23 pins over the transition limit, and one clock pin over the clock slew limit at the typical corner.
- The rtl check's 160 registers, fed by registers that synthesis replaced by constants.
- Leaf clock nets on Metal4 and Metal5, and trunk wire below Metal4.
- The four-state walk on an unloaded table ends with one unknown result register (FEATURE1).
- The line search at roll-offs of 0.25 and below, and rates from 128 to about 140 bins (design review F1,
  F3, F5).
- The figures of the flow since signoff-02 differ from the recorded row of `runs/signoff.csv`, and DRC has
  not run on the flow of signoff-03.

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
    make signoff     # the flow to GDS and the ECO, the own checks, the sign-off command, the hand-off views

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
