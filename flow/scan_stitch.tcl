# Scan chains by location, after global placement
# Sixteen chains, each inside one clock domain, in the order that the constraints give
# their ports: lane 0..3 receive, tx_clk, hclk, then ten core chains. A domain's flops are
# cut into stripes of equal count from west to east, and each chain runs north up the west
# half of its stripe and back south down the east half, so both ends lie near the south
# pins. The forwarding flops that toggle on the falling tx_clk edge go first in their chain:
# a rising-edge flop behind them takes their bit half a cycle after they shift, whereas a
# falling-edge flop behind a rising one would take the same bit in the same cycle.

set block [ord::get_db_block]
set db [ord::get_db]

set chain_domains {lane0_rx_clk lane1_rx_clk lane2_rx_clk lane3_rx_clk tx_clk hclk}
lappend chain_domains {*}[lrepeat 10 core_clk]

# Clock of a flop: the port at the root of its clock pin, through buffers, inverters and
# clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage takes its D straight from a flop of another clock. One that
# samples a flop off the chains, such as a reset synchronizer's, is known by its name.
proc is_first_stage {inst root_of} {
  if {[string match {*.stage1$*} [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[dict exists $root_of [$driver getName]] &&
          [dict get $root_of [$driver getName]] ne [dict get $root_of [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Scan flops by domain
set flops_of {}
set root_of {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $chain_domains} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops_of $root $inst
  dict set root_of [$inst getName] $root
}

# Chains
set chains {}
foreach domain [lsort -unique $chain_domains] {
  set indexes [lsearch -all $chain_domains $domain]
  set flops {}
  if {[dict exists $flops_of $domain]} {
    set flops [dict get $flops_of $domain]
  }
  set located [lmap inst $flops { concat [centre $inst] [list $inst] }]
  set located [lsort -integer -index 0 $located]
  set count [llength $indexes]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $located] / $count}]
    set last [expr {($part + 1) * [llength $located] / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set order [lmap item [concat $north $south] { lindex $item 2 }]

    set falling_flops {}
    set rising_flops {}
    foreach inst $order {
      if {[string match {SDFL*} [[$inst getMaster] getName]]} {
        lappend falling_flops $inst
      } else {
        lappend rising_flops $inst
      }
    }
    set order [concat $falling_flops $rising_flops]

    # The chain ends on its last flop that is not a synchronizer's first stage.
    set last_index [expr {[llength $order] - 1}]
    while {$last_index > 0 && [is_first_stage [lindex $order $last_index] $root_of]} {
      incr last_index -1
    }
    set order [concat [lreplace $order $last_index $last_index] [list [lindex $order $last_index]]]
    dict set chains [lindex $indexes $part] $order
  }
}

# Stitching
# QN feeds the next SI, so every second flop holds its data inverted while shifting.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc new_buffer {block master name net_in net_out location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_enable [port_net $block scan_en]
set leaf_size 24

dict for {chain order} $chains {
  if {![llength $order]} {
    puts "Scan chain $chain ([lindex $chain_domains $chain]): no flops in the domain, so the chain is left open"
    continue
  }

  # Scan input, through its port buffer. The RTL leaves scan_in unread, so port buffering
  # gave most of them none, and one is added beside the first flop.
  set source [port_net $block "scan_in\[$chain\]"]
  set buffered 0
  foreach iterm [$source getITerms] {
    if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set source [$output getNet]
        set buffered 1
      }
    }
  }
  if {!$buffered} {
    set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    new_buffer $block $leaf_master "scan_in_buffer_$chain" $source $buffered_net [centre [lindex $order 0]]
    set source $buffered_net
  }

  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $source
    }
  }

  # Scan output: drop the RTL's tie and drive the port from the last flop.
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $driver setDoNotTouch 0
      $iterm disconnect
      set driving 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr driving }
      }
      if {!$driving} {
        odb::dbInst_destroy $driver
      }
    } elseif {[string match {BUF*} [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] has an unexpected load [$driver getName]"
    }
  }
  set last [lindex $order end]
  new_buffer $block $leaf_master "scan_out_buffer_$chain" $source $out_net [centre $last]

  # Scan enable tree: a trunk buffer for each chain, and a leaf buffer for every
  # leaf_size flops along it.
  set trunk_net [odb::dbNet_create $block "scan_en_chain_$chain"]
  set xs 0
  set ys 0
  set leaves 0
  for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
    set group [lrange $order $first [expr {$first + $leaf_size - 1}]]
    set leaf_net [odb::dbNet_create $block "scan_en_${chain}_$leaves"]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      [$inst findITerm SE] connect $leaf_net
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    new_buffer $block $leaf_master "scan_en_leaf_${chain}_$leaves" $trunk_net $leaf_net $location
    incr xs [lindex $location 0]
    incr ys [lindex $location 1]
    incr leaves
  }
  new_buffer $block $trunk_master "scan_en_trunk_$chain" $scan_enable $trunk_net \
    [list [expr {$xs / $leaves}] [expr {$ys / $leaves}]]
  puts "Scan chain $chain ([lindex $chain_domains $chain]): [llength $order] flops, $leaves scan enable leaves"
}

global_connect
