# Copies a view of the placed tile as the routed tile will look to the top.
# The placed tile's clock is ideal, so its arcs carry no clock insertion and
# its clock pin loads the whole clock net. The copy adds the tile tree's
# insertion to every clock-to-output arc and hold check, takes it from every
# setup check, gives the clock tree path the tree's earliest and latest
# register, and loads the clock pin with the tree's root buffer alone. The
# insertion is given at SS and scaled to the view's corner.
lassign $argv source target scale insertion earliest latest load
foreach name {insertion earliest latest} {
  set $name [expr {[set $name] * $scale}]
}

set input [open $source]
set output [open $target w]
set pin ""
set type ""
set table ""
set offset ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
  }

  if {$pin eq "core_clk" && [regexp {^(\s*)((rise_|fall_)?capacitance) : [-0-9.e]+;} $line -> indent name]} {
    set line "$indent$name : $load;"
  }

  if {[regexp {^\s*values\(} $line]} {
    set offset [switch -- $type/$table {
      rising_edge/cell_rise - rising_edge/cell_fall - hold_rising/rise_constraint - hold_rising/fall_constraint {
        list shift $insertion
      }
      setup_rising/rise_constraint - setup_rising/fall_constraint {
        list shift -$insertion
      }
      min_clock_tree_path/cell_rise - min_clock_tree_path/cell_fall {
        list set $earliest
      }
      max_clock_tree_path/cell_rise - max_clock_tree_path/cell_fall {
        list set $latest
      }
      default {
        list
      }
    }]
  }
  if {[llength $offset] && [regexp {"} $line]} {
    lassign $offset action amount
    set edited ""
    foreach {all before numbers} [regexp -all -inline {([^"]*)"([^"]*)"} $line] {
      set values [lmap value [split $numbers ,] {
        format %.5f [expr {$action eq "shift" ? [string trim $value] + $amount : $amount}]
      }]
      append edited $before "\"[join $values {, }]\""
    }
    regexp {"[^"]*$} $line tail
    set line $edited[string range $tail 1 end]
  }
  if {[regexp {\);\s*$} $line]} {
    set offset ""
  }

  puts $output $line
}
close $input
close $output
