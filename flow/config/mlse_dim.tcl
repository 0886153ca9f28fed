# SYNTHESIS
# ABC recovers area on every path that meets its delay target, and it counts no clock to output,
# setup or wire delay. The target is the 941 ps period less about 95 ps of clock to output, 50 ps of
# macro setup, 28 ps of uncertainty and 170 ps of wires and placement buffers.
set abc_delay 600                       ;# ps

# ABC picks SLVT only on paths that need it. Without it the accumulate missed the period by 45 ps
# before placement, and with it about an eighth of the cells are SLVT, against the limit of 35%.
set vt_flavours {RVT LVT SLVT}          ;# the first gives the flops, ties and taps
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}
set macro_master fakeregfile_128x64

# FLOORPLAN
set core_utilization 0.53               ;# cell area over the core less macros and halos
set core_aspect 0.90                    ;# height over width
set core_margin 1.08                    ;# um, die edge to core edge
set macro_halo 2.0                      ;# um, rows cut around each macro
set macro_rows 2
set macros_per_row 4

# The pin sides of a facing pair hold both banks' read, error and accumulate logic. At 20 um the rows
# between the halos are 16 um long, above the length at which the tap rule leaves a row without taps.
set bank_channel 20.0

# PINS
# Groups run from the south end of the east edge to the north end, so that a pin keeps its height in
# the mirrored copies.
set pin_edge east
set pin_layers {M4 M6}
set pin_groups {
  {det_*}
  {clk rst_n scan_en scan_in* scan_out* cfg_* tbl_* stat_*}
  {upd_*}
}
set pin_margin 2.0                      ;# um, kept free at both ends of the edge

# TAPS
set tap_distance 25                     ;# um

# POWER GRID
set supply_pin_layer M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5

# PLACEMENT
set place_density 0.62
set tree_fanout 200                     ;# loads above which a net gets a buffer tree
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_stripe_height 5.4              ;# um, rows of the serpentine inside one chain's band
set scan_forbidden_last {}              ;# synchronizer first stages, none in this partition
