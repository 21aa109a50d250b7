set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name, place and region, with
# its scan enable on scan_en. The masters differ in their pin count, so the cell is made anew and its nets
# are joined again by pin name. The reset synchronizers' DFFASRHQN have no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped"
