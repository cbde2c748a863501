# Outlines of the cells in the area, with the ECO's marked, for picture.py
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(ECO_PICTURE_CELLS)]
set added [dict create]
while {[gets $in line] >= 0} {
  if {[lindex [split $line] 0] eq "added"} {
    dict set added [lindex [split $line] 1] 1
  }
}
close $in

# repair cells of the ECO's later stages are the cells that the start lacks
if {[info exists ::env(ECO_PICTURE_START)]} {
  set start [dict create]
  set names [open $::env(ECO_PICTURE_START)]
  foreach name [split [read -nonewline $names] \n] {
    dict set start $name 1
  }
  close $names
}

lassign $::env(ECO_PICTURE_AREA) x0 y0 x1 y1
set out [open $::env(ECO_PICTURE_OUT) w]
puts $out "area $x0 $y0 $x1 $y1"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$right < $x0 || $left > $x1 || $top < $y0 || $bottom > $y1} continue
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  if {[dict exists $added $name]} {
    set kind eco
  } elseif {[info exists start] && ![dict exists $start $name]} {
    set kind repair
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  puts $out "$kind $left $bottom $right $top"
}
close $out
