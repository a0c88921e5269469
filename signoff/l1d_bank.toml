include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

[files]
synth = "build/flow/results/asap7/l1d_bank/base/1_2_yosys.v"
odb = "build/flow/results/asap7/l1d_bank/base/final.odb"
gds = "build/flow/results/asap7/l1d_bank/base/final.gds"

# SRAM macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l1d_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank.sdc"]

# Port budgets against the mean register arrival, in both modes
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_in"
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The credit returns come first, so that their own budget binds ahead of the acknowledges'
[[timing.port]]
name = "ack_entry_credit"
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ack_record_credit"
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ack_*"
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Power from the top's workload run, full-load phase
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
