# ----------------------------------------------------------------------------
# walleye_teq_eco1.toml    Sign-off configuration of the release 1.1 ECO
# ----------------------------------------------------------------------------

include = ["signoff/walleye_teq.limits.toml", "signoff/feed_points.toml", "signoff/walleye_teq_eco1_frozen.toml"]
design  = "eco/walleye_teq_eco1.json"

# About 176,000 instances and 22 macros: the decks, the gate-level runs and
# the proofs get four times the tools' usual time-outs.
patience = 4

# The layout of the ECO's last timing pass (make eco1) and the synthesis of the
# patched RTL
[files]
synth = "build/flow/results/asap7/walleye_teq/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/walleye_teq/eco1_timing2/6_final.odb"
gds   = "build/flow/results/asap7/walleye_teq/eco1_timing2/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout and the ECO's own targets
# ----------------------------------------------------------------------------

# The [frozen] table and its exceptions are generated from the ECO's own
# reports (make eco1-frozen), into signoff/walleye_teq_eco1_frozen.toml.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2100

[[goal]]
figure = "nets_rerouted"
max    = 63000

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/walleye_teq.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the layout flow"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[13]", "reg_wdata[14]",
  "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "write-data bits outside the CHANNEL and DECODER fields, which the register map ignores"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_reg_n"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_regs.snap_req", "u_ctrl.cfg_ack", "u_ctrl.snap_ack", "u_core_reset.stage2"]
reason = "request and acknowledge toggles of the configuration and status handshakes, and the synchronized core reset that tells the register block to send the configuration again"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_bus"]
reason = "held from the request toggle until its acknowledge returns, and copied two cycles after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.snap_bus"]
reason = "held from the acknowledge toggle until the next request, and copied when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.snap_valid"]
to     = ["u_regs.snap_valid_sampled"]
reason = "loaded with the acknowledge toggle and held until the next request, and taken into one flop of the register block only while a request is pending, which the synchronized acknowledge ends"

# ----------------------------------------------------------------------------
# Port budgets outside the specification
# ----------------------------------------------------------------------------

# The tester drives and samples each chain with 30% of its clock outside the
# block. In functional mode scan_out carries the last flop of each chain.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 30]
output_pct = [0, 30]

# Through scan shift the neighbours keep their functional budgets, which the
# 10 ns shift clock leaves loose.
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# make eco1-views builds into build/eco1/views and copies these three into
# views/release1.1.

[[rebuilt]]
committed = "views/release1.1/walleye_teq.lef"
built     = "build/eco1/views/walleye_teq.lef"

[[rebuilt]]
committed = "views/release1.1/walleye_teq_ss.lib"
built     = "build/eco1/views/walleye_teq_ss.lib"

[[rebuilt]]
committed = "views/release1.1/walleye_teq_ff.lib"
built     = "build/eco1/views/walleye_teq_ff.lib"
