# -----------------------------------------------------------------------------
# scan_swap.tcl : top flops replaced by their scan twins
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_db $build/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------
# DFFHQN and SDFH of one size share D, CLK and QN. Each scan input reads its
# own flop's QN until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }

    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

foreach inst [$block getInsts] {
    if {[string match {DFF*} [[$inst getMaster] getName]]} {
        error "flop without scan twin left: [$inst getName]"
    }
}
puts "scan swap: $swapped flops replaced"

global_connect

write_db  $build/scan.odb
write_def $build/scan.def
