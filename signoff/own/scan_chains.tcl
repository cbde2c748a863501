# Traces every scan chain from scan_in[c] over SI and QN to a scan_out pin
# and writes the netlist and the chain table for the shift simulation. At the
# top, a chain enters a gme_tile instance at scan_in[k] and leaves it at
# scan_out[k], with the length and inversions that the tile's own table gives.
# A chain must not enter a tile that it has passed already, since flat timing
# and the tile's Liberty view disagree on such a path.
source [file dirname [info script]]/load.tcl
set out $::env(OWN_OUT)
file mkdir $out

set tile_chains [dict create]
if {[info exists ::env(OWN_TILE_CHAINS)]} {
  set file [open $::env(OWN_TILE_CHAINS)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line chain length inversions end
    dict set tile_chains scan_in\[$chain\] [list $length $inversions scan_out\[$chain\]]
  }
  close $file
}

# The loads of a net that can carry the chain, looked up through the buffers
# and inverters that repair put on the way, each with the inversions passed.
proc chain_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set passed [expr {$inversions + [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $passed]
        }
      }
    } elseif {$pin eq "SI" || ([dict exists $::tile_chains $pin] && $master eq "gme_tile")} {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

set scan_flops 0
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}

set chains [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]

set table [open $out/chains.txt w]
set faults 0
set on_chains 0
set visited [dict create]
foreach name $chains {
  regexp {\[(\d+)\]} $name -> chain
  set net [[$block findBTerm $name] getNet]
  set length 0
  set inversions 0
  set end ""
  set tiles_passed {}
  while {$end eq "" && $net ne "NULL"} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] term passed
    incr inversions $passed
    if {[string match *BTerm* $term]} {
      set end [$term getName]
    } elseif {[[$term getMTerm] getName] eq "SI"} {
      set flop [$term getInst]
      if {[dict exists $visited $flop]} {
        set end "a loop at [$flop getName]"
        break
      }
      dict set visited $flop 1
      incr length
      incr on_chains
      if {[$flop findITerm QN] ne "NULL"} {
        incr inversions
        set net [[$flop findITerm QN] getNet]
      } else {
        set net [[$flop findITerm Q] getNet]
      }
    } else {
      set tile [[$term getInst] getName]
      if {$tile in $tiles_passed} {
        set end "$tile again, at [[$term getMTerm] getName]"
        break
      }
      lappend tiles_passed $tile
      lassign [dict get $tile_chains [[$term getMTerm] getName]] tile_length tile_inversions tile_end
      incr length $tile_length
      incr inversions $tile_inversions
      set net [[[$term getInst] findITerm $tile_end] getNet]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain FAIL: from $name over $length flops to [expr {$end eq "" ? "no port" : $end}]"
    incr faults
  } else {
    puts "chain $chain: $length flops, $inversions inversions, $name to $end"
  }
  puts $table "$chain $length $inversions $end"
}
close $table

puts "[llength $chains] chains, $on_chains of $scan_flops scan flops of this level on them"
if {[llength $chains] == 0 || $on_chains != $scan_flops} {
  incr faults
}

# A net named like an instance, or like a port that it does not reach, is
# illegal or aliases the port in Verilog, so it is renamed in this session's
# netlist, never in the database.
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} { incr suffix }
    $net rename ${name}_net$suffix
    lappend renamed $name
  }
}
if {[llength $renamed]} {
  puts "note: [llength $renamed] nets renamed in the netlist, whose names clash with an instance or a port: [lrange $renamed 0 5]"
}
write_verilog -remove_cells $physical $out/netlist.v
if {$faults} {
  puts "scan chains: $faults faults"
  exit 1
}
