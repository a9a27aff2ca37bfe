set flow_build $::env(FLOW_BUILD)
file mkdir $flow_build/cases
read_db $flow_build/6_scan_stitch.odb
set block [ord::get_db_block]

# ORIENTATION AND CHANNEL
# The second motion SRAM turns its pins to the west, against the back of the first.
set motion {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string first u_mot [$inst getName]] >= 0} { lappend motion $inst }
}
set turned [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $motion] 1]
set box [$turned getBBox]
set left [$box xMin]
set bottom [$box yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $left $bottom
$turned setPlacementStatus FIRM

# PIN SIDE AND PIN ORDER
# mreq_valid moves to the west edge, and bmv_data[0] and bmv_data[1] trade places.
set moved [lindex [[$block findBTerm mreq_valid] getBPins] 0]
set box [$moved getBBox]
$moved setPlacementStatus PLACED
foreach shape [$moved getBoxes] { odb::dbBox_destroy $shape }
odb::dbBox_create $moved [[ord::get_db_tech] findLayer M4] 0 60000 480 60024
set first [lindex [[$block findBTerm {bmv_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {bmv_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax] [$first_box getTechLayer]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax] [$second_box getTechLayer]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
lassign $second_rect x1 y1 x2 y2 layer
odb::dbBox_create $first $layer $x1 $y1 $x2 $y2
lassign $first_rect x1 y1 x2 y2 layer
odb::dbBox_create $second $layer $x1 $y1 $x2 $y2

# CHAINS
# One scan flop of chain 3 loses its scan input.
set handle [open $flow_build/scan_chains.txt]
foreach line [split [read $handle] \n] {
  lassign [split $line " "] chain position name
  if {$chain eq "3" && $position eq "10"} { set cut $name }
}
close $handle
[[$block findInst $cut] findITerm SI] disconnect

# ROUTING LAYERS
# scan_en gets a 15 um wire on M8, which carries power only.
set wire [odb::dbWire_create [$block findNet scan_en]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 20000 60000
$encoder addPoint 80000 60000
$encoder end

# VT MIX
# Every third LVT or RVT cell becomes its SLVT twin, which takes SLVT past a quarter of the cells.
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^(\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt] && [incr index] % 3 == 0} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
  }
}

write_db $flow_build/cases/broken_floorplan.odb

# UTILIZATION
# A tenth of the logic cells disappear from the scan database, which drops utilization by about 3 points.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $flow_build/3_scan.odb
set index 0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr index] % 10 == 0} { odb::dbInst_destroy $inst }
}
odb::write_db $scan_db $flow_build/cases/broken_scan.odb
