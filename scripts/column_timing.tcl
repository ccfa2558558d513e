# ------------------------------------------------------------------------------
# column_timing.tcl    Chain crossings of two abutted instance models
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(COLUMN_CORNER)
set model    $::env(COLUMN_MODEL)
set check    $::env(COLUMN_CHECK)
set skew     $::env(COLUMN_SKEW_PS)
set work_dir $::env(COLUMN_DIR)

if {$check ni {setup hold}} {
    error "column_timing: COLUMN_CHECK is setup or hold, not '$check'"
}

# ------------------------------------------------------------------------------
# Pins of the model
# ------------------------------------------------------------------------------

read_liberty $model

# The input driver of the block's constraints, for a real slew at the clock pins
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz

set directions [dict create]
set indices    [dict create]
foreach pin [get_lib_pins */rbe/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend indices $base $index
    } else {
        set base $name
    }
    dict set directions $base [get_property $pin direction]
}

proc bits {name} {
    if {![dict exists $::indices $name]} {
        return [list $name]
    }
    lmap index [lsort -integer -decreasing [dict get $::indices $name]] { string cat $name "\[$index\]" }
}

proc expect_pin {name direction} {
    if {![dict exists $::directions $name]} {
        error "column_timing: the model has no pin $name"
    }
    if {[dict get $::directions $name] ne $direction} {
        error "column_timing: $name of the model is not an $direction"
    }
}

# ------------------------------------------------------------------------------
# Two instances, upper and lower
# ------------------------------------------------------------------------------

# Data, user, last and valid run south from the upper instance into the lower
# one, and ready runs north.
set crossings {
    tdata  s upper n lower
    tuser  s upper n lower
    tlast  s upper n lower
    tvalid s upper n lower
    tready n lower s upper
}

set paired {}
set pairs {}
set wires {}
set connections [dict create upper {.clk(clk)} lower {.clk(clk)}]
foreach {field source_side source sink_side sink} $crossings {
    set output ${source_side}_$field
    set input  ${sink_side}_$field
    expect_pin $output output
    expect_pin $input  input
    set output_bits [bits $output]
    set input_bits  [bits $input]
    if {[llength $output_bits] != [llength $input_bits]} {
        error "column_timing: $output and $input differ in width"
    }
    lappend paired $output $input

    set width [llength $output_bits]
    if {[dict exists $indices $output]} {
        lappend wires "  wire \[[expr {$width - 1}]:0\] chain_$field;"
    } else {
        lappend wires "  wire chain_$field;"
    }
    dict lappend connections $source ".$output\(chain_$field\)"
    dict lappend connections $sink   ".$input\(chain_$field\)"
    foreach output_bit $output_bits input_bit $input_bits {
        lappend pairs [list u_$source/$output_bit u_$sink/$input_bit]
    }
}

foreach name [dict keys $directions] {
    if {[regexp {^[ns]_} $name] && $name ni $paired} {
        error "column_timing: chain pin $name of the model has no partner"
    }
}

# Both instances run in mode func with their resets released. The chain ends
# and the APB inputs become ports of the top, which take the block's budgets
# below, so that every input pin of the models is a constrained endpoint. The
# APB outputs and the scan outputs stay open.
set ties {rst_n 1 presetn 1 scan_en 0 scan_mode 0 scan_in 0}
foreach {name value} $ties {
    if {![dict exists $directions $name]} continue
    set width [llength [bits $name]]
    foreach instance {upper lower} {
        dict lappend connections $instance ".$name\(${width}'b[string repeat $value $width]\)"
    }
}

set top_pins {
    n_tdata  input  upper
    n_tuser  input  upper
    n_tlast  input  upper
    n_tvalid input  upper
    n_tready output upper
    s_tdata  output lower
    s_tuser  output lower
    s_tlast  output lower
    s_tvalid output lower
    s_tready input  lower
    psel     input  {upper lower}
    penable  input  {upper lower}
    pwrite   input  {upper lower}
    paddr    input  {upper lower}
    pwdata   input  {upper lower}
}

