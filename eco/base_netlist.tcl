source $::env(FLOW_DIR)/lib/common.tcl

read_libraries
read_db $::env(ECO_BASE_DB)

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(ECO_BASE_NETLIST)
