lassign $argv top out threads fill_buffers box_lib
file mkdir $out
set_thread_count $threads

# LIBRARIES
# LVT comes first because the first library sets the units (ps, fF), and macros come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
if {$box_lib ne ""} {
    read_liberty $box_lib
}

# The platform's own bars, plus DFFHQx4, which has no scan twin. Instantiated clock gates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# REGISTERS
# Registers keep their names, polarity and number, so that the register-level checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set boxes {}
if {$top eq "gairdner_l1d"} {
    set listed [list designs/l1d_slice.files designs/gairdner_l1d.files]
    lappend boxes l1d_slice
} else {
    set listed [list designs/$top.files]
}
foreach list_file $listed {
    set channel [open $list_file]
    foreach line [split [read $channel] "\n"] {
        set path [string trim [lindex [split $line "#"] 0]]
        if {$path ne "" && $path ni $sources} {
            lappend sources $path
        }
    }
    close $channel
}
set channel [open $out/sources.txt w]
puts $channel [join $sources "\n"]
close $channel
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top -define L1D_NUM_FILL_BUFFERS=$fill_buffers $sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the estimated tree must not shift them.
set_clock_latency 0 [get_clocks clk]

# An always-enabled gate would otherwise be removed.
set instantiated_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $instantiated_gates]} {
    set_dont_touch $instantiated_gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v

# SUMMARY
# The slack is the estimate's, with wires, buffers and tree. report_results times ideal clocks before any buffering.
set cells 0
set flops 0
set clock_gates 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    if {![string match *_ASAP7_75t_* $ref]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $ref]} {
        incr flops
    }
    if {[string match ICG* $ref]} {
        incr clock_gates
    }
    if {[string match *_SL $ref]} {
        incr slvt
    }
}
set channel [open $out/estimate.txt]
set slack 1e30
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]] {
    set slack [expr {min($slack, $value)}]
}
close $channel

set summary [open $out/summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel "design $top"
    puts $channel "fill_buffers $fill_buffers"
    puts $channel "cells $cells"
    puts $channel "flops $flops"
    puts $channel "clock_gates $clock_gates"
    puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel "macros $macros"
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    puts $channel [format "estimated_slack_ps %.1f" $slack]
}
close $summary
