# ------------------------------------------------------------------------------
# scan_swap.tcl    Replace flip-flops with scan flip-flops
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
load_checkpoint 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# Reset synchronizers and synchronizer first stages stay plain and out of the
# chains. The scan_in retiming flops head the chains as they are; the
# scan_out retiming flops end them and take the chain on their scan input.
set keep_plain $::env(SCAN_KEEP_PLAIN)
set tail_pattern {u_scan.scan_out_retime\[*}

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
    set name [plain_name $inst]
    if {$edge eq "L" && ![string match $tail_pattern $name]} {
        incr kept
        continue
    }
    if {[matches_any $name $keep_plain]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

    # The new cell takes the old one's name and nets.
    set full_name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $full_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

global_connect
puts "scan_swap: $swapped flip-flops swapped, $kept kept plain"

save_checkpoint 4_scan_swap
