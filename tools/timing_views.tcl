# TIMING VIEWS
# laypnr times the inputs of a gate that carry one signal as switching together, and the sign-off timer
# times them one by one. The views and their port check take the sign-off timer's way.
proc time_inputs_apart {} {
    set_joint_inputs 0
}
