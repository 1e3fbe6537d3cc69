# The counter interval ECO of release 1.3, on release 1.2's routed layout. It is run from the patched copy of
# the sources (make eco-sources), so that the design file names the patched RTL and testbench, and every
# other path counts from that copy.
include = ["signoff/karakul_fec.limits.toml", "signoff/karakul_fec_setup.toml"]
design = "design.json"

# The block folder of the flow, whose constraints the shared setup names.
[vars]
block = "karakul_fec"

[files]
synth = "../synth/1_synth.v"
odb = "../karakul_fec/18_eco.odb"
gds = "../karakul_fec/karakul_fec.gds"

# HAND-OFF VIEWS
# Release 1.3's small views, committed from the ECO's build, against the views of each new build.
[[rebuilt]]
committed = "releases/1.3/views/karakul_fec.lef"
built = "../karakul_fec/views/karakul_fec.lef"

[[rebuilt]]
committed = "releases/1.3/views/karakul_fec_*.lib"
built = "../karakul_fec/views/karakul_fec_*.lib"

[[rebuilt]]
committed = "releases/1.3/views/*.sdc"
built = "../karakul_fec/views/*.sdc"

[[rebuilt]]
committed = "releases/1.3/views/karakul_fec_offsets.rst"
built = "../karakul_fec/views/karakul_fec_offsets.rst"

# FROZEN LAYOUT
# Release 1.2's routed database is the start. The new flops are the only new sinks of the tree. The other
# names are the gates that the edit removed with the cones that it copied from the patched netlist, as its
# script lists them (eco_remove lines of build/eco/karakul_fec/counter_edit.tcl).
[frozen]
start = "../../karakul_fec/18_eco.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "config_unit.registers.counter_hold_reg", "analyzer.counter_clear_reg", "_075960_", "_076634_", "_076635_",
  "_076636_", "_076637_", "_076638_", "_076639_", "_076640_", "_076641_", "_076642_", "_076649_", "_076653_",
  "_076657_", "_076661_", "_076664_", "_076675_", "_076680_", "_076685_", "_076693_", "_076699_", "_076705_",
  "_076710_", "_076721_", "_076724_", "_076727_", "_076733_", "_076737_", "_076747_", "_076754_", "_076766_",
  "_076776_", "_091681_", "_091684_", "_091686_", "_091690_", "_091693_", "_091696_", "_091699_", "_091701_",
  "_117413_", "_117423_", "_117432_", "_137270_", "_137278_", "_137289_", "_137332_", "_137339_", "_137340_",
  "_137345_", "_137351_", "_137354_", "_137356_", "_138145_", "_138151_", "_140152_", "_140156_", "_140194_",
  "_140199_", "_140202_", "_075956_", "_076656_", "_076660_", "_076674_", "_076679_", "_076684_", "_076692_",
  "_076698_", "_076704_", "_076709_", "_076720_", "_076723_", "_076726_", "_076732_", "_076734_", "_076736_",
  "_076740_", "_076746_", "_076752_", "_076753_", "_076757_", "_076761_", "_076765_", "_076775_", "_091680_",
  "_091683_", "_091685_", "_091689_", "_091692_", "_091695_", "_091698_", "_091700_", "_117412_", "_117422_",
  "_117431_", "_137277_", "_137288_", "_137331_", "_137336_", "_137338_", "_137344_", "_137350_", "_137353_",
  "_137355_", "_138144_", "_138150_", "_140155_", "_140192_", "_140193_", "_140198_", "_140200_", "_140201_",
  "_075955_", "_076647_", "_076665_", "_076691_", "_076713_", "_076719_", "_076728_", "_076731_", "_076745_",
  "_076760_", "_076767_", "_076774_", "_091677_", "_091682_", "_091688_", "_091691_", "_091697_", "_117410_",
  "_117411_", "_117420_", "_117421_", "_117429_", "_117430_", "_137287_", "_137337_", "_137342_", "_137343_",
  "_137349_", "_138139_", "_138140_", "_138143_", "_138147_", "_138148_", "_138149_", "_140197_", "wire1085",
  "wire1453", "wire508", "_076646_", "_076672_", "_076718_", "_076730_", "_076773_", "_091676_", "_091687_",
  "_117399_", "_117409_", "_117419_", "_117428_", "_137341_", "_137348_", "_138142_", "_140196_", "wire1086",
  "wire1454", "wire2789", "wire509", "wire553", "wire791", "_076717_", "_076729_", "_076742_", "_091674_",
  "_091675_", "_117398_", "_137347_", "_138141_", "_140195_", "load_slew1087", "wire554", "wire792",
  "_076770_", "_091673_", "_117397_", "_137346_", "_091671_", "_091672_", "_117392_", "_117393_", "_117396_",
  "_091667_", "_117395_", "_091662_", "_091666_", "_117394_", "_091658_", "_091659_", "_091661_", "_091657_",
  "_091660_",
]
reason = "the two COUNTER_CONTROL flops are new sinks of core_clk, and the listed gates left the netlist with the cones that the patched RTL changed"

# ECO TARGETS
# Set from the edit before its sign-off run: the edit script adds 634 cells and removes 201, the stage puts
# 123 tap buffers on start nets and 6 slew buffers on new nets, and routing met setup and hold without a
# repair round, so no start cell changes its master. The rerouted nets count the neighbours within a micron
# of each new cell (8,195 for this edit), with room for the nets that the router moves beside them.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 201

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10000
