include = "signoff/stibnite_cor.limits.toml"
design = "designs/stibnite_cor.json"
patience = 4

[files]
synth = "build/stibnite_cor/synth.v"
odb = "build/stibnite_cor/final.odb"
gds = "build/stibnite_cor/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cor_cluster"
lef = "build/cor_cluster/views/cor_cluster.lef"
gds = "build/cor_cluster/final.gds"
lib = { slow = "build/cor_cluster/views/cor_cluster_ss.lib", typical = "build/cor_cluster/views/cor_cluster_tt.lib", fast = "build/cor_cluster/views/cor_cluster_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/stibnite_cor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stibnite_cor.sdc"]

# PORTS OUTSIDE THE LOCKED BUDGETS
# The data ports keep their functional budgets in shift mode, where the shift clock also runs them.
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The cluster chains' scan ports reach the clusters' port registers in func mode too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test controls carry no budget, only the board's driver.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers in scan test, and the tester holds both resets while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin is taken through a two-stage synchronizer in every domain that uses it, assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_code_fifo.write_gray"]
to = ["u_ring_node.u_request_fifo.u_write_sync.stage1", "u_ring_node.u_code_fifo.u_write_sync.stage1"]
reason = "Gray-coded FIFO write pointers, ring_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_fifo.release_gray", "u_ring_node.u_code_fifo.release_gray"]
to = ["u_ring_node.u_request_fifo.u_release_sync.stage1", "u_ring_node.u_code_fifo.u_release_sync.stage1"]
reason = "Gray-coded FIFO release pointers, core_clk to ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.refresh_request", "u_ring_node.refresh_acknowledge"]
to = ["u_ring_node.u_request_sync.stage1", "u_ring_node.u_acknowledge_sync.stage1"]
reason = "toggle handshake of the status snapshot, one in each direction"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.storage*", "u_ring_node.u_code_fifo.storage*"]
reason = "FIFO words, read into the head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_core"]
reason = "status snapshot, held from its capture until the ring side has seen the synchronized acknowledge and copied it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the chains after synthesis; the RTL ties the top's own scan outputs low"
