# -----------------------------------------------------------------------------
# scan_shift.tcl : scan chains of a netlist and their shift trace
# -----------------------------------------------------------------------------

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc finish {} {
    if {$::failures} {
        puts "SCAN FAIL ($::failures problems)"
        exit 1
    }
    puts "SCAN PASS"
    exit 0
}

proc read_text {path} {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        puts "SCAN FAIL (missing input)"
        exit 1
    }
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

# Chains as find_chains writes them: a list of {index length parity}, and
# the cycles to shift.
proc read_chains {chains_file} {
    set chains {}
    set cycles 0
    foreach line [split [string trim [read_text $chains_file]] \n] {
        if {[regexp {^chain (\d+) (\d+) ([01])$} $line -> index length parity]} {
            lappend chains [list $index $length $parity]
        } elseif {[regexp {^cycles (\d+)$} $line -> cycles]} {
        } else {
            fail "unparsed line in $chains_file: $line"
        }
    }
    if {![llength $chains] || !$cycles} {
        fail "$chains_file holds no chains"
        finish
    }
    return [list $chains $cycles]
}

# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------
# Fills the arrays master(inst), pins(inst) (a dict pin -> net) and
# loads(net) (a list of {inst pin}). An assign is kept as a buffer whose
# instance name starts with "=". A pin joined to several bits is split
# into bit pins, pin[width-1] first, as the bus is written.
proc read_netlist {path module} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text

    set start [string first "module $module " $text]
    if {$start < 0} {
        set start [string first "module $module(" $text]
    }
    if {$start < 0} {
        fail "$path has no module $module"
        finish
    }
    set stop [string first "endmodule" $text $start]
    set body [string range $text $start [expr {$stop - 1}]]

    set assigns 0
    foreach statement [lrange [split $body ";"] 1 end] {
        set statement [string trim $statement]
        if {[regexp {^(input|output|inout|wire)\M\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement \
                -> - - msb lsb names]} {
            if {$msb ne ""} {
                foreach name [split $names ,] {
                    set ::ranges([string trim $name]) [list $msb $lsb]
                }
            }
            continue
        }
        if {$statement eq "" || [regexp {^endmodule\M} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            set inst "=[incr assigns]"
            set ::master($inst) "="
            set ::pins($inst) [dict create A $source Y $target]
            lappend ::loads($source) [list $inst A]
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
            fail "unparsed statement in $path: [string range $statement 0 79]"
            continue
        }
        set ::master($inst) $cell
        set ::pins($inst) [dict create]
        foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
            set bits [connection_bits $expression]
            if {[llength $bits] == 1 && [string index $expression 0] ne "\{"} {
                set named [list $pin [lindex $bits 0]]
            } else {
                set named {}
                set bit [llength $bits]
                foreach net $bits {
                    lappend named "$pin\[[incr bit -1]\]" $net
                }
            }
            foreach {name net} $named {
                dict set ::pins($inst) $name $net
                if {![string match "'*" $net]} {
                    lappend ::loads($net) [list $inst $name]
                }
            }
        }
    }
}

