# -----------------------------------------------------------------------------
# scan_chains.tcl : scan chains stitched again by clock leaf
# -----------------------------------------------------------------------------

# Chains stitched by location alone hop between leaves of the tree, so most
# shift paths carry its spread and need hold buffers. After the tree the chains
# are stitched again leaf by leaf: flops that share a leaf net follow each
# other, and only the hops between leaves see skew.

# Items {x y object} in a serpentine, west to east in even bands and back in
# odd ones
proc serpentine {items band} {
    set keyed [lmap item $items {
        lassign $item x y object
        set row [expr {int($y / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $object
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The scan ports have had buffers of their own since placement, so each chain
# starts behind its input's buffer and ends at its output's.
proc port_buffer {port} {
    set iterms [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match {BUF*} [[$buffer getMaster] getName]]} {
        error "$port has no port buffer"
    }
    return $buffer
}

# ------------------------------------------------------------------
# Chains of one clock
# ------------------------------------------------------------------
# The flops are cut into one chain of equal length a scan port index. Leaves
# follow each other in a serpentine over bands of scan_leaf_band, and the
# flops of a leaf in one over bands of four rows.
proc stitch_by_leaf {flops clock ports} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }

    set row_band  [expr {int(4 * $::row_height * $dbu)}]
    set leaf_band [expr {int($::scan_leaf_band * $dbu)}]
    set placed_leaves {}
    dict for {net leaf_flops} $leaves {
        set xs [lmap flop $leaf_flops {lindex [$flop getLocation] 0}]
        set ys [lmap flop $leaf_flops {lindex [$flop getLocation] 1}]
        lappend placed_leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
    }

    set ordered {}
    foreach net [serpentine $placed_leaves $leaf_band] {
        set placed_flops [lmap flop [dict get $leaves $net] {concat [$flop getLocation] $flop}]
        lappend ordered {*}[serpentine $placed_flops $row_band]
    }

    set count  [llength $ports]
    set length [expr {([llength $ordered] + $count - 1) / $count}]
    set first  0
    foreach port $ports {
        set chain [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length

        # A chain must not end on the first stage of a synchronizer, whose
        # output may be metastable, so such a flop trades places with the one
        # before it.
        if {[string match {*_sync.stage1*} [[lindex $chain end] getName]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }

        set source [[[port_buffer "scan_in\[$port\]"] findITerm Y] getNet]
        foreach flop $chain {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $source
            set source [[$flop findITerm QN] getNet]
        }
        set input [[port_buffer "scan_out\[$port\]"] findITerm A]
        $input disconnect
        $input connect $source
        puts "scan chain $port on $clock: [llength $chain] flops over [dict size $leaves] leaves, ends on [[lindex $chain end] getName]"
    }
}

# ------------------------------------------------------------------
# Buffers without load
# ------------------------------------------------------------------
# Repair buffers that served scan inputs of the first chains drive nothing
# now, nor do buffers that only fed those.
proc remove_unloaded_buffers {} {
    set block    [ord::get_db_block]
    set unloaded 0
    set removed  1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match {BUF*} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
            }
        }
        incr unloaded $removed
    }
    puts "buffers left without load by the new chains: $unloaded removed"
}
