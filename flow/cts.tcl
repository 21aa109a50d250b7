set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LAYOUT_TOOL_HOOK)

# The hooks run inside the stock step's procedures, so what the step after the tree needs is kept in globals.
set ::macro_clock_pins {}
set ::clock_branches {}

# MACRO CLOCK PINS
# The tree builder gives SRAMs a short branch of their own, which clocks them well before their registers.
# Their clock pins leave the tree while it is built, and each SRAM gets a leaf of its own in its region's tree
# afterwards.
proc drives_clock {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![drives_clock $net]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# TRUNKS
# Each clock port drives only its clock gates and one root buffer for the registers that no gate serves, and
# that net gets no tree of its own. Each gate output and each root buffer output is a branch that gets its
# tree, and the branches are padded to equal latency after the tree is built. For core_clk the gates and the
# root buffer sit in the fence at the pin, so the trunk is one short net.
set root_master [$db findMaster [lindex $::env(CTS_BUF_LIST) end]]
set branch_nets {}
foreach port $::env(CTS_CLOCK_PORTS) {
  set trunk [[$block findBTerm $port] getNet]
  set gates {}
  foreach iterm [$trunk getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {![llength $gates]} {
    lappend branch_nets [$trunk getName]
    dict set ::clock_branches $port [list [$trunk getName]]
    continue
  }

  set free_net [odb::dbNet_create $block ${port}_free]
  set root [odb::dbInst_create $block $root_master ${port}_free_root]
  foreach iterm [$trunk getITerms] {
    if {[lsearch -exact $gates [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $free_net
    }
  }
  [$root findITerm A] connect $trunk
  [$root findITerm Y] connect $free_net
  set first_gate [lindex $gates 0]
  $root setLocation {*}[$first_gate getLocation]
  $root setPlacementStatus PLACED
  if {[$first_gate getRegion] ne "NULL"} {
    [$first_gate getRegion] addInst $root
  }

  set nets [list [$free_net getName]]
  foreach gate $gates {
    lappend nets [[[$gate findITerm GCLK] getNet] getName]
  }
  lappend branch_nets {*}$nets
  dict set ::clock_branches $port $nets
  puts "clock tree: $port drives [llength $gates] gates and a root buffer for [expr {[llength [$free_net getITerms]] - 1}] registers"
}

# A gate behind another gate would be left without a tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set ports [lmap bterm [[[$inst findITerm CLK] getNet] getBTerms] {$bterm getName}]
  if {![llength $ports] || [lsearch -exact $::env(CTS_CLOCK_PORTS) [lindex $ports 0]] < 0} {
    error "clock tree: gate [$inst getName] is not on a clock port's net"
  }
}
detailed_placement

# TREE OPTIONS
set_routing_layers -clock $::env(CTS_CLOCK_LAYERS)

# The stock step reads its options from CTS_ARGS after this hook.
set ::env(CTS_ARGS) [list -clk_nets $branch_nets -buf_list $::env(CTS_BUF_LIST) {*}$::cts_tool_args]
