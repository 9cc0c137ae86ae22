include = ["signoff/toyon_tld.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
stage = "eco"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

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
from = ["u_enable.control_rst"]
reason = "the control region's reset, read by APB as STATUS bit 0 and to fail core accesses during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.hold_index", "u_control.hold_time", "u_control.hold_clear"]
to = ["u_control.core_read_data", "u_control.clear_counters"]
reason = "access address and command held by APB from before the request rises until it falls, and read by the core side only while it takes the access"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_read_data"]
to = ["u_control.apb_prdata", "u_control.time_high"]
reason = "read data held by the core side from before the acknowledge until the request falls, and loaded by APB after it sees the acknowledge; in this release a core reset during the access can reload it (fault R31 of the design review)"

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
reason = "accesses are word-aligned, and COMMAND, the only writable register, has one bit"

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
