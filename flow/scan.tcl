# Scan flop replacement

source flow/setup.tcl

proc inst_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

require_file $build/floorplan.odb
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap plain flops for scan flops
# The flow's scan_replace fails on ASAP7. DFFHQN and SDFH share CLK, D and
# QN, so each flop is rebuilt on the scan master with the same name and
# connections, and its scan enable joins the scan_en port.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[inst_pin $inst $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [inst_pin $scan_inst $pin] connect $net
    }
  }
  [inst_pin $scan_inst SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
foreach entry $kept {
  puts "scan: left out $entry"
}
if {$swapped == 0} {
  error "scan: no flop was replaced"
}
save_stage scan
