source flow/settings.tcl
read_db $::env(FLOW_BUILD)/10_detail_route.odb
set block [ord::get_db_block]

# LEAF NET NAMES
# The tree stage named each leaf net after the gate copy or leaf buffer that drives it. A SPEF name map then holds
# the name twice, and a reader took the instance for the net and left 1,330 leaf nets without parasitics. Each such
# net takes a suffix that no other object has. Only names change, so every wire stays.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name "${name}_clock"
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "net name $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "NET NAMES $renamed nets renamed apart from their instances"

write_db $::env(FLOW_BUILD)/10_named.odb
