# Writes the global route guides of a stage's database, routing it first where the stage has none yet.
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(GUIDE_DB)
if {[info exists ::env(GUIDE_ROUTE)] && $::env(GUIDE_ROUTE)} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
}
write_guides $::env(GUIDE_OUT)
