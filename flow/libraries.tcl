# LIBERTY
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}

# Flops without a scan twin, and the platform's smallest cells, which crowd the pins.
set_dont_use $::env(DONT_USE_CELLS)
