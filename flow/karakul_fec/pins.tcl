# PINS OF RELEASE 1.3
# Every signal pin takes the layer and shape that the released abstract gives it. The supply pins are the
# grid's M8 and M9 straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set abstract [open $released_abstract]
set pin ""
set use ""
set layer ""
set placed 0
while {[gets $abstract line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set use ""
    continue
  }
  if {[regexp {^  (END|OBS)} $line]} {
    set pin ""
    continue
  }
  if {[regexp {^    USE (\S+) ;} $line -> use]} continue
  if {[regexp {^      LAYER (\S+) ;} $line -> layer]} continue
  if {$pin eq "" || $use ne "SIGNAL" || ![regexp {^ +RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} continue
  set port [$block findBTerm $pin]
  if {$port eq "NULL"} {
    error "pin $pin of the released abstract is not a port"
  }
  if {[llength [$port getBPins]]} {
    error "pin $pin has more than one shape in the released abstract"
  }
  set shape [odb::dbBPin_create $port]
  set box {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend box [expr {round($value * $units)}]
  }
  odb::dbBox_create $shape [$tech findLayer $layer] {*}$box
  $shape setPlacementStatus FIRM
  incr placed
}
close $abstract

set signal_ports 0
foreach port [$block getBTerms] {
  incr signal_ports [expr {[$port getSigType] eq "SIGNAL"}]
}
if {$placed != $signal_ports} {
  error "$placed pins from the released abstract for $signal_ports signal ports"
}
puts "pins: $placed signal pins from $released_abstract"
