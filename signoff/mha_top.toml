# mha_top: the top level with its four hardened heads and 14 SRAM macros
include = "signoff/mha_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/mha_top/results/asap7/mha_top/base/1_2_yosys.v"
odb = "build/flow/mha_top/results/asap7/mha_top/base/6_final.odb"
gds = "build/flow/mha_top/results/asap7/mha_top/base/6_final.gds"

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
lef = "build/views/mha_head/mha_head.lef"
gds = "build/views/mha_head/mha_head.gds"
lib = { slow = "build/views/mha_head/mha_head_slow.lib", fast = "build/views/mha_head/mha_head_fast.lib", typical = "build/views/mha_head/mha_head_typical.lib" }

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
