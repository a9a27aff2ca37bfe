set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
source $platform/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach master $sram_masters {
  read_liberty $::env(SRAM_LIB_DIR)/$master.lib
}

# The platform estimates clock wires at 51 ohm/um. The tree will be built on M5, which has 19.
if {[ord::get_db_block] ne "NULL"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
