# Scan flops in place of plain flops
# ASAP7's scan flops (SDFH, SDFL) have only QN, as the plain DFFHQN and DFFLQN that
# synthesis uses, so D, CLK and QN carry over. The masters differ in pin count, which
# swapMaster refuses, so each flop is made anew under its old name. Scan enable and scan
# input stay open until the chains are stitched after global placement. The reset
# synchronizers (DFFASRHQN) have no scan twin and stay off the chains.

set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${size}${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