# Nets of a connection, most significant bit first. Constant bits come back
# as '0 or '1, which no net is named.
proc connection_bits {expression} {
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach part [split $inner ,] {
            lappend bits {*}[connection_bits $part]
        }
        return $bits
    }
    if {[regexp {^(\d+)'([bhd])([0-9a-fxz_]+)$} [string tolower $expression] -> width base digits]} {
        set digits [string map {_ {}} $digits]
        set conversion [dict get {b {} h %llx d %lld} $base]
        if {$conversion ne ""} {
            if {[scan $digits $conversion%n value used] != 2 || $used != [string length $digits]} {
                fail "unparsed connection: $expression"
                return {}
            }
            set digits [format %llb $value]
        }
        set digits [string range [string repeat 0 $width]$digits end-[expr {$width - 1}] end]
        return [lmap digit [split $digits {}] {string cat ' $digit}]
    }
    if {[regexp {^\\\S+$} $expression] || [regexp {\[\d+\]$} $expression]} {
        return [list $expression]
    }
    if {[regexp {^(\\?[^\s\[]+)\s*\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
        return [bus_bits $name $msb $lsb]
    }
    if {[regexp {^[A-Za-z_][\w$]*$} $expression]} {
        if {[info exists ::ranges($expression)]} {
            return [bus_bits $expression {*}$::ranges($expression)]
        }
        return [list $expression]
    }
    fail "unparsed connection: $expression"
    return {}
}

proc bus_bits {name msb lsb} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc is_scan_flop {inst} {
    regexp {^SDF} $::master($inst)
}

# Inverting outputs of the kit's scan cells are named QN.
proc flop_output {inst} {
    foreach pin {QN Q} {
        if {[dict exists $::pins($inst) $pin]} {
            return [list [dict get $::pins($inst) $pin] [expr {$pin eq "QN"}]]
        }
    }
    return {}
}

# Buffers and inverters that repair may have put on a scan net.
proc pass_cell {inst} {
    set cell $::master($inst)
    if {$cell eq "=" || [regexp {^(BUF|HB)} $cell]} {
        return 0
    }
    if {[regexp {^(CK)?INV} $cell]} {
        return 1
    }
    return -1
}

# Every scan input, chain output and hardened block chain reached from a
# net through buffers and inverters, each with the inversions on its way.
proc reached {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $parity]
        }
        if {![info exists ::loads($net)]} {
            continue
        }
        foreach load $::loads($net) {
            lassign $load inst pin
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst $parity]
                continue
            }
            if {[info exists ::blocks($::master($inst))] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend found [list block [list $inst $chain] $parity]
                continue
            }
            if {$pin ne "A"} {
                continue
            }
            set inversion [pass_cell $inst]
            if {$inversion < 0 || ![dict exists $::pins($inst) Y]} {
                continue
            }
            lappend queue [list [dict get $::pins($inst) Y] [expr {$parity ^ $inversion}]]
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# A hardened block is passed through from its scan_in[k] to its scan_out[k],
# with the length and inversion of its chain k as its own trace found them.
proc find_chains {netlist module out_dir blocks} {
    foreach {block chains_file} $blocks {
        set ::blocks($block) [dict create]
        foreach chain [lindex [read_chains $chains_file] 0] {
            lassign $chain index length parity
            dict set ::blocks($block) $index [list $length $parity]
        }
    }
    read_netlist $netlist $module
    set block_instances [lsort [lmap inst [array names ::master] {
        expr {[info exists ::blocks($::master($inst))] ? $inst : [continue]}
    }]]
    foreach block [array names ::blocks] {
        if {$block ni [lmap inst $block_instances {set ::master($inst)}]} {
            fail "$netlist has no instance of $block"
        }
    }

    set scan_flops [lsort [lmap inst [array names ::master] {
        expr {[is_scan_flop $inst] ? $inst : [continue]}
    }]]
    set inputs [lsort -dictionary [lmap net [array names ::loads] {
        expr {[regexp {^scan_in\[\d+\]$} $net] ? $net : [continue]}
    }]]
    if {![llength $scan_flops]} {
        fail "$netlist has no scan flops"
    }
    if {![llength $inputs]} {
        fail "$netlist has no loaded scan_in bit"
    }

    array set on_chain {}
    array set passed {}
    set lines {}
    set longest 0
    foreach input $inputs {
        regexp {\[(\d+)\]} $input -> index
        set net $input
        set parity 0
        set length 0
        set own 0
        set route {}
        while 1 {
            set next [reached $net]
            if {[llength $next] == 0} {
                fail "chain $index breaks after $length flops at net $net"
                break
            }
            if {[llength $next] > 1} {
                fail "chain $index forks after $length flops at net $net"
                break
            }
            lassign [lindex $next 0] kind target inversion
            set parity [expr {$parity ^ $inversion}]
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$index\]"} {
                    fail "chain $index ends at $target"
                }
                break
            }
            if {$kind eq "block"} {
                lassign $target inst chain
                set block $::master($inst)
                if {![dict exists $::blocks($block) $chain]} {
                    fail "chain $index enters $inst at scan_in\[$chain\], which has no chain in $block"
                    break
                }
                if {[info exists passed($inst/$chain)]} {
                    fail "chain $index runs through $inst chain $chain a second time"
                    break
                }
                set passed($inst/$chain) $index
                lassign [dict get $::blocks($block) $chain] block_length block_parity
                incr length $block_length
                set parity [expr {$parity ^ $block_parity}]
                lappend route "$block_length in $inst chain $chain"
                if {![dict exists $::pins($inst) "scan_out\[$chain\]"]} {
                    fail "chain $index stops at $inst, whose scan_out\[$chain\] is not connected"
                    break
                }
                set net [dict get $::pins($inst) "scan_out\[$chain\]"]
                continue
            }
            if {[info exists on_chain($target)]} {
                fail "chain $index runs into $target a second time"
                break
            }
            set on_chain($target) $index
            incr length
            incr own
            set output [flop_output $target]
            if {![llength $output]} {
                fail "scan flop $target has no output pin"
                break
            }
            lassign $output net inverting
            set parity [expr {$parity ^ $inverting}]
        }
        set summary [format "chain %s: %d flops, %s" $index $length \
            [expr {$parity ? "inverting" : "not inverting"}]]
        if {[llength $route]} {
            append summary " ([join [list "$own in $module" {*}$route] {, }])"
        }
        puts $summary
        lappend lines "chain $index $length $parity"
        set longest [expr {max($longest, $length)}]
    }

    set missing [expr {[llength $scan_flops] - [array size on_chain]}]
    puts "scan flops: [llength $scan_flops], on chains: [array size on_chain]"
    if {$missing} {
        fail "$missing scan flops lie on no chain"
    }
    foreach inst $block_instances {
        foreach chain [dict keys $::blocks($::master($inst))] {
            if {![info exists passed($inst/$chain)]} {
                fail "$inst chain $chain lies on no chain of $module"
            }
        }
    }

    # Twice the longest chain plus a margin, so every chain carries a
    # pattern at least as long as itself after it has filled.
    set cycles [expr {2 * $longest + 64}]
    lappend lines "cycles $cycles"
    file mkdir $out_dir
    set stream [open [file join $out_dir chains.txt] w]
    puts $stream [join $lines \n]
    close $stream
    set stream [open [file join $out_dir shift.args] w]
    puts $stream "+shift_cycles=$cycles"
    close $stream
    if {$::failures} {
        finish
    }
    puts "chains written to [file join $out_dir chains.txt]"
    exit 0
}

# ------------------------------------------------------------------
# Trace against the chains
# ------------------------------------------------------------------
proc compare_trace {chains_file log_file} {
    lassign [read_chains $chains_file] chains cycles

    set inputs {}
    set outputs {}
    set started 0
    set ended 0
    set width -1
    foreach line [split [read_text $log_file] \n] {
        if {[string match "SCAN ERROR*" $line]} {
            fail "the bench says: $line"
        } elseif {[string match "SCAN START*" $line]} {
            set started 1
        } elseif {[string match "SCAN END*" $line]} {
            set ended 1
        } elseif {[string match "SHIFT *" $line]} {
            if {![regexp {^SHIFT (\d+) ([01xz]+) ([01xzXZ]+)\s*$} $line -> cycle in out]} {
                fail "unparsed trace line: $line"
                continue
            }
            if {$cycle != [llength $inputs]} {
                fail "trace line $cycle out of order"
                continue
            }
            if {$width < 0} {
                set width [string length $in]
            }
            if {[string length $in] != $width || [string length $out] != $width} {
                fail "trace line $cycle has [string length $in] inputs and [string length $out] outputs"
                continue
            }
            lappend inputs [string tolower $in]
            lappend outputs [string tolower $out]
        }
    }
    if {!$started || !$ended} {
        fail "the trace in $log_file did not start and end (start $started, end $ended)"
    }
    if {[llength $inputs] != $cycles} {
        fail "the trace has [llength $inputs] cycles, the chains need $cycles"
    }
    if {$width > 0 && $width != [llength $chains]} {
        fail "the bench drives $width chains, the netlist has [llength $chains]"
    }
    if {$::failures} {
        finish
    }

    # Bit k of a chain vector stands at position width-1-k of the printed string.
    foreach chain $chains {
        lassign $chain index length parity
        set position [expr {$width - 1 - $index}]
        set compared 0
        set wrong 0
        set unknown 0
        for {set n $length} {$n < [llength $inputs]} {incr n} {
            set sent [string index [lindex $inputs [expr {$n - $length}]] $position]
            set seen [string index [lindex $outputs $n] $position]
            incr compared
            if {$seen ni {0 1}} {
                incr unknown
                if {$unknown <= 3} {
                    puts "  chain $index cycle $n: scan_out is $seen"
                }
                continue
            }
            if {$seen != ($sent ^ $parity)} {
                incr wrong
                if {$wrong <= 3} {
                    puts "  chain $index cycle $n: scan_out $seen, sent $sent $length cycles before"
                }
            }
        }
        puts [format "chain %d: %d flops, %d bits compared, %d wrong, %d unknown" \
            $index $length $compared $wrong $unknown]
        if {$compared < $length || $compared == 0} {
            fail "chain $index: only $compared bits came out of $length flops"
        }
        if {$wrong || $unknown} {
            fail "chain $index: scan_out is not scan_in delayed by $length cycles"
        }
    }
    finish
}

# ------------------------------------------------------------------
# Command
# ------------------------------------------------------------------
switch -- [lindex $argv 0] {
    chains {
        if {[llength $argv] < 4 || [llength $argv] % 2} {
            puts "usage: scan_shift.tcl chains NETLIST MODULE OUT_DIR ?BLOCK BLOCK_CHAINS_FILE ...?"
            exit 2
        }
        find_chains {*}[lrange $argv 1 3] [lrange $argv 4 end]
    }
    compare {
        if {[llength $argv] != 3} {
            puts "usage: scan_shift.tcl compare CHAINS_FILE SIM_LOG"
            exit 2
        }
        compare_trace {*}[lrange $argv 1 end]
    }
    default {
        puts "usage: scan_shift.tcl chains|compare ..."
        exit 2
    }
}
