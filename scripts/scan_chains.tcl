# Scan chains of a stitched netlist, traced from scan_in to scan_out

lassign $argv netlist_path hex_path
set chain_count 16

set file [open $netlist_path]
set text [read $file]
close $file

# Cells on the chains
# The buffers and inverters that repair put on a chain are followed as well, and an
# inverter flips the polarity that the chain has at scan_out.
set si_loads {}
set buffer_loads {}
set qn_net {}
set scan_flops {}

foreach statement [split $text ";"] {
  if {![regexp {^\s*(SDF|BUF|HB|INV|CKINV)} $statement]} continue
  if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
  set connections {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }

  if {[string match {SDF*} $cell]} {
    lappend scan_flops $name
    if {[dict exists $connections SI]} {
      dict lappend si_loads [dict get $connections SI] $name
    }
    if {[dict exists $connections QN]} {
      dict set qn_net $name [dict get $connections QN]
    }
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell kind] && [dict exists $connections A] && [dict exists $connections Y]} {
    set inverting [expr {[string match *INV $kind] ? 1 : 0}]
    dict lappend buffer_loads [dict get $connections A] [list [dict get $connections Y] $inverting]
  }
}
unset text

# Scan inputs and outputs that a net reaches through buffers and inverters, with the
# number of inversions on the way
proc chain_targets {net} {
  global si_loads buffer_loads
  set targets {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $si_loads $net]} {
      foreach flop [dict get $si_loads $net] {
        lappend targets [list flop $flop $inversions]
      }
    }
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      lappend targets [list port $index $inversions]
    }
    if {[dict exists $buffer_loads $net]} {
      foreach load [dict get $buffer_loads $net] {
        lassign $load output inverting
        lappend pending [list $output [expr {$inversions + $inverting}]]
      }
    }
  }
  return $targets
}

# Tracing
set errors 0
set on_chain {}
set hex [open $hex_path w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set state open

  while {$state eq "open"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      puts "Error: chain $chain branches or stops after $length flops at net $net ([llength $targets] scan loads)"
      set state broken
      break
    }
    lassign [lindex $targets 0] kind target buffer_inversions
    incr inversions $buffer_inversions

    if {$kind eq "port"} {
      if {$target != $chain} {
        puts "Error: chain $chain ends at scan_out\[$target\]"
        set state broken
      } else {
        set state closed
      }
      break
    }

    if {[dict exists $on_chain $target]} {
      puts "Error: chain $chain reaches $target a second time, after $length flops"
      set state broken
      break
    }
    dict set on_chain $target $chain
    incr length
    incr inversions
    if {![dict exists $qn_net $target]} {
      puts "Error: chain $chain stops at $target, whose QN is open"
      set state broken
      break
    }
    set net [dict get $qn_net $target]
  }

  # A broken chain is written with length 0, which no simulation can match.
  if {$state ne "closed"} {
    incr errors
    set length 0
  }
  set inverted [expr {$inversions % 2}]
  puts [format "Chain %2d: %5d flops, %s at scan_out" $chain $length [expr {$inverted ? "inverted" : "true"}]]
  puts $hex [format %08x [expr {($inverted << 16) | $length}]]
}
close $hex

# Flops left off every chain
set orphans [lmap flop $scan_flops { expr {[dict exists $on_chain $flop] ? [continue] : $flop} }]
if {[llength $orphans]} {
  puts "Error: [llength $orphans] of [llength $scan_flops] scan flops are on no chain, for example [lrange $orphans 0 4]"
  incr errors
}
puts "Scan flops: [llength $scan_flops], on chains: [dict size $on_chain]"

exit [expr {$errors ? 1 : 0}]
