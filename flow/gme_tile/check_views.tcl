set cell $::env(VIEWS_CELL)
set blackbox $::env(VIEWS_BLACKBOX)
set lef $::env(VIEWS_LEF)
set libraries $::env(VIEWS_LIBS)
set clock_start $::env(VIEWS_CLOCK_START)
set failures 0

proc judge {item figure passed} {
  puts [format "views %-44s %-56s %s" $item $figure [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failures
  }
}

# at most five differences of two sorted lists of pins
proc differences {name_a a name_b b} {
  set only_a [lmap pin $a {expr {$pin in $b ? [continue] : $pin}}]
  set only_b [lmap pin $b {expr {$pin in $a ? [continue] : $pin}}]
  set lines {}
  foreach {name only} [list $name_a $only_a $name_b $only_b] {
    if {[llength $only]} {
      lappend lines "  only in $name: [join [lmap pin [lrange $only 0 4] {join $pin}] {, }][expr {[llength $only] > 5 ? " and [expr {[llength $only] - 5}] more" : ""}]"
    }
  }
  return $lines
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# black box ports, bit by bit, as the Verilog reader sees them
sta::redirect_string_begin
set read_failed [catch {
  read_verilog $blackbox
  link_design $cell
} message]
set said [string trim [sta::redirect_string_end]]
set box_pins {}
if {!$read_failed} {
  set box_pins [lsort [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]
}
judge "black box $cell" "[llength $box_pins] bit ports in [file tail $blackbox]" \
  [expr {!$read_failed && $said eq "" && [llength $box_pins]}]
foreach line [lrange [split [string trim "[expr {$read_failed ? $message : ""}]\n$said"] \n] 0 4] {
  puts "  $line"
}
set box_widths [dict create]
foreach pin $box_pins {
  dict incr box_widths [regsub {\[[0-9]+\]$} [lindex $pin 0] {}]
}

# LEF pins of the macro
set macro ""
set pin ""
set lef_pins {}
set lef_supplies [dict create POWER {} GROUND {}]
foreach line [split [read_text $lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
    }
    PIN {
      if {$macro eq $cell} {
        set pin [string map {\\ ""} [lindex $words 1]]
        set direction ""
        set use SIGNAL
      }
    }
    DIRECTION {
      if {$pin ne ""} {
        set direction [string tolower [lindex $words 1]]
      }
    }
    USE {
      if {$pin ne ""} {
        set use [lindex $words 1]
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        if {$use in {POWER GROUND}} {
          dict lappend lef_supplies $use $pin
        } else {
          lappend lef_pins [list $pin $direction]
        }
        set pin ""
      } elseif {[lindex $words 1] eq $macro} {
        set macro ""
      }
    }
  }
}
set lef_pins [lsort $lef_pins]
set lef_power [dict get $lef_supplies POWER]
set lef_ground [dict get $lef_supplies GROUND]
judge "LEF pins" "[llength $lef_pins] signal pins, [llength $box_pins] in the black box" [expr {[llength $lef_pins] && $lef_pins eq $box_pins}]
foreach line [differences "black box" $box_pins LEF $lef_pins] {
  puts $line
}
judge "LEF supplies" "power $lef_power, ground $lef_ground" [expr {[llength $lef_power] == 1 && [llength $lef_ground] == 1}]

# Liberty groups and attributes are read line by line, as the views are
# written, and a line of another form fails the view.
proc read_liberty_text {path cell} {
  set text [regsub -all {/\*.*?\*/} [read_text $path] {}]
  set text [regsub -all {\\\n} $text { }]
  set view [dict create unread {} voltages {} types {} pg_pins {} pins {} buses {} clock_points {} clock_tables 0]
  set templates [dict create]
  set stack {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    set inside [lindex $stack end]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      if {$group eq "pin" && [lindex $stack end-1 0] in {cell bus} && [lindex $stack 1 1] eq $cell} {
        dict set view pins $name [dict create direction "" related_power_pin "" related_ground_pin ""]
      } elseif {$group eq "bus" && [lindex $stack 1 1] eq $cell} {
        dict set view buses $name ""
      } elseif {$group eq "pg_pin" && [lindex $stack 1 1] eq $cell} {
        dict set view pg_pins $name [dict create pg_type "" voltage_name ""]
      }
    } elseif {$line eq "\}"} {
      if {![llength $stack]} {
        dict lappend view unread "$number: $line"
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value]} {
      lassign $inside group name
      if {$group eq "pin" && [dict exists $view pins $name] && $attribute in {direction related_power_pin related_ground_pin}} {
        dict set view pins $name $attribute $value
      } elseif {$group eq "pg_pin" && [dict exists $view pg_pins $name] && $attribute in {pg_type voltage_name}} {
        dict set view pg_pins $name $attribute $value
      } elseif {$group eq "bus" && [dict exists $view buses $name] && $attribute eq "bus_type"} {
        dict set view buses $name $value
      } elseif {$group eq "type" && $attribute in {bit_from bit_to}} {
        dict set view types $name $attribute $value
      } elseif {$group eq "lu_table_template" && $attribute eq "variable_1"} {
        dict set templates $name $value
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> attribute arguments]} {
      set arguments [lmap argument [split $arguments ,] {string trim $argument {" }}]
      if {$attribute eq "voltage_map"} {
        dict set view voltages [lindex $arguments 0] [lindex $arguments 1]
      } elseif {$attribute eq "index_1"} {
        # clock axis of a template, or of a table on such a template
        lassign $inside group template
        if {[dict exists $templates $template] && [dict get $templates $template] in {related_pin_transition input_net_transition}} {
          dict lappend view clock_points [lindex $arguments 0]
          if {$group ne "lu_table_template"} {
            dict incr view clock_tables
          }
        }
      }
    } else {
      dict lappend view unread "$number: $line"
    }
  }
  if {[llength $stack]} {
    dict lappend view unread "end of file inside [lindex $stack end]"
  }
  return $view
}

foreach library $libraries {
  set label [file tail $library]

  # read by the timer, with no warning
  sta::redirect_string_begin
  set read_failed [catch {read_liberty $library} message]
  set said [string trim [sta::redirect_string_end]]
  judge "$label read" "by read_liberty, with no warning" [expr {!$read_failed && $said eq ""}]
  foreach line [lrange [split [string trim "[expr {$read_failed ? $message : ""}]\n$said"] \n] 0 4] {
    puts "  $line"
  }

  set view [read_liberty_text $library $cell]
  set unread [dict get $view unread]
  judge "$label lines" "[llength $unread] lines of no known form" [expr {![llength $unread]}]
  foreach line [lrange $unread 0 4] {
    puts "  $line"
  }

  # signal pins and widths
  set pins [dict get $view pins]
  set lib_pins [lsort [lmap name [dict keys $pins] {list $name [dict get $pins $name direction]}]]
  judge "$label pins" "[llength $lib_pins] signal pins, [llength $box_pins] in the black box" [expr {[llength $lib_pins] && $lib_pins eq $box_pins}]
  foreach line [differences "black box" $box_pins Liberty $lib_pins] {
    puts $line
  }
  set wrong {}
  dict for {bus type} [dict get $view buses] {
    set width ""
    if {[dict exists $view types $type bit_from] && [dict exists $view types $type bit_to]} {
      set width [expr {abs([dict get $view types $type bit_from] - [dict get $view types $type bit_to]) + 1}]
    }
    set expected [expr {[dict exists $box_widths $bus] ? [dict get $box_widths $bus] : 0}]
    if {$width ne $expected} {
      lappend wrong "$bus $width (black box $expected)"
    }
  }
  judge "$label buses" "[dict size [dict get $view buses]] buses, [llength $wrong] of another width" [expr {![llength $wrong]}]
  foreach line [lrange $wrong 0 4] {
    puts "  $line"
  }

  # supplies
  set power {}
  set ground {}
  set unmapped {}
  dict for {name attributes} [dict get $view pg_pins] {
    switch [dict get $attributes pg_type] {
      primary_power {lappend power $name}
      primary_ground {lappend ground $name}
    }
    if {![dict exists $view voltages [dict get $attributes voltage_name]]} {
      lappend unmapped $name
    }
  }
  judge "$label pg_pins" "power $power, ground $ground, [llength $unmapped] without voltage_map" \
    [expr {$power eq $lef_power && $ground eq $lef_ground && [llength $power] == 1 && [llength $ground] == 1 && ![llength $unmapped]}]
  set unrelated [lmap name [dict keys $pins] {
    expr {[dict get $pins $name related_power_pin] in $power && [dict get $pins $name related_ground_pin] in $ground ? [continue] : $name}
  }]
  judge "$label related pins" "[llength $unrelated] signal pins not related to both supplies" [expr {[llength $pins] && ![llength $unrelated]}]
  if {[llength $unrelated]} {
    puts "  [join [lrange $unrelated 0 4] {, }]"
  }

  # clock transition axis
  set points [dict get $view clock_points]
  set above [lmap point $points {expr {$point > $clock_start ? $point : [continue]}}]
  set latest [expr {[llength $points] ? [tcl::mathfunc::max {*}$points] : "none"}]
  judge "$label clock axis" "[dict get $view clock_tables] tables, first points at most $latest ps (limit $clock_start)" \
    [expr {[dict get $view clock_tables] && ![llength $above]}]
}

puts [expr {$failures ? "VIEWS FAIL" : "VIEWS PASS"}]
exit [expr {$failures ? 1 : 0}]
