# every flop to its scan twin, in place and under its own name
# the reset synchronizer flops have an asynchronous clear, which no scan flop has, so they stay
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set region [$inst getRegion]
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
  [$scan_inst findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr remaining
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept: [join $kept {, }]"
if {$remaining > 0} {
  utl::error FLW 910 "$remaining flops have no scan twin"
}
