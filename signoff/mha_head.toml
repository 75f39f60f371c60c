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
