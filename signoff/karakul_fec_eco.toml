# The counter interval ECO of release 1.3, on release 1.2's routed layout. It is run from the patched copy of
# the sources (make eco-sources), so that the design file names the patched RTL and testbench, and every
# other path counts from that copy.
include = ["signoff/karakul_fec.limits.toml", "signoff/karakul_fec_setup.toml"]
design = "design.json"

[files]
synth = "../synth/1_synth.v"
odb = "../karakul_fec/18_eco.odb"
gds = "../karakul_fec/karakul_fec.gds"

# FROZEN LAYOUT
# Release 1.2's routed database is the start. The new flops are the only new sinks of the tree, and the cells
# that the edit removed are the gates that the patched cones replaced.
[frozen]
start = "../../karakul_fec/18_eco.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["analyzer.counter_hold_reg", "analyzer.counter_clear_reg"]
reason = "the two COUNTER_CONTROL flops are new sinks of core_clk, and the listed gates left the netlist with the cones that the patched RTL changed"
