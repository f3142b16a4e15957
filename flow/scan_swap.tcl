# -----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop of a level with its scan twin
# -----------------------------------------------------------------------------

source flow/$::env(FLOW_LEVEL)/settings.tcl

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
# DFFHQNx1..3 and SDFHx1..3 share D, CLK and QN, so the netlist keeps its
# polarity. The kit has no scan flop with an asynchronous reset, and synthesis
# was barred from every flop without a twin, so nothing else is left.
# Until the chains are stitched after global placement, each scan input reads
# its own flop's QN.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $name -> size vt]} {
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

    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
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
