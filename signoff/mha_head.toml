# mha_head: one hardened head partition, tested where it stands in the top's bench
include = "signoff/mha_head.limits.toml"
design = "designs/mha_head.json"

# the routed head after its two ECO rounds; the second round reads the first with -D variant=eco
[vars]
variant = "eco2"

[files]
synth = "build/flow/mha_head/results/asap7/mha_head/base/1_2_yosys.v"
odb = "build/flow/mha_head/results/asap7/mha_head/$variant/6_final.odb"
gds = "build/flow/mha_head/results/asap7/mha_head/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mha_head_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mha_head_shift.sdc"]

# the top's memories, for the bench in which the head stands
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

# link ports, the interface's 800 ps from the link registers' mean clock arrival and the
# top's port buffer and wire (50 ps) between its port and ours
[[timing.port]]
name = "m2s_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s2m_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# core-side boundary, registered on both sides: 60% of the period is the top's
[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 0.75]
load_ff = 4

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Crossings
# Every pointer, handshake and enable that crosses between core_clk and head_clk goes
# through a two-flop mha_sync2 in the receiving domain. The binary pointers' top bits
# are listed because synthesis merged each with the equal top bit of its Gray count.
[[crossing]]
scheme = "synchroniser"
from = ["link_enable_core", "u_bicf_fifo.rd_ack", "u_bicf_fifo.rd_bin[2]",
  "u_bicf_fifo.rd_gray", "u_bicf_fifo.rd_hold", "u_bicf_fifo.wr_ack",
  "u_bicf_fifo.wr_bin[2]", "u_bicf_fifo.wr_gray", "u_bicf_fifo.wr_hold",
  "u_birsp_fifo.rd_ack", "u_birsp_fifo.rd_bin[2]", "u_birsp_fifo.rd_gray",
  "u_birsp_fifo.rd_hold", "u_birsp_fifo.wr_ack", "u_birsp_fifo.wr_bin[2]",
  "u_birsp_fifo.wr_gray", "u_birsp_fifo.wr_hold", "u_req_fifo.rd_ack",
  "u_req_fifo.rd_bin[3]", "u_req_fifo.rd_gray", "u_req_fifo.rd_hold", "u_req_fifo.wr_ack",
  "u_req_fifo.wr_bin[3]", "u_req_fifo.wr_gray", "u_req_fifo.wr_hold", "u_rwd_fifo.rd_ack",
  "u_rwd_fifo.rd_bin[4]", "u_rwd_fifo.rd_gray", "u_rwd_fifo.rd_hold", "u_rwd_fifo.wr_ack",
  "u_rwd_fifo.wr_bin[4]", "u_rwd_fifo.wr_gray", "u_rwd_fifo.wr_hold", "u_s2m_fifo.rd_ack",
  "u_s2m_fifo.rd_bin[3]", "u_s2m_fifo.rd_gray", "u_s2m_fifo.rd_hold", "u_s2m_fifo.wr_ack",
  "u_s2m_fifo.wr_bin[3]", "u_s2m_fifo.wr_gray", "u_s2m_fifo.wr_hold"]
reason = "Gray pointers, the reset handshakes of the async FIFOs and the link enable, each through mha_sync2"

# The FIFO words are written in one domain and read in the other only behind the
# synchronized write pointer, which qualifies the read select.
[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.g_entry[*].entry_data", "u_rwd_fifo.g_entry[*].entry_data", "u_birsp_fifo.g_entry[*].entry_data",
  "u_bicf_fifo.g_entry[*].entry_data", "u_s2m_fifo.g_entry[*].entry_data"]
reason = "async FIFO storage, read only after the Gray write pointer has passed through mha_sync2"

# Each reset is asserted asynchronously and released through its own domain's mha_reset_sync.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
modes = ["func"]
reason = "core_rst_n reaches only the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["head_rst_n"]
to = ["u_head_reset.meta", "u_head_reset.released"]
modes = ["func"]
reason = "head_rst_n reaches only the head_clk reset synchronizer"

# With test_mode at 1 the synchronizers pass the reset ports straight through, so the
# tester controls every flop's reset in shift.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "head_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the resets are tester inputs timed against test_clk"

# Scan is stitched after global placement: the flops become scan flops after the
# floorplan and the chains replace the RTL's tied-low scan_out.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# power from the top's saturated workload, over its measured window
[power]
workload = "workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Hand-off views: the committed copies against those of the latest make handoff
[[rebuilt]]
committed = "handoff/mha_head/mha_head.lef"
built = "build/handoff/mha_head/mha_head.lef"

[[rebuilt]]
committed = "handoff/mha_head/mha_head_*.lib"
built = "build/handoff/mha_head/mha_head_*.lib"

[[rebuilt]]
committed = "handoff/mha_head/mha_head_*.sdc"
built = "build/handoff/mha_head/mha_head_*.sdc"
