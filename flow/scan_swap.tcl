source flow/settings.tcl
read_db $::env(FLOW_BUILD)/2_floorplan.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop takes the scan flop of the same edge, drive and Vt. Its SI stays open until the stitch stage, so that
# global placement is not pulled by chain order.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$inst getName] has no scan twin"
  }
  # swapMaster refuses masters with other pins, so the flop is built again under its own name.
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops"

# The reset synchronizers keep their flops with an asynchronous clear, which have no scan twin, out of the chains.
# In shift the reset pins are held high, so they stay released.
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^u_(core|ring)_rst_sync\.} [$inst getName]] && [regexp {^DFFASRHQN} $name]} {
    incr kept
    continue
  }
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    error "[$inst getName] ($name) has no scan flop"
  }
}
if {$kept != 4} {
  error "$kept reset synchronizer flops found, 4 expected"
}
puts "SCAN kept $kept reset synchronizer flops out of the chains"

# CLOCK GATES
# Synthesis ties each ICG's test enable low. Shift mode opens every gate through scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "SCAN connected $gates clock gates to scan_en"

# Tie cells left without a load are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      puts "SCAN removed unloaded [$inst getName]"
      odb::dbInst_destroy $inst
    }
    break
  }
}

write_db $::env(FLOW_BUILD)/3_scan.odb
