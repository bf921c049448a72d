# ==============================================================================
# scan_swap.tcl : DFFHQN flops to their SDFH scan twins
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    utl::error FLW 920 "Port scan_en is missing or unconnected."
}
set scan_en [$scan_port getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The asynchronous-clear ready flops (DFFASRHQN) have no scan twin and stay as
# they are. Until the chains are stitched, SI takes the flop's own QN, which
# adds no cell and is replaced by the stitch.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        dict incr kept $master_name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 921 "No scan twin for $master_name."
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }

    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm SI] connect [dict get $nets QN]

    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
utl::report "Scan swap: $swapped flops now SDFH"
dict for {master_name count} $kept {
    utl::report "Scan swap: $count $master_name left as they are"
}
if {$swapped == 0} {
    utl::error FLW 922 "No flop was swapped."
}
