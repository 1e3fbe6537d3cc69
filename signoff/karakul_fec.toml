include = ["signoff/karakul_fec.limits.toml", "signoff/karakul_fec_setup.toml"]
design = "design.json"

# The block folder of the flow, whose constraints the shared setup names.
[vars]
block = "karakul_fec"

[files]
synth = "build/karakul_fec/1_synth.v"
odb = "build/karakul_fec/18_eco.odb"
gds = "build/karakul_fec/karakul_fec.gds"
