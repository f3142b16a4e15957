# -----------------------------------------------------------------------------
# libraries.tcl : kit Liberty files and corner loading
# -----------------------------------------------------------------------------

# Standard cells of one process corner, RVT first, since the first library
# read sets the units
proc cell_liberty_files {process} {
    set files {}
    foreach vt {RVT LVT} {
        foreach group {AO OA SIMPLE} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        lappend files $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return $files
}

# Each corner named takes its list from the level's corner_libraries
proc read_corners {args} {
    define_corners {*}$args
    foreach corner $args {
        foreach lib [dict get $::corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}
