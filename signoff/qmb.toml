include = "signoff/qmb.limits.toml"
design = "designs/qmb.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/qmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qmb_shift.sdc"]
