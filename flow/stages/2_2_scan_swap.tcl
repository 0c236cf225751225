# Every flop into its scan twin of the same edge, drive and flavour, with SE on the scan enable.
# The twins have no scan chain yet: SI stays open until the chains are stitched after placement.
source [file join [file dirname [info script]] load.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [$block findNet $flow_scan_enable]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $flow_scan_enable]
  [$block findBTerm $flow_scan_enable] connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} $master_name -> edge size flavour]} continue
  set scan_master [$db findMaster SDF${edge}x${size}_$flavour]
  if {$scan_master eq "NULL"} {
    puts "Error: no scan twin for $master_name"
    exit 1
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# No plain flop may remain
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "Error: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    exit 1
  }
}
puts "scan swap: $swapped flops"

report_stage
save_stage
