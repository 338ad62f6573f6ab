# LIBERTY
# Setup is repaired at the slow corner and hold at both. The macro has a typical view only, which serves
# both corners under the constraints' derates.
define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE_CELLS)
