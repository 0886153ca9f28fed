# SYNTHESIS
set clock_period 941.176                ;# ps

# The top's logic is shallow, with a register at every south pin, the spine stages and the AXI slave at
# half rate. ABC takes the partition's target, which leaves room for clock to output, setup, uncertainty
# and wires.
set abc_delay 600                       ;# ps
set vt_flavours {RVT LVT}               ;# the first gives the flops, ties and taps
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}

# The partitions' table macro is read, though no instance sits at this level, so that synthesis can
# parse the partition's RTL and the SDC's derate on it finds the cell.
set macro_master fakeregfile_128x64

# Each partition's spine stages and pin registers are kept as registers of their own, to be placed
# beside the partition that they serve.
set keep_modules {mlse_spine_stage* mlse_south_pins*}

# HARDENED BLOCKS AND BLACK BOXES
set hard_blocks {mlse_dim}
set partition_master mlse_dim
set partition_lef build/dim/abstract/mlse_dim.lef
set partition_libs build/dim/abstract/mlse_dim_%s.lib
set pll_master mlse_pll
set pll_instance u_pll
set pll_lef views/mlse_pll.lef
set black_box_libs {views/mlse_pll_%s.lib}

# FLOORPLAN
set aspect_ratio 1.4                    ;# die width over height
set core_margin 1.08                    ;# um, die edge to core edge
set spine_width 110.0                   ;# um, from the routing cut of the detector buses
set partition_channel 11.5              ;# um, before both rows snap to the M4 and M6 tracks
set partition_halo_x 4.0                ;# um, room at the pin edge for the vias down to M4 and M6
set partition_halo_y 2.0                ;# um
set min_south_strip 15.0                ;# um, least height for the pin registers

# West instances stand R0 and east ones MY, so every pin edge faces the spine.
set partition_slots {
  u_dim_xi {north west R0}
  u_dim_xq {north east MY}
  u_dim_yi {south west R0}
  u_dim_yq {south east MY}
}
set pll_keepout 10.0                    ;# um, hard placement blockage around the PLL

# PINS
# South groups run from west to east. A west partition's pins rise from det_ to upd_ along its east edge,
# so a bus that keeps its order from the south pins to the partition pins must run west to east in that
# order, and an east partition's bus the other way. The south pair's groups take the outer places,
# because their buses turn off the spine below those of the north pair.
# The south pins take two tracks in three of M5 and M7, 24 pins per um, so that 150 um holds them. With
# every other track they spanned 230 um, and the 920 bits on each side beyond the spine's width turned
# into it in the strip, where global routing overflowed at the spine's edges (top_cts_1).
set pin_layers {M5 M7}
set south_pin_span 150.0                ;# um, centred on the spine
set south_pin_group 3                   ;# tracks a group, the last of them free
set south_pin_groups {
  {ascending  {det_yi_* upd_yi_*}}
  {ascending  {det_xi_* upd_xi_*}}
  {ascending  {clk_core_out}}
  {descending {det_xq_* upd_xq_*}}
  {descending {det_yq_* upd_yq_*}}
}

# North pins stay inside the spine, since no horizontal signal layer crosses a partition. The AXI port
# sits west of the PLL's keep-out, the reference above the PLL and the test pins east of it.
set north_pin_margin 2.0                ;# um, from the spine's edges
set north_west_pins {s_axi_* clk_axi_out}
set north_centre_pins {ref_clk}
set north_east_pins {rst_core_n rst_axi_n test_mode scan_clk scan_en scan_in* scan_out*}

# TAPS
set tap_distance 25                     ;# um

# SCAN FLOPS
# Synchronizer first stages and the reference-clock bank keep their plain flops, and so does the root gate's
# enable synchronizer, which is clocked before the root gate, some 460 ps (SS) ahead of the core tree's mean:
# on a chain, the scan enable would reach it as a port register far outside the port skew window in shift
# (sign-off of top_eco_8), and test mode holds the gate open, so its output is not used in shift.
set scan_excluded_names {*.first_stage_reg u_clkgen.run_synced_reg}
set scan_excluded_clock ref_clk

# POWER GRID
set mesh_pitch 15.0                     ;# um, M8 and M9 straps, a pair of rails each
set mesh_width 1.6                      ;# um
set v6_cut_pitch 0.078                  ;# um, V6 cut width and the deck's spacing
set v7_cut_pitch 0.080                  ;# um
set v8_cut_pitch 0.114                  ;# um

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# PLACEMENT
set place_density 0.60
set tree_fanout 200                     ;# loads above which a net gets a buffer tree
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_stripe_height 5.4              ;# um, rows of the serpentine inside one chain's band
set scan_partition_order {u_dim_xi u_dim_xq u_dim_yi u_dim_yq}
# The detector pin registers hang on a clock tap of their own, ahead of the other registers
# (flow/openroad/cts_top.tcl), so a scan hop from one of them to a later register needs hold delay.
set det_register_pattern {u_south_*.det_*_reg}
