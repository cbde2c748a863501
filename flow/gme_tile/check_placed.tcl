source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/gme_tile/5_place.odb"}]
read_db $database
read_libraries {ss ff}
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/gme_tile/flow.sdc"}]
set failures {}

# every endpoint constrained, every clock defined
set report build/gme_tile/check_placed_setup.rpt
check_setup -verbose > $report
if {[file size $report]} {
  lappend failures "check_setup: [string trim [read [open $report]]]"
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# every supply pin on a supply net, and each grid in one piece
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "placed checks pass on $database"
