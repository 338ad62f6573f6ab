# CLOCK TREE
set clock_max_skew 40                    ;# ps, the tree of each clock on its own
set clock_wire_layer M5
set macro_clock_pins {rclk wclk}
set macro_clock_lead 45                  ;# ps, macro clock pins ahead of the register mean at the slow corner
set macro_clock_buffers {BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set macro_clock_reach 40                 ;# um, farthest tap of the register tree for a macro's buffer

# The 1.1 GHz grade's tree is built of SLVT buffers, whose taps lie further apart in time. With the three RVT
# buffers alone its macros came out from 19 ps early to 38 ps late, so they also take LVT and SLVT buffers,
# from taps up to 60 um away.
if {$::env(GRADE) == 1100} {
    set macro_clock_buffers [concat $macro_clock_buffers \
        {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
        {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
    set macro_clock_reach 60
}
set delay_buffer BUFx2_ASAP7_75t_R
set clock_repair_skew 25                 ;# ps, aim of the second pass over the tree with the macros hung on

# HOLD
# Revision B re-times the moved ports from the routed base, and at 56% the fast corner came out at +3.3 ps with
# no margin asked for. Hold repair after global route aims further, for the extraction and the ECO to spend.
set hold_margin 6                        ;# ps, aim of hold repair on global and detailed routes
# Sign-off takes an input's budget from the clock arrival of a register near the port, not from the mean, and
# found the scan input of a chain whose first flop hangs late on its leaf 6.6 ps worse than this flow.
set routed_hold_margin 10                ;# ps, below which, and to which, the ECO stage repairs the extracted routes

# ROUTING
set pin_column_margin 0.06               ;# um, M5 kept clear either side of a macro's pin column
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules rcx_patterns.rules  ;# in the platform folder
