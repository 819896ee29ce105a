include = "signoff/cor_cluster.limits.toml"
design = "designs/cor_cluster.json"

[files]
synth = "build/cor_cluster/synth.v"
odb = "build/cor_cluster/final.odb"
gds = "build/cor_cluster/final.gds"

[[macro]]
name = "fakeram_256x64"

# The top's testbench, which the cluster shares, builds the top's SRAM wrapper too.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/cor_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cor_cluster.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [-0.02, 0.71825]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.07, 5.0]
output_ns = [-0.02, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The same budgets hold in shift mode, against the 10 ns shift period.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["shift"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.07, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [-0.02, 9.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports meet the port registers' budgets in func mode too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.07, 0.45]
output_ns = [-0.02, 0.71825]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The cluster has no synchronizer for test_mode to bypass. The port stays, so that the four copies
# and the interface specification keep one scan test pin list.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the cluster has no reset synchronizer for the test mode to bypass; the port is kept for the shared scan test wiring"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the chains after synthesis"
