# FLOORPLAN
set utilization 0.53
set utilization_tolerance 0.01            ;# absolute, after snapping the outline to rows
set core_margin 2.16                      ;# die edge to core, 8 rows
# Fixed at RTL freeze to the height that the netlist of that day derived (567 rows). The width follows at 2:1.
set frozen_core_height 153.090
set channel_min 10.0
set macro_halo 2.0
set mouth_depth 5.0                       ;# soft blockage below each channel

# Macro row along the north edge, west to east. Each slot takes the next SRAM of that master whose instance path
# contains the unit's name, in name order. R0 has the pins on the west side and MY on the east side.
set macro_row {
  channel
  {fakeram_256x128 u_mot R0} {fakeram_256x128 u_mot MY}
  channel
  {fakeram_256x128 u_mot R0} {fakeram_256x128 u_mot MY}
  channel
  {fakeram_256x128 u_dbf R0} {fakeram_256x128 u_dbf MY}
  channel
  {fakeram_256x128 u_dbf R0} {fakeram7_64x256 u_dbf MY}
  channel
  {fakeregfile_128x64 u_ups R0} {fakeregfile_128x64 u_ups MY}
  channel
  {fakeregfile_128x64 u_ups R0}
}

# PINS
set pin_order_file flow/pin_order.txt
set south_pin_layer M5
set west_pin_layer M4
set corner_keepout 5.0
set west_pin_pitch 0.96

# SCAN
set core_chains 15
set ring_chain 15

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# POWER GRID
# Widths, pitches of a VDD and VSS pair, offsets and VDD to VSS spacings in um. M8 and M9 come from the first IR run
# at the power-virus density.
set rail_width 0.018
set m5_strap {0.12 5.4 0.3 0.072}
set m6_strap {0.288 5.4 0.513 0.096}
set m7_strap {0.544 10.8 1.0 4.856}
set m8_strap {1.6 6.25 1.0 1.525}
set m9_strap {1.6 6.25 1.0 1.525}
set sram_m5_strap {0.12 2.16 0.5 0.072}
set bump_pitch 50.0
set clock_ir_share_max 0.016                ;# drop at clock buffers and gates, of the supply, at the analysed load
set bump_pad 16.0

# PLACEMENT
set place_density 0.60
set slvt_share_max 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# FILL
# Fillers go in after routing and carry only the rails. Decaps are left out, because their M1 shapes would break
# spacing to the routed wires. Each gap takes fillers of its neighbours' Vt, since the implant layers must match.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER} { lappend fill_cells ${name}_ASAP7_75t_$vt }
}
