# OUTLINE
set outline_aspect 1.6                   ;# height over width, long side north-south
set layout_utilization 0.56              ;# cells, taps and macros over the core after routing
set layout_growth 1.12                   ;# repair, hold buffers and clock tree on the scan netlist
set tap_area_estimate 220                ;# um2
set core_margin 0.54                     ;# um, each side
set x_grid 0.432                         ;# um, common step of the sites and the M5 tracks
set y_grid 2.16                          ;# um, common step of the rows and the M4 tracks

# REGIONS
set control_band 14.0                    ;# um, south band for CSR, statistics and control
set port_column 10.0                     ;# um, west column for port registers
set notification_column 18.0             ;# um, east column for record FIFOs and the queue
set coalesce_width 30.0                  ;# um, west part of each bank stripe
set bank_count 4

# MACROS
set macro_master fakeregfile_128x64
set macro_halo 1.08                      ;# um, rows cut on every side of a macro
set pin_keepout_width 4.32               ;# um, strip along a macro's pin edge
set pin_keepout_density 50               ;# percent of that strip that global placement may fill
set queue_edge_gap 1.08                  ;# um, east of the queue macros
set eco_strip_height 5.4                 ;# um, along the west half of the north edge
set eco_strip_density 30                 ;# percent that global placement may fill

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                      ;# um

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.16}
set m6_m7_cut_pitch {0.078 0.078}        ;# um, keeps V6 cuts 46 nm apart

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set horizontal_pin_layer M4
set vertical_pin_layer M5

# PLACEMENT
# A uniform target keeps every region near the mean fill. A target of 0.6 left the macro channels of the
# north banks nearly empty and placed 36 ps worse.
set place_density uniform
set placed_utilization_target 0.52

# SCAN
set scan_chain_count 16
set cfg_chain 15
set scan_master_pattern {^SDF[HL]x}
set scan_walk_row 5.4                    ;# um, height of the rows that a chain walks in turn
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
