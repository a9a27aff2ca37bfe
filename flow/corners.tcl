set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
source $platform/liberty_suppressions.tcl

# The SRAMs have a typical view only, which is read at both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/$master.lib
  }
}

# The platform estimates clock wires at 51 ohm/um. The tree is built on M5, which has 19.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