set ports {clk pclk}
set declarations {"  input clk;" "  input pclk;"}
dict lappend connections upper ".pclk(pclk)"
dict lappend connections lower ".pclk(pclk)"
foreach {name direction instances} $top_pins {
    expect_pin $name $direction
    lappend ports $name
    set range [expr {[dict exists $indices $name] ? "\[[expr {[llength [bits $name]] - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    foreach instance $instances {
        dict lappend connections $instance ".$name\($name\)"
    }
}

set netlist $work_dir/column_top.v
set channel [open $netlist w]
puts $channel "// Generated by scripts/column_timing.tcl from $model"
puts $channel "module column_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel [join $wires "\n"]
foreach instance {upper lower} {
    puts $channel "  rbe u_$instance ([join [dict get $connections $instance] {, }]);"
}
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design column_top

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF

set period 666
create_clock -name clk  -period $period [get_ports clk]
create_clock -name pclk -period 10000   [get_ports pclk]
set_propagated_clock [all_clocks]

# The skew between the two instances' clock pins comes from the column's
# clock tree, which is not in this netlist. It is added to the uncertainty
# rather than set as latency on one instance, because ready runs against
# data and valid, so that no single latency is the worst case for all of them.
set setup_uncertainty [expr {20 + $skew}]
set hold_uncertainty  [expr {8 + $skew}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# On-chip variation, as the block is timed
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Budgets of the top ports
# ------------------------------------------------------------------------------

set chain_inputs  [get_ports {n_tdata[*] n_tuser[*] n_tlast n_tvalid s_tready}]
set chain_outputs [get_ports {n_tready s_tdata[*] s_tuser[*] s_tlast s_tvalid}]

set_input_delay  -clock clk -max 250 $chain_inputs
set_input_delay  -clock clk -min 0   $chain_inputs
set_output_delay -clock clk -max 250 $chain_outputs
set_output_delay -clock clk -min 0   $chain_outputs

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]

set_input_delay -clock pclk -max 5000 $apb_inputs
set_input_delay -clock pclk -min 0    $apb_inputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# Setup of the top
# ------------------------------------------------------------------------------

with_output_to_variable warnings { check_setup -verbose }
set warnings [string trim $warnings]

# ------------------------------------------------------------------------------
# Crossing paths
# ------------------------------------------------------------------------------

set path_delay [dict get {setup max hold min} $check]
set failed 0
set worst {}
set rows {}
foreach pair $pairs {
    lassign $pair from to
    set ends [find_timing_paths -through [get_pins $from] -to [get_pins $to] -path_delay $path_delay]
    if {![llength $ends]} {
        lappend rows [format "%-22s %-22s %9s %9s %9s  %s" $from $to - - - "no path"]
        incr failed
        continue
    }

    set end   [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set clock [get_name [get_property $end startpoint_clock]]
    set slack [get_property $end slack]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set required [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
    if {$start ne $from || $clock ne "clk"} {
        set verdict "starts at $start on $clock"
        incr failed
    } elseif {$slack < 0} {
        set verdict "VIOLATED"
        incr failed
    } else {
        set verdict "met"
    }
    lappend rows [format "%-22s %-22s %9.1f %9.1f %9.1f  %s" $from $to $arrival $required $slack $verdict]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $from $to]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "column-timing: $check at $corner, model $model"
puts "column-timing: clk $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold\
      with a skew of $skew ps,\
      derate 0.95 early and 1.05 late, inputs driven by BUFx4_ASAP7_75t_R"
puts ""
puts [format "%-22s %-22s %9s %9s %9s  %s" "from" "to" "arrival" "required" "slack" "verdict"]
puts [join $rows "\n"]
puts ""

if {$warnings ne ""} {
    puts "column-timing: the top is not fully constrained:"
    puts $warnings
    incr failed
}
if {$worst ne {}} {
    lassign $worst slack from to
    puts [format "column-timing: worst %s slack %.1f ps, %s to %s" $check $slack $from $to]
}
puts "column-timing: [llength $pairs] crossings, $failed failed"
puts "column-timing: $check [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
