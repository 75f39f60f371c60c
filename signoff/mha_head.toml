# mha_head: one hardened head partition, tested where it stands in the top's bench
include = "signoff/mha_head.limits.toml"
design = "designs/mha_head.json"

[files]
synth = "build/flow/mha_head/results/asap7/mha_head/base/1_2_yosys.v"
odb = "build/flow/mha_head/results/asap7/mha_head/base/6_final.odb"
gds = "build/flow/mha_head/results/asap7/mha_head/base/6_final.gds"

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

# link ports, derived from the top's 800 ps: the top's port buffer (50 ps), its clock
# part to the head pin (100 ps) and our own insertion (300 ps) lie between the two
[[timing.port]]
name = "m2s_*"
modes = ["func"]
input_ns = [-0.4, 0.55]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s2m_*"
modes = ["func"]
input_ns = [-0.4, 0.55]
output_ns = [0.0, 1.25]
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
