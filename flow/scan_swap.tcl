source [file join [file dirname [info script]] open.tcl]

open_stage floorplan
report_vt_mix $build_dir/synth_vt.rpt
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

# SWAP
# Each flop is rebuilt as the scan flop of the same drive and flavor. The scan
# input reads the flop's own output until the chains are stitched. SDFH has
# only QN, so a flop with a true Q gets an inverter behind it.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> kind flavor]} continue
    if {![dict exists $scan_flops $kind]} continue
    set scan_master [$db findMaster [dict get $scan_flops $kind]_ASAP7_75t_$flavor]

    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set true_output [expr {[$inst findITerm Q] ne "NULL"}]
    set output_net [[$inst findITerm [expr {$true_output ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}_qn]
        set true_output 0
    }

    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm SE] connect $scan_net
    if {$true_output} {
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_q_inv]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $output_net
        set output_net $inverted_net
        incr inverted
    }
    [$flop findITerm QN] connect $output_net
    [$flop findITerm SI] connect $output_net
    incr swapped
}
puts "scan swap: $swapped flops, $inverted with an inverter"

# A plain flop left behind would break a chain.
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
if {$plain} {
    error "scan swap left $plain plain flops"
}

save_stage scan
