# OUTLINE
set outline_aspect 1.6                   ;# height over width, long side north-south
set layout_utilization 0.56              ;# cells, taps and macros over the core after routing
set layout_growth 1.102                  ;# repair, hold buffers, port buffers and clock tree on the scan netlist
set tap_area_estimate 161                ;# um2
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
# The macros draw 153 of the 169 mW (12 mA each), and each rail is fed only where its M7 straps cross the
# top level's M8 straps of that rail, every 40 um in y. M7 is at 0.544 um, the widest in its width table,
# and at a 10.8 um pitch the drop was 31 mV (4.4%). Halving the pitch doubles the straps and their feed
# points, which alone left 3.3%. Over each macro one 0.12 um M5 strap a rail took the 12 mA through six
# crossings of two V5 cuts. The macros now get five 0.6 um M5 straps of their own, 0.88 um clear of both
# edges for the pins, with ten cuts at each M4 rail and M6 crossing, and M6 at half the pitch crosses
# them twice as often. Both rails then estimate at 1.8%.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 5.4 offset 2.16}
set macro_m5_strap {width 0.6 spacing 0.9 pitch 3.0 offset 1.18}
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

# The placed design is the routed target less what the clock tree, hold and port buffers add after placement,
# which was 2.2 points on the first layout of the 56% outline.
set placed_utilization_target 0.54

# SCAN
set scan_chain_count 16
set cfg_chain 15
set scan_master_pattern {^SDF[HL]x}
set scan_walk_row 5.4                    ;# um, height of the rows that a chain walks in turn
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# COMPACT OUTLINE
# OUTLINE=compact builds the base revision in the smallest outline that we expect to close, at 64%. The
# width that it loses comes out of the coalescing area, so that each loop channel keeps the released width
# for the loop logic and its spare island. No revision B is made from it, so its north edge keeps no strip.
# Each macro clock buffer stands on a pair of core M5 straps, where the rails are fed from both sides.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "released"}]
set utilization_floor 0.555              ;# die cost: at most half a point below the target
set utilization_ceiling 0.58             ;# two points above it, where routing starts to crowd
set loop_channel_floor 15.5              ;# um, two halos, the pin keep-out and a spare island's room
set macro_clock_on_straps 0
if {$outline eq "compact"} {
    set layout_utilization 0.64
    set placed_utilization_target 0.62
    set utilization_floor 0.635
    set utilization_ceiling 0.66
    set loop_channel 16.8                ;# um, as in the released outline
    set eco_strip_height 0
    set macro_clock_on_straps 1
} elseif {$outline ne "released"} {
    error "OUTLINE is $outline, not released or compact"
}
