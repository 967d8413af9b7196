# kupa_lec flow settings

# Design
set design(top) kupa_lec
set design(core) u_core

# Die
# Each side of the partition gets the core ring room, the pad, the bond pad and the seal ring margin.
# The partition's lower left corner sits on a multiple of 3.36 um, the common multiple of the 0.48 um and 0.42 um
# track pitches, so its pins land on the chip's tracks.
set die(core_room) 100.0
set die(pad_height) 180.0
set die(bond_pad) 70.0
set die(seal_margin) 70.0
set die(grid) 3.36

# Pad ring
set pads(corner) sg13g2_Corner
set pads(bond) bondpad_70x70
set pads(fillers) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
  sg13g2_Filler200}
set pads(width) 80.0
set pads(pitch) 90.0
set pads(min_gap) 10.0

# Pad order
# Each side lists its pads in bond order: west from north to south, south from west to east, east from south to
# north, north from east to west. A signal pad is named by its port. The first and last pads of a side stand level
# with the partition's corners, which keeps the corner bond wires of the 56-lead QFN within 45 degrees. A run of
# signal pads between them is centred on the partition pins that it feeds, and the other pads are spread evenly over
# the rest of the side.
set pads(west) {
  VDD VSS VDD VSS VDD
  tdm_sin tdm_rin tdm_fsync clk tdm_bclk tdm_rout tdm_sout
  IOVSS IOVDD
}
set pads(south) {
  tclk test_mode scan_en scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]
  IOVDD IOVSS VDD VSS VDD VSS
}
set pads(east) {
  VDD VSS
  scan_out[3] scan_out[4] scan_out[5]
  IOVSS VSS IOVDD
  scan_in[0] scan_out[0] scan_out[1] scan_out[2]
  VSS VDD
}
set pads(north) {
  VSS VDD VSS VDD IOVDD IOVSS
  irq_n rst_n spi_miso spi_mosi spi_cs_n spi_sclk
  VDD VSS
}
set pads(supply_cells) {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Power grid
# The ring runs horizontally on TopMetal2 and vertically on TopMetal1. Straps on TopMetal2 cross the partition and
# meet its TopMetal1 supply pins.
set pdn(ring_layers) {TopMetal2 TopMetal1}
set pdn(ring_width) 20.0
set pdn(ring_spacing) 5.0
set pdn(ring_offset) 10.0
set pdn(strap_layer) TopMetal2
set pdn(strap_width) 10.0
set pdn(strap_pitch) 60.0
set pdn(strap_offset) 20.0
set pdn(core_pin_layer) TopMetal1
set pdn(pad_strap_width) 30.0
set pdn(pad_strap_overlap) 10.0
set pdn(pad_strap_margin) 5.0
set pdn(pad_pins) {sg13g2_IOPadVdd {vdd TopMetal2} sg13g2_IOPadVss {vss TopMetal1}}

# Routing
set route(min_layer) Metal2
set route(max_layer) Metal5
set route(pin_layer) Metal5
set route(adjustment) 0.2
