# What both speed grades of cal_tracker share: planted fault, ports, macros, crossings

# A held-open SRAM clock gate changes no output, so the wrappers' gate check must catch it
[[fault]]
patch = "tests/faults/sram_gate_open.patch"
fails = "bench"

# Ports that the specification leaves to the implementation, and every port in scan shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 4.0

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.10, 0.90]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "corr_*"
modes = ["shift"]
output_ns = [0.05, 1.10]
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64*"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256*"]

# Capture buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_cap_write.commit_gray"]
reason = "Gray count of committed visits, sample to core, one bit changes per commit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_read.release_gray"]
reason = "Gray count of released visits, core to sample, one bit changes per release"

[[crossing]]
scheme = "qualified"
from = ["u_cap_write.desc_chain", "u_cap_write.desc_time", "u_cap_write.desc_epoch", "u_cap_write.desc_dropped"]
reason = "visit descriptors, written before the commit and held until the slot is released"

# Correction FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_corr_out.write_gray", "u_corr_out.read_gray"]
reason = "Gray write and read pointers of the four-entry correction FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_corr_out.g_entry[*].word"]
reason = "correction words, read on the sample side only behind the synchronized write pointer"

# Reset links between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_link.ready", "u_reset.u_sample_link.ready"]
reason = "ready levels that hold each side of a crossing cleared until the other side is out of reset"

# Configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_regs.cfg_req", "u_ring_node.u_regs.rb_req", "u_ring_node.u_regs.status_req"]
reason = "request toggles from the ring side for a configuration copy, a readback and a status copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core_port.cfg_req_last", "u_ring_node.u_core_port.rb_done", "u_ring_node.u_core_port.status_req_last"]
reason = "acknowledge toggles from the core side for the three requests"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_regs.g_config[*].value", "u_ring_node.u_regs.control", "u_ring_node.u_regs.rb_chain"]
reason = "configuration and readback chain, copied by the core only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ekf_engine.state_port.rb_data", "u_ekf_engine.state_port.rb_valid", "u_ring_node.u_core_port.rb_ok", "u_ring_node.u_core_port.status_data", "u_ring_node.u_core_port.status_ok", "u_ring_node.u_core_port.status_copy_valid"]
reason = "readback record and status, read on the ring side only after the synchronized acknowledge toggle changes"

# Resets in test mode bypass the synchronizers, so shift has its own entry
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the tester drives each port reset synchronously with the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous port resets, each released through its domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the eight chains are stitched after global placement"

# Outlier gate: the bench's worst correction error after a bad visit, against the bar of the specification
[[goal]]
figure = "bench_max_outlier_error_ratio"
max = 1
