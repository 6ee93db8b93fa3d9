include = "signoff/qfm.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
