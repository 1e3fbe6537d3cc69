set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]
set scale_x [expr {$core_width / $plan_core_side}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orientation} {
  global core_left core_bottom
  place_macro -macro_name $name -orientation $orientation \
    -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# DESKEW ROW
# Flush with the north edge under the receive pins, each lane pair facing one channel.
set deskew [macros_of fakeregfile_128x64]
set deskew_width 8.36
set deskew_y [expr {$core_height - 33.6}]
foreach pair {0 1} plan_x {0.0 40.0} {
  set x [expr {$plan_x * $scale_x}]
  place_at [lindex $deskew [expr {2 * $pair}]] $x $deskew_y MY
  place_at [lindex $deskew [expr {2 * $pair + 1}]] [expr {$x + $deskew_width + $macro_channel}] $deskew_y R0
}

# LOG PAIR AND MASK COLUMNS
# The group is laid out from the east edge with the plan's channel widths, so only the deskew row scales.
# L1 is flush east, L0 faces it across the log channel and sits back to back with M4, which leaves no sliver
# of rows between them. M0 over M2 (pins east) and M1 over M3 over M4 (pins west) face the injector channel.
set log [macros_of fakeram_256x128]
set mask [macros_of fakeram_256x64]
set ram_width 16.72
set mask_height 42.0
set mask_gap 1.08                         ;# between stacked masks, see below
set log_channel 17.56
set mask_channel 15.56
set log_east_x [expr {$core_width - $ram_width}]
set log_west_x [expr {$log_east_x - $log_channel - $ram_width}]
set right_x [expr {$log_west_x - $ram_width}]
set left_x [expr {$right_x - $mask_channel - $ram_width}]
place_at [lindex $log 1] $log_east_x 0.0 R0
place_at [lindex $log 0] $log_west_x 0.0 MY

# Stacked masks stand a little apart, because the lowest M4 pin of the upper one lies closer to the
# obstruction of an abutted lower one than the spacing rule allows, which the router cannot repair.
foreach index {0 2 1 3 4} x [list $left_x $left_x $right_x $right_x $right_x] row {1 2 1 2 3} {
  set orientation [expr {$x == $left_x ? "MY" : "R0"}]
  set y [expr {$core_height - $row * $mask_height - ($row - 1) * $mask_gap}]
  place_at [lindex $mask $index] $x $y $orientation
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
