# MACRO PLACES
# Lower-left corners in um and orientations, those of releases 1.2 and 1.3.
set macro_places {
  receive[0].deskew_ram.register_file             2.160 165.120 MY
  receive[1].deskew_ram.register_file            26.520 165.120 R0
  receive[2].deskew_ram.register_file            44.006 165.120 MY
  receive[3].deskew_ram.register_file            68.366 165.120 R0
  injector.masks[0].ram.macro                    95.696 156.720 MY
  injector.masks[2].ram.macro                    95.696 113.664 MY
  injector.masks[1].ram.macro                   127.976 156.720 R0
  injector.masks[3].ram.macro                   127.976 113.664 R0
  injector.masks[4].ram.macro                   127.976  70.560 R0
  analyzer.logger_unit.log_half[0].ram.macro    144.696   2.160 MY
  analyzer.logger_unit.log_half[1].ram.macro    178.976   2.160 R0
}

# The database escapes the brackets of instance names, the table does not.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] $inst
  }
}
foreach {name x y orientation} $macro_places {
  if {![dict exists $macros $name]} {
    error "no macro $name"
  }
  set inst [dict get $macros $name]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  $inst setPlacementStatus FIRM
  dict unset macros $name
}
if {[dict size $macros]} {
  error "no place for [dict keys $macros]"
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
