include = ["signoff/karakul_fec.limits.toml", "signoff/karakul_fec_setup.toml"]
design = "design.json"

# The block folder of the flow, whose constraints the shared setup names.
[vars]
block = "karakul_fec"

[files]
synth = "build/karakul_fec/1_synth.v"
odb = "build/karakul_fec/18_eco.odb"
gds = "build/karakul_fec/karakul_fec.gds"

# RELEASED VIEWS
# Release 1.5's views, from run P44. Each new build must give them again.
[[rebuilt]]
committed = "releases/1.5/views/karakul_fec.lef"
built = "build/karakul_fec/views/karakul_fec.lef"

[[rebuilt]]
committed = "releases/1.5/views/karakul_fec_*.lib"
built = "build/karakul_fec/views/karakul_fec_*.lib"

[[rebuilt]]
committed = "releases/1.5/views/*.sdc"
built = "build/karakul_fec/views/*.sdc"

[[rebuilt]]
committed = "releases/1.5/views/karakul_fec_offsets.rst"
built = "build/karakul_fec/views/karakul_fec_offsets.rst"
