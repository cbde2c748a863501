if {[llength $argv] != 3} {
  puts stderr "usage: tclsh port_declaration.tcl NETLIST MODULE OUTPUT"
  exit 2
}
lassign $argv netlist module output

set source [open $netlist]
set text [read $source]
close $source

# the module's header and body, up to its endmodule
set start [string first "module $module " $text]
if {$start < 0} {
  set start [string first "module ${module}(" $text]
}
if {$start < 0} {
  puts stderr "port_declaration: no module $module in $netlist"
  exit 1
}
set end [string first endmodule $text $start]
if {$end < 0} {
  puts stderr "port_declaration: module $module in $netlist has no endmodule"
  exit 1
}
set body [string range $text $start [expr {$end - 1}]]

# synthesis netlists put attributes in front of the declarations
regsub -all {\(\*.*?\*\)} $body {} body
if {![regexp {^module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $body header list]} {
  puts stderr "port_declaration: cannot read the port list of $module in $netlist"
  exit 1
}
set order [lmap name [split $list ,] {string trim $name}]

# direction and range of each port, from its declaration
set declared [dict create]
foreach statement [split [string range $body [string length $header] end] \;] {
  set statement [string trim $statement]
  if {![regexp {^(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?(.+)$} $statement -> direction range names]} continue
  set range [string map {" " ""} [string trim $range]]
  foreach name [split $names ,] {
    dict set declared [string trim $name] [list $direction $range]
  }
}

set lines {}
foreach name $order {
  if {![dict exists $declared $name]} {
    puts stderr "port_declaration: port $name of $module has no direction in $netlist"
    exit 1
  }
  lassign [dict get $declared $name] direction range
  lappend lines [string trimright [format "  %-6s %-9s %s" $direction $range $name]]
}
if {![llength $lines]} {
  puts stderr "port_declaration: module $module in $netlist has no ports"
  exit 1
}

set file [open $output.tmp w]
puts $file "module $module ("
puts $file [join $lines ",\n"]
puts $file ");"
puts $file "endmodule"
close $file
file rename -force $output.tmp $output
puts "[llength $lines] ports of $module from $netlist"
