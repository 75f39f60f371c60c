# mha_top: the top level with its four hardened heads and 14 SRAM macros
include = "signoff/mha_top.limits.toml"
design = "design.json"

# Every time-out is tripled for the top's size (about 54,000 synthesized cells and 18 macros).
patience = 3

# the heads' hand-off views; CI synthesizes the top against views of the placed head
# the signed variant: eco, after the first ECO round on base's routed database (make top-eco),
# or eco2 after the second, or base, the routed top as the flow leaves it (make TOP_SIGNED_VARIANT=base)
[vars]
head_views = "build/views/mha_head"
variant = "eco"

[files]
synth = "build/flow/mha_top/results/asap7/mha_top/base/1_2_yosys.v"
odb = "build/flow/mha_top/results/asap7/mha_top/$variant/6_final.odb"
gds = "build/flow/mha_top/results/asap7/mha_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mha_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mha_top_shift.sdc"]

# write buffer, two banks of two
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.sv"]

# header store and sharer tracker
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

# hazard table
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

# hardened head partition, from its own flow
[[macro]]
name = "mha_head"
lef = "$head_views/mha_head.lef"
gds = "$head_views/mha_head.gds"
lib = { slow = "$head_views/mha_head_slow.lib", fast = "$head_views/mha_head_fast.lib", typical = "$head_views/mha_head_typical.lib" }

# clock and reset roots, driven like the data ports
[[timing.port]]
name = "*_clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n*"
driver = "BUFx2_ASAP7_75t_R"

# test ports in functional mode, where scan_en and test_mode are held at 0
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

# shift mode: every port at 2 ns of the 10 ns test clock
[[timing.port]]
name = "mc*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Structure
[[allow]]
what = "unread_input"
names = ["mc0_rsp_id[0]", "mc1_rsp_id[0]"]
reason = "every ID sent to MC M has ID[0] = M, so only an assertion reads that bit of the returned ID"

# Crossings
# The register port is the top's only crossing between clocks. Its request and
# acknowledge levels, and the released cfg_clk reset (cfg_running), each pass through a
# two-flop mha_sync2 in the receiving domain. head_clk_N reaches no register of the top.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_cfg_reset.released"]
reason = "register request and cfg_clk reset state into core_clk, through u_reg_port.u_request_sync and u_cfg_running_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level"]
reason = "register acknowledge into cfg_clk, through u_reg_port.u_ack_sync"

# Address and write data are taken in cfg_clk on the same edge as the request rises and
# held until the next request. The read data is taken in core_clk on the same edge as the
# acknowledge rises and held until the next access.
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "held register request, loaded into access_* only in Idle once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_result"]
reason = "held read data, loaded into reg_rdata only on the cfg_clk edge where u_ack_sync first shows the acknowledge"

# Resets
# Each reset is asserted asynchronously and released through its own domain's
# mha_reset_sync. The heads' reset pins are no flip-flops, so the raw resets that reach
# them are listed apart, in both modes. Inside, each pin reaches only the head's own
# mha_reset_sync, which the head's crossings check verifies at its level.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
modes = ["func"]
reason = "core_rst_n reaches the core_clk reset synchronizer and otherwise only the heads' core_rst_n pins"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.meta", "u_cfg_reset.released"]
modes = ["func"]
reason = "cfg_rst_n reaches only the cfg_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["head_rst_n_0", "head_rst_n_1", "head_rst_n_2", "head_rst_n_3", "core_rst_n"]
to = ["u_head*.head_rst_n", "u_head*.core_rst_n"]
reason = "raw resets into the heads' reset pins, each taken inside the head by its own mha_reset_sync. head_rst_n_N reaches no register of the top"

# With test_mode at 1 both synchronizers pass their reset ports straight through, so the
# tester controls the reset of every top flop in shift.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the top's two reset synchronizers, so the reset ports drive the top's flops directly and are timed against test_clk like any tester input"

# Scan
# The top's flops become scan flops after the floorplan and are stitched by clock gate
# and location after global placement into chains 16 to 21 (core_clk) and 22 (cfg_clk).
# Chains 0 to 15 pass through the heads, whose scan_out pins the RTL ties low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the heads' chains exist only in their layouts"

# power from the saturated workload, over its measured window
[power]
workload = "workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Hand-off views: the committed copies against those of the latest make handoff
[[rebuilt]]
committed = "handoff/mha_top/mha_top.lef"
built = "build/handoff/mha_top/mha_top.lef"

[[rebuilt]]
committed = "handoff/mha_top/mha_top_*.lib"
built = "build/handoff/mha_top/mha_top_*.lib"

[[rebuilt]]
committed = "handoff/mha_top/mha_top_*.sdc"
built = "build/handoff/mha_top/mha_top_*.sdc"
