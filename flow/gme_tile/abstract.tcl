# the hand-off views come from the final tile, the placed views for CI's early top
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/gme_tile/6_final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/gme_tile/views"}]

read_db $database
write_abstract_lef -bloat_occupied_layers $views/gme_tile.lef

# The writer blocks each layer over the bounding box of its shapes, which the
# routing can still widen. Every obstruction is set to the whole die, so that
# the placed tile's abstract, on which the top is placed, equals the final one.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  0 0 %g %g ;" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
set file [open $views/gme_tile.lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no obstruction section in $views/gme_tile.lef"
}
set obstructions [regsub -all {RECT [^;]*;} [string range $text $start $end] $outline]
set file [open $views/gme_tile.lef w]
puts -nonewline $file [string replace $text $start $end $obstructions]
close $file
