# -----------------------------------------------------------------------------
# clock.tcl : utilization, clock skew and insertion delay of a level
# -----------------------------------------------------------------------------

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc verdict {} {
    if {$::failures} {
        puts "CLOCK FAIL $::level $::corner ($::failures problems)"
        exit 1
    }
    puts "CLOCK PASS $::level $::corner"
    exit 0
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        return ""
    }
    set path $::env($name)
    if {![file readable $path]} {
        fail "$name: cannot read $path"
    }
    return $path
}

set level  [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
if {$level ni {rqp_slice rqp_top} || $corner ni {slow fast}} {
    fail "CLOCK_LEVEL must be rqp_slice or rqp_top and CLOCK_CORNER slow or fast"
    verdict
}

set def  [input CLOCK_DEF]
set spef [input CLOCK_SPEF]
if {$level eq "rqp_top"} {
    set slice_lib    [input CLOCK_SLICE_LIB]
    set slice_result [input CLOCK_SLICE_RESULT]
}
if {$failures} {
    verdict
}

# The level's own settings give its views, constraints and flow targets.
source flow/[string map {rqp_ ""} $level]/settings.tcl
foreach target {clock_max_skew place_density} {
    if {![info exists $target]} {
        fail "the $level settings give no $target"
    }
}
if {$failures} {
    verdict
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
# The macros have a typical view only, which serves both corners.
set process [dict get {slow SS fast FF} $corner]
set libraries [cell_liberty_files $process]
if {$level eq "rqp_top"} {
    lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $slice_lib
} else {
    lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
}

define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_EDIT)]} {
    source $::env(CLOCK_EDIT)
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
# Cells, taps and macros inside the core, as the floorplan counts it. The
# top's slices stand outside its core, so each instance counts only where it
# overlaps the core. The finished layout stays under the placer's target
# density.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
        set used [expr {$used + double($width) * $height / ($dbu * $dbu)}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2 core, placer density %.0f%%" \
    $utilization $core_area [expr {100.0 * $place_density}]]
if {$utilization > 100.0 * $place_density} {
    fail [format "utilization %.1f%% over the placer's %.0f%%" $utilization [expr {100.0 * $place_density}]]
}

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------
# Late rising arrival of clk at every register and macro clock pin of this
# level. The slice blocks of the top are held to the balance below instead.
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rqp_slice"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        fail "[get_full_name $pin] has no clock arrival"
        continue
    }
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    fail "no register is clocked by clk"
    verdict
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest   [tcl::mathfunc::max {*}$arrivals]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set skew     [expr {$latest - $earliest}]
puts [format "%-9s %-6s %8s %10s %10s %10s %10s %8s" level corner pins earliest_ps mean_ps latest_ps skew_ps limit]
puts [format "%-9s %-6s %8d %10.1f %10.1f %10.1f %10.1f %8.1f" $level $corner [llength $arrivals] \
    $earliest $mean $latest $skew $clock_max_skew]
if {$skew > $clock_max_skew} {
    fail [format "%s skew %.1f ps over %.1f ps at %s" $level $skew $clock_max_skew $corner]
}

# The slice's mean insertion delay is handed to the top's run in this file.
if {[info exists ::env(CLOCK_RESULT)]} {
    set stream [open $::env(CLOCK_RESULT) w]
    puts $stream [format "%s %s mean %.3f" $level $corner $mean]
    close $stream
}

# ------------------------------------------------------------------
# Balance across the levels
# ------------------------------------------------------------------
# The top's tree is balanced to the slice clock pins plus the slice's own
# insertion delay, so registers on both sides of a slice edge see one clock.
if {$level eq "rqp_top"} {
    set stream [open $slice_result r]
    set line [string trim [read $stream]]
    close $stream
    if {![regexp "^rqp_slice $corner mean (\[-0-9.\]+)$" $line -> slice_mean]} {
        fail "$slice_result holds no slice insertion delay at $corner: $line"
        verdict
    }
    foreach cell [lsort [get_cells -filter "ref_name == rqp_slice" *]] {
        set pin [get_pins [get_full_name $cell]/clk]
        set arrival [expr {[get_property $pin arrival_max_rise] + $slice_mean}]
        set offset [expr {$arrival - $mean}]
        puts [format "%-9s %-6s slice registers at %.1f ps, %+.1f ps from the top's mean" \
            [get_full_name $cell] $corner $arrival $offset]
        if {abs($offset) > $clock_max_skew} {
            fail [format "%s registers are clocked %+.1f ps off the top's at %s" \
                [get_full_name $cell] $offset $corner]
        }
    }
}
verdict
