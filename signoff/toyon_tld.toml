include = "signoff/toyon_tld.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/results/asap7/toyon_tld/base/6_final.odb"
gds = "build/flow/results/asap7/toyon_tld/base/6_final.gds"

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
from = ["ts_gray*"]
reason = "Gray-coded time base, captured on ts_clk and synchronized bit by bit into core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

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
