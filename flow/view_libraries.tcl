# Only one corner's libraries are loaded, so that a timing view gets that corner's delays alone.
set platform $::env(FLOW_HOME)/platforms/asap7
# The kit's timing groups from output ports give warning 1212 on every library, as in the platform's suppression
# file, which uses OpenROAD's command. The standalone timer names it suppress_msg.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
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
