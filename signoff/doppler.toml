include = "signoff/doppler.limits.toml"
design = "designs/doppler.json"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tests/models/fakeram7_64x28.v"]
