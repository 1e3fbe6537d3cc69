source $::env(FLOW_DIR)/lib/common.tcl
set ::clock_tree_built 1
open_stage 12_clock_tree

# CHAIN ORDER BY CLOCK LEAF
# The chains were stitched by placement before the tree existed, so about a third of the shift paths ran
# between leaves and took 3,463 of the 4,167 hold buffers in run P10. Each chain now visits the flops of one
# leaf together, leaves in the order that the chain first reached them, and keeps its first and last flop.
set block [ord::get_db_block]

# Repair may have buffered a chain net, so buffers are looked through.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc link_length {chain} {
  set total 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set a [$from getLocation]
    set b [$to getLocation]
    incr total [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return [expr {$total / 1000.0}]
}

proc leaf_changes {chain} {
  set changes 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    incr changes [expr {[leaf_of $from] ne [leaf_of $to]}]
  }
  return $changes
}

set left_nets {}
set chain_limit [llength [$block getInsts]]
set order_report [open $build_dir/reports/scan_order.txt w]
dict for {domain chains} $scan_domains {
  foreach chain_index $chains {
    set chain {}
    set inst [scan_successor [[$block findBTerm "scan_in\[$chain_index\]"] getNet]]
    while {$inst ne "" && [llength $chain] <= $chain_limit} {
      lappend chain $inst
      set inst [scan_successor [[$inst findITerm QN] getNet]]
    }
    if {[llength $chain] < 2} {
      error "scan order: chain $chain_index cannot be traced from its scan input"
    }

    set leaves {}
    foreach inst [lrange $chain 0 end-1] {
      dict lappend leaves [leaf_of $inst] $inst
    }

    # Within a leaf, each next flop is the nearest one left.
    set ordered [lrange $chain 0 0]
    foreach members [dict values $leaves] {
      set members [lsearch -all -inline -not -exact $members [lindex $chain 0]]
      while {[llength $members]} {
        set here [[lindex $ordered end] getLocation]
        set best_index 0
        set best_distance -1
        set index 0
        foreach inst $members {
          set there [$inst getLocation]
          set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best_index $index
            set best_distance $distance
          }
          incr index
        }
        lappend ordered [lindex $members $best_index]
        set members [lreplace $members $best_index $best_index]
      }
    }
    lappend ordered [lindex $chain end]

    set previous [lindex $ordered 0]
    foreach inst [lrange $ordered 1 end] {
      set source [[$previous findITerm QN] getNet]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $source} {
        lappend left_nets [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $source
      }
      set previous $inst
    }
    puts [format "scan order: chain %d %s %d flops, leaf changes %d to %d, links %.0f to %.0f um" $chain_index \
      $domain [llength $chain] [leaf_changes $chain] [leaf_changes $ordered] [link_length $chain] \
      [link_length $ordered]]
    puts $order_report "chain $chain_index $domain [llength $ordered]"
    foreach inst $ordered {
      puts $order_report "  [$inst getName]"
    }
  }
}
close $order_report

# A buffer that fed only a scan input is removed once that input has moved.
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# SETUP AT SS
estimate_parasitics -placement

# The tree copies the gates of large branches, and each copy joins its gate's scan_en branch, so those
# branches are repaired again with scan_en free. Routing took 201 pins over the slew limit at SS in run P9,
# so every net keeps the routed ECO's margin.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_repair_utilization -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_utilization

# Paths that sizing and buffering leave short get SLVT twins of the same size, as in the ECO stage.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $synth_dont_use
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin_ps

# No mirroring after the tree. optimize_mirroring flipped one cell in one build of the same database and
# not in another (runs P11 and P12), and every stage after it parted from there.
detailed_placement
check_placement -verbose
global_connect
check_gates
report_stage 13_setup_repair

save_stage 13_setup_repair
