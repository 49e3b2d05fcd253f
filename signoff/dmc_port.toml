include = "signoff/dmc_port.limits.toml"
design = "designs/dmc_port.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
