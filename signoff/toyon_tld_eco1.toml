include = ["signoff/toyon_tld_eco1.limits.toml", "signoff/bumps.toml"]
design = "build/eco1/src/design.json"
patience = 3

[vars]
flow = "build/eco1/flow"
stage = "eco1"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# The ECO starts from the routed database of release 1.2.1. The cells that
# its stages remove, the registers that they add and the register that
# changes clock are named below, as the check prints them, with the reason
# of each group. The removed cells are those of the ECO stage's cell list
# (eco1_cells.txt) of run r11. The gates and buffers that the stages add
# fail no kept item, and the goals below bound their count.
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 (counter freeze and read data under core reset): each group below is named with its reason"
except = [
  # Registers added by the patch, each on a clock leaf of its own domain
  # (clock_tree): the held write flag and FREEZE bit, the first-cycle flag,
  # FREEZE and the two flops of its STATUS synchronizer
  "u_control.hold_write$_DFFE_PP_", "u_control.hold_freeze$_DFFE_PP_",
  "u_control.access_taken$_SDFF_PP0_", "u_control.freeze$_SDFFE_PP0P_",
  "u_control.u_freeze_sync.metastable$_DFF_P_", "u_control.u_freeze_sync.sync_out$_DFF_P_",
  # clear_counters moves from the control gate's leaf to the free core
  # clock (clock_tree), so that a clear acts in the first cycle of a write
  "u_control.clear_counters$_SDFF_PP0_",
  # Removed by the sweep (placement): the AND2 cones of the 128-bit
  # increment register, which the patch replaces with cones that read FREEZE
  "u_control._10029_", "u_control._10030_", "u_control._10031_", "u_control._10032_",
  "u_control._10033_", "u_control._10034_", "u_control._10035_", "u_control._10036_",
  "u_control._10037_", "u_control._10038_", "u_control._10041_", "u_control._10042_",
  "u_control._10043_", "u_control._10044_", "u_control._10045_", "u_control._10046_",
  "u_control._10047_", "u_control._10048_", "u_control._10049_", "u_control._10050_",
  "u_control._10052_", "u_control._10053_", "u_control._10054_", "u_control._10055_",
  "u_control._10056_", "u_control._10057_", "u_control._10058_", "u_control._10059_",
  "u_control._10060_", "u_control._10061_", "u_control._10063_", "u_control._10064_",
  "u_control._10065_", "u_control._10066_", "u_control._10067_", "u_control._10068_",
  "u_control._10069_", "u_control._10070_", "u_control._10071_", "u_control._10072_",
  "u_control._10074_", "u_control._10075_", "u_control._10076_", "u_control._10077_",
  "u_control._10078_", "u_control._10079_", "u_control._10080_", "u_control._10081_",
  "u_control._10082_", "u_control._10083_", "u_control._10085_", "u_control._10086_",
  "u_control._10087_", "u_control._10088_", "u_control._10089_", "u_control._10090_",
  "u_control._10091_", "u_control._10092_", "u_control._10093_", "u_control._10094_",
  "u_control._10096_", "u_control._10097_", "u_control._10098_", "u_control._10099_",
  "u_control._10100_", "u_control._10101_", "u_control._10102_", "u_control._10103_",
  "u_control._10104_", "u_control._10105_", "u_control._10107_", "u_control._10108_",
  "u_control._10109_", "u_control._10110_", "u_control._10111_", "u_control._10112_",
  "u_control._10113_", "u_control._10114_", "u_control._10115_", "u_control._10116_",
  "u_control._10118_", "u_control._10119_", "u_control._10120_", "u_control._10121_",
  "u_control._10122_", "u_control._10123_", "u_control._10124_", "u_control._10125_",
  "u_control._10126_", "u_control._10127_", "u_control._10129_", "u_control._10130_",
  "u_control._10131_", "u_control._10132_", "u_control._10133_", "u_control._10134_",
  "u_control._10135_", "u_control._10136_", "u_control._10137_", "u_control._10138_",
  "u_control._10140_", "u_control._10141_", "u_control._10142_", "u_control._10143_",
  "u_control._10144_", "u_control._10145_", "u_control._10146_", "u_control._10147_",
  "u_control._10148_", "u_control._10149_", "u_control._10151_", "u_control._10152_",
  "u_control._10153_", "u_control._10154_", "u_control._10155_", "u_control._10156_",
  "u_control._10157_", "u_control._10158_", "u_control._10159_", "u_control._10160_",
  "u_control._10162_", "u_control._10163_", "u_control._10164_", "u_control._10165_",
  "u_control._10166_", "u_control._10167_", "u_control._10168_", "u_control._14089_",
  # Removed by the sweep: the buffers of those cones' shared reset term
  "hold36953", "u_control.hold36951", "u_control.hold36952", "u_control.hold36981",
  "u_control.hold36982", "u_control.hold36985", "u_control.hold36986", "u_control.hold37109",
  "u_control.hold38314", "u_control.hold38315",
  # Removed by the sweep: the old STATUS, ID and clear logic
  "u_control._07792_", "u_control._07793_", "u_control._07794_", "u_control._07795_",
  "u_control._07796_", "u_control._07810_", "u_control._07811_", "u_control._14090_",
  "u_control._14091_",
  # Removed by the sweep: the old next-state logic of acknowledge and
  # access_done, which the patch replaces with cones that read request_sync
  "u_control._14024_", "u_control._14025_", "u_control._14026_",
]

# ECO GOALS
# Bounds derived in the ECO's plan note
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_resized"
max = 60

# Nets rerouted: 700 for the counter freeze and 20 for the handshake
# repair, the stages' own nets with a margin for neighbours
[[goal]]
figure = "nets_rerouted"
max = 720

# POWER
# The workload's 74% occupancy phase, at the slow corner of the targets.
[power]
workload = "test=workload"
from_ns = "occupancy_start_ns"
to_ns = "occupancy_end_ns"
corner = "SS"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ts_sync.gray_capture"]
to = ["u_ts_sync.g_bit[*].u_sync.metastable"]
reason = "Gray-coded time base, captured on ts_clk; one bit changes between core_clk samples, each bit through its own two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.acknowledge"]
reason = "four-phase handshake of APB accesses to core registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.freeze"]
reason = "FREEZE, read by APB as STATUS bit 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_enable.control_rst"]
reason = "the control region's reset, read by APB as STATUS bit 0 and to fail core accesses during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.hold_index", "u_control.hold_time", "u_control.hold_clear", "u_control.hold_write", "u_control.hold_freeze"]
to = ["u_control.core_read_data", "u_control.clear_counters", "u_control.freeze"]
reason = "access address and command held by APB from before the request rises until it falls, and read by the core side only while it takes the access"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_read_data"]
to = ["u_control.apb_prdata", "u_control.time_high"]
reason = "read data held by the core side from before the acknowledge until the request falls, through a core reset as well, and loaded by APB after it sees the acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ts_sync.gray_capture", "u_control.*"]
to = ["scan_out"]
reason = "tails of the ts_clk and apb_clk scan chains, whichever flops placement puts last; scan_out is read only in shift, where every chain runs on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[*]"]
reason = "accesses are word-aligned, and COMMAND, the only writable register, has two bits"

# PORTS WITHOUT A BUDGET IN THE LIMITS
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "ts_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "apb_rst_n"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 4

# FUNCTIONAL PORTS IN SHIFT
[[timing.port]]
name = "flit_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "ts_gray*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 4
[[timing.port]]
name = "lat_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 4
