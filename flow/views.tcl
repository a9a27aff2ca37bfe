source flow/settings.tcl
read_db $::env(FLOW_BUILD)/final.odb
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]

# Only this corner's libraries are loaded, so that the view gets this corner's delays alone.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $::env(SRAM_LIB_DIR)/$master.lib
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(FLOW_BUILD)/final.spef

# TIMING VIEW
# The model counts the clock's source latency and the inputs' driving cells into every arc, so both are taken out:
# the chip's own tree and drivers come on top.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name rosalind_ilp_$corner $::env(FLOW_BUILD)/final_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/final.lef
}
