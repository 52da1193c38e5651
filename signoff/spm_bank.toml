include = "signoff/spm_bank.limits.toml"
design = "designs/spm_bank.json"
# The gate-level runs put eight copies of the partition netlist into the slice bench.
patience = 4

# A trial database in another folder is judged with -D build=FOLDER.
[vars]
build = "build/spm_bank"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spm_bank/func.sdc", "constraints/spm_bank/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_bank/shift.sdc", "constraints/spm_bank/interface.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spm_bank/capture.sdc", "constraints/spm_bank/interface.sdc"]

# PORT BUDGETS
# The top's share of each spine crossing, from its measured paths (constraints/spm_bank/interface.sdc):
# 600 ps to reach a landing register's pin, 650 ps behind a flag or credit register, and 680 ps
# behind the response AND gates. The test controls and scan ports, which need not land, keep
# 300 ps. The test modes keep the same figures against their 10 ns clocks.
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["local_req_*", "remote_req_*", "local_rsp_valid", "remote_rsp_valid",
        "local_rsp_ready", "remote_rsp_ready", "home_*", "rst_n"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["local_rsp_op*", "local_rsp_rdata*", "local_rsp_tag*", "local_rsp_status*",
        "remote_rsp_op*", "remote_rsp_rdata*", "remote_rsp_tag*", "remote_rsp_status*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.68]

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, by the flow's own odb scripts"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["local_rsp_op[1]", "remote_rsp_op[1]"]
reason = "a bank answers only reads (op 0) and writes (op 1), since fences and errors never reach it; the port keeps the two-bit op of the interface"
