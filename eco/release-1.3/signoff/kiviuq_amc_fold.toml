# Fold ECO of release 1.2: the patched copy's RTL and synthesis, judged on the ECO's database
include = ["signoff/kiviuq_amc.limits.toml", "signoff/kiviuq_amc.power.toml"]
design = "build/fold/src/design.json"
# The block is large: every tool gets three times its default time.
patience = 3

[vars]
variant = "base_eco_fold"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/kiviuq_amc/fold/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kiviuq_amc/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/kiviuq_amc/$variant/6_final.gds"

# Ports, macros, modes, crossings and scan as in signoff/kiviuq_amc.toml, repeated here because
# release 1.2's extraction stage reads that file, which therefore stays as it was.
# Clocks and resets come from the chip's buffers. In shift the tester drives the resets on its clock.
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# Scan ports, on the tester's 25 MHz clock in shift.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]
load_ff = 10

# The functional ports keep their budgets in shift, where the specification sets none of its own.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 22.0]
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/kiviuq_amc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kiviuq_amc.sdc"]
vars = { MODE = "shift" }

# Clock-domain crossings
# Every crossing is a four-phase request and acknowledge through a two-flop synchronizer, and the data
# that goes with it (configuration snapshot, window command and data, results) is held still from
# before the request rises until the acknowledge falls (Kiviuq-AMC specification, section Clocks and
# resets).
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.held", "u_ring_reset.held"]
modes = ["func"]
reason = "each domain takes the other's synchronized reset through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.discard_busy", "u_core_link.res_req", "u_core_link.start_ack", "u_core_link.win_ack",
  "u_ring_node.res_ack", "u_ring_node.start_req", "u_ring_node.win_req"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snap_*", "u_ring_node.win_req_write", "u_ring_node.win_req_wdata", "u_ring_node.win_req_mem",
  "u_ring_node.win_req_addr"]
reason = "start snapshot and window command, loaded only while their request is low and held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.res_class", "u_core_link.res_cycles", "u_core_link.res_features", "u_core_link.res_radii",
  "u_core_link.res_flags", "u_core_link.res_discard", "u_core_link.win_ack_rdata", "u_core_link.win_ack_error"]
reason = "results and window read data, loaded only while their request is low and held until acknowledged"

# Scan
# The chains and lockup latches are stitched after placement; in functional mode scan_en is low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between ring_clk and clk"

# Release 1.2's final database is the start. Only the fold register's fan-in cone changes, so every
# start cell but the five of the old cone keeps its place, and ports, pins, outline and the clock tree
# stay as they were.
[frozen]
start = "build/flow/results/ihp-sg13g2/kiviuq_amc/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_247688_", "_247689_", "_247691_", "_247694_", "_247695_"]
reason = "the old cone of u_line_search.folded, removed by the ECO"

# ECO targets, from the cone's size
# The release's final database holds five cells that drive only the fold register's D pin, and the
# patched synthesis builds that input from four. No other cell may move or change size. The nets of the
# added and removed cells, with any net whose wire crosses a new cell, number about twenty, and every
# other net keeps its own wire.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# The release's threshold put back into the patched RTL must fail the rates run, whose 8PSK case at
# Rs = 136 folds only at a width of 128.
[[fault]]
name = "fold_at_release_threshold"
build = "sed -i '/FOLD_WIDTH =/s|/ 2 - 1|/ 2|' build/fold/src/rtl/amc_line_search.sv"
fails = "bench:run/test=rates,cases=cases"
