include = "signoff/qm.limits.toml"
design = "designs/qm.json"
patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_shift.sdc"]
