# Flat timing of barrow_vpu with every vpu_lane copy as its own netlist, one mode and one corner (sta)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set report_dir [setting REPORT_DIR build/flat]/$mode/$corner
file delete -force $report_dir
file mkdir $report_dir
set lane_cell [setting LANE_CELL vpu_lane]

# Every problem with the inputs or the reports is collected here and fails the run at the end.
set problems {}
proc problem {message} {
    lappend ::problems $message
    puts "Error: $message"
}

# Inputs, as every report's header
set header {}
lappend header "flat timing of [setting TOP barrow_vpu], mode $mode, corner $corner"
lappend header "top netlist [setting TOP_NETLIST]"
lappend header "lane netlist [setting LANE_NETLIST]"
lappend header "top parasitics [setting TOP_SPEF]"
lappend header "lane parasitics [setting LANE_SPEF]"
foreach state [setting STATE_FILES] {
    set handle [open $state]
    foreach line [split [string trim [read $handle]] \n] {
        lappend header "  [file rootname [file tail $state]]: $line"
    }
    close $handle
}
lappend header "sdc [setting SDC], read with clock_tree_built 1"

# Cells and macros of the corner
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}

# Both levels, linked at the top
read_verilog [setting LANE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design [setting TOP barrow_vpu]

set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $lane_cell} {
        lappend lanes [get_full_name $cell]
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != [setting LANE_COUNT 8]} {
    problem "found [llength $lanes] instances of $lane_cell, expected [setting LANE_COUNT 8]"
}
lappend header "lane instances $lanes"
lappend header "cells [llength [get_cells -hierarchical *]]"

# Parasitics. Every message of the SPEF reader is a line it could not place (an unknown net, pin or
# name), so each one counts as a problem.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $file} message]
    set messages [string trim [sta::redirect_string_end]]
    if {$failed} {
        error "read_spef $args $file: $message"
    }
    if {$messages ne ""} {
        set lines [split $messages \n]
        problem "read_spef $args $file: [llength $lines] messages, first: [lindex $lines 0]"
    }
}

# The top's SPEF goes first. A lane's net that meets a port is added to the network of the top net
# outside that port, and a later top-level read would replace that network whole.
read_parasitics [setting TOP_SPEF]
foreach lane $lanes {
    read_parasitics [setting LANE_SPEF] -path $lane
}

# Annotation. A driver without parasitics only counts as harmless when nothing else is on its net
# (unread ports, dangling outputs, which the extractor has no wire for).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set without_loads {}
set with_loads {}
set partial {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    # A top port's net carries the port's name.
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    set others 0
    if {$net ne ""} {
        set pins [llength [get_pins -quiet -of_objects $net]]
        set others [expr {$pins + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} {
        lappend with_loads $name
    } else {
        lappend without_loads $name
    }
}
set unannotated [expr {[llength $without_loads] + [llength $with_loads]}]
set annotation_line [format "unannotated drivers %d (%d without loads, %d with loads), partially annotated %d" \
    $unannotated [llength $without_loads] [llength $with_loads] [llength $partial]]
if {[llength $with_loads] || [llength $partial]} {
    problem "$annotation_line, first: [lindex [concat $with_loads $partial] 0]"
}
set handle [open $report_dir/annotation.txt w]
puts $handle $annotation_line
foreach {title names} [list "with loads" $with_loads "partially annotated" $partial "without loads" $without_loads] {
    puts $handle "\n$title ([llength $names])"
    foreach name $names {
        puts $handle "  $name"
    }
}
close $handle
lappend header $annotation_line

# Constraints as the sign-off reads them. The port budgets count from the mean clock arrival at the
# top's own registers, which is all the top's sign-off sees with the lanes as abstracts. While the SDC
# is read, all_registers leaves out the lanes' registers, which would otherwise pull that reference
# towards the lanes' leaves.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::all_registers_flat {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] ni $::lanes} {
            lappend kept $object
        }
    }
    return $kept
}
set sdc_failed [catch {source [setting SDC]} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_failed} {
    error "[setting SDC]: $message"
}
if {[array exists ::clock_arrival::chosen]} {
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $name ,] clock pin
        if {[lindex [split $pin /] 0] in $lanes} {
            problem "the $clock port reference $pin is inside a lane"
        }
        lappend header [format "port reference of %s: %s, clock late %.1f early %.1f" $clock $pin \
            [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
    }
}

# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every gated
# register untimed in shift mode. We hold the scan flops' SE pins instead of the port, so the gates'
# test pins stay free and their clocks pass.
if {$mode eq "shift" && [setting FREE_GATE_TEST_PINS 1]} {
    unset_case_analysis [get_ports scan_en]
    set scan_pins {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend scan_pins $pin
        }
    }
    set_case_analysis 1 $scan_pins
    lappend header "scan_en: case 1 moved from the port to [llength $scan_pins] scan flop SE pins (ICG test pins left free)"
}

set lane_clock_roots {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_nets $lane/vclk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend lane_clock_roots $pin
        }
    }
}
lappend header "clocks: propagated through the top tree and the lane trees"
lappend header "derates: 5% early and late on cells and nets, 10% on fakeram_256x64 cells"
lappend header ""

proc write_report {file body} {
    set handle [open $file w]
    puts $handle [join $::header \n]
    puts $handle $body
    close $handle
}

# Slack summary and the worst path of each check
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary {}
lappend summary [format "%s %s setup WNS %+.1f ps TNS %.1f ps hold WNS %+.1f ps TNS %.1f ps, %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $annotation_line]
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return "no clock"
    }
    return [get_name $clock]
}
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        problem "no $check path"
        continue
    }
    lappend summary [format "%s %s worst %s %+.1f ps: %s (%s) to %s (%s)" $mode $corner $check \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
        [get_full_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]]
}
puts [join $summary \n]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/hold.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $report_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $report_dir/hold_endpoints.txt

# Lane ports by group: budget, direction, and whether the budget counts for the lane's inputs or outputs
set groups {
    ctl {600 in {rst_n ctl_*}}
    tw {600 in {tw_wr_en tw_rd_en tw_bank tw_row[*] tw_wdata[*]}}
    tw_rdata {600 out {tw_rdata[*]}}
    xbo {700 out {xbo_data[*]}}
    xbi {300 in {xbi_data[*]}}
    ld {400 in {ld_data[*]}}
    st {400 out {st_data[*]}}
}

# Paths across the lane boundary
set inputs {}
set outputs {}
foreach lane $lanes {
    dict for {group spec} $groups {
        lassign $spec budget direction patterns
        foreach pattern $patterns {
            if {$direction eq "in"} {
                lappend inputs {*}[get_pins $lane/$pattern]
            } else {
                lappend outputs {*}[get_pins $lane/$pattern]
            }
        }
    }
}
foreach {name points} [list into_lanes $inputs out_of_lanes $outputs] {
    foreach {check delay} {setup max hold min} {
        set file $report_dir/${name}_$check.txt
        write_report $file ""
        report_checks -path_delay $delay -through $points -group_path_count 20 -endpoint_path_count 1 \
            -format end -digits 1 >> $file
        report_checks -path_delay $delay -through $points -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
    }
}

# Arrival and required times in ps at leaf pins
proc pin_time {pin property} {
    set value [get_property $pin $property]
    # Untimed pins read as INF.
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return $value
    }
    return ""
}

proc worst {values side} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$values]
}

# Clock at each lane's clock pin, and the mean arrival at its registers, which the lane's own
# port budgets count from (at_mean_arrival in the lane's SDC, which leaves the SRAMs out)
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    dict set srams [get_full_name $cell] 1
}
set sums {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set lane [lindex [split $name /] 0]
    if {$lane ni $lanes || [dict exists $srams [file dirname $name]]} {
        continue
    }
    set late [pin_time $pin arrival_max_rise]
    set early [pin_time $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        continue
    }
    dict lappend sums $lane [expr {($late + $early) / 2.0}]
}
set reference {}
foreach lane $lanes {
    set root [lindex [lsearch -all -inline -glob [lmap pin $lane_clock_roots { get_full_name $pin }] $lane/*] 0]
    set pin_late [pin_time [get_pins $root] arrival_max_rise]
    set pin_early [pin_time [get_pins $root] arrival_min_rise]
    set values [expr {[dict exists $sums $lane] ? [dict get $sums $lane] : {}}]
    set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : $pin_late}]
    dict set reference $lane [list $pin_late $pin_early $mean [llength $values]]
}

# Each port group's worst use across all lanes. The outside's use of an input budget is the arrival;
# of an output budget, what the period less setup uncertainty leaves after the required time.
set period [get_property [get_clocks vclk] period]
set uncertainty [setting SETUP_UNCERTAINTY 30]
set lines {}
lappend lines "Times in ps against two references: the clock at the lane's clock pin (pin), and the mean clock"
lappend lines "arrival at the lane's registers (mean), which the lane's SDC budgets count from. Inputs are read at"
lappend lines "the first cells inside the lane, outputs at the lane's driving cells. use: the outside's share of the"
lappend lines "period, to hold against the budget. arrival: the data at the pin. early: the earliest data at the pin,"
lappend lines "against the lane's -min 0."
lappend lines ""
dict for {lane times} $reference {
    lassign $times pin_late pin_early mean count
    lappend lines [format "%s: clock pin late %.1f early %.1f, register mean %.1f over %d registers" \
        $lane $pin_late $pin_early $mean $count]
}
lappend lines ""
lappend lines [format "%-8s %-3s %6s %-22s %8s %8s %8s %8s %-22s %8s %8s" group dir budget "worst use at" \
    "use/pin" "use/mean" "arr/pin" "arr/mean" "earliest at" "early/pin" "early/mn"]
set over_budget {}
dict for {group spec} $groups {
    lassign $spec budget direction patterns
    set late_best {}
    set early_best {}
    foreach lane $lanes {
        lassign [dict get $reference $lane] pin_late pin_early mean count
        foreach pattern $patterns {
            foreach port [get_pins -quiet $lane/$pattern] {
                foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
                    if {[get_property $pin is_hierarchical] || ![string match $lane/* [get_full_name $pin]]} {
                        continue
                    }
                    set wanted [expr {$direction eq "in" ? "input" : "output"}]
                    if {[get_property $pin direction] ne $wanted} {
                        continue
                    }
                    set arrival [worst [list [pin_time $pin arrival_max_rise] [pin_time $pin arrival_max_fall]] max]
                    set early [worst [list [pin_time $pin arrival_min_rise] [pin_time $pin arrival_min_fall]] min]
                    if {$arrival eq ""} {
                        continue
                    }
                    if {$direction eq "in"} {
                        set use_pin [expr {$arrival - $pin_late}]
                    } else {
                        set required {}
                        foreach edge {rise fall} {
                            set slack [pin_time $pin slack_max_$edge]
                            set time [pin_time $pin arrival_max_$edge]
                            if {$slack ne "" && $time ne ""} {
                                lappend required [expr {$time + $slack}]
                            }
                        }
                        if {![llength $required]} {
                            continue
                        }
                        set use_pin [expr {$pin_late + $period - $uncertainty - [worst $required min]}]
                    }
                    set shift [expr {$mean - $pin_late}]
                    set use_mean [expr {$direction eq "in" ? $use_pin - $shift : $use_pin + $shift}]
                    if {![llength $late_best] || $use_mean > [lindex $late_best 1]} {
                        set late_best [list $use_pin $use_mean [expr {$arrival - $pin_late}] \
                            [expr {$arrival - $mean}] [get_full_name $port]]
                    }
                    if {$early ne "" && (![llength $early_best] || $early - $mean < [lindex $early_best 1])} {
                        set early_best [list [expr {$early - $pin_early}] [expr {$early - $mean}] [get_full_name $port]]
                    }
                }
            }
        }
    }
    if {![llength $late_best]} {
        lappend lines [format "%-8s %-3s %6.0f no timed pins" $group $direction $budget]
        problem "no timed pins in lane port group $group"
        continue
    }
    lassign $late_best use_pin use_mean arrival_pin arrival_mean late_name
    lassign $early_best early_pin early_mean early_name
    lappend lines [format "%-8s %-3s %6.0f %-22s %8.1f %8.1f %8.1f %8.1f %-22s %8.1f %8.1f" $group $direction \
        $budget $late_name $use_pin $use_mean $arrival_pin $arrival_mean $early_name $early_pin $early_mean]
    if {$use_mean > $budget} {
        lappend over_budget $group
    }
}
lappend lines ""
lappend lines "groups over budget (use/mean): [expr {[llength $over_budget] ? $over_budget : {none}}]"
write_report $report_dir/lane_budgets.txt [join $lines \n]
puts [join $lines \n]

# Every report must hold what it is for: paths with their slack, or the budget table.
set sections {
    setup.txt {slack \(}
    hold.txt {slack \(}
    setup_endpoints.txt {\((MET|VIOLATED)\)}
    hold_endpoints.txt {\((MET|VIOLATED)\)}
    into_lanes_setup.txt {slack \(}
    into_lanes_hold.txt {slack \(}
    out_of_lanes_setup.txt {slack \(}
    out_of_lanes_hold.txt {slack \(}
    lane_budgets.txt {groups over budget}
    annotation.txt {unannotated drivers}
}
foreach {file pattern} $sections {
    if {![file exists $report_dir/$file]} {
        problem "report $file is missing"
        continue
    }
    set handle [open $report_dir/$file]
    set text [read $handle]
    close $handle
    if {![regexp $pattern $text]} {
        problem "report $file has no section matching '$pattern'"
    }
}

# Result. Negative slack fails the run too unless SLACK_FAILS is 0, which is for trying these
# scripts on a database known to miss timing.
set negative [expr {$setup_wns < 0 || $hold_wns < 0}]
if {[llength $problems]} {
    set result "FAIL $mode $corner: [llength $problems] problems with inputs or reports"
} elseif {$negative && [setting SLACK_FAILS 1]} {
    set result "FAIL $mode $corner: negative slack"
} elseif {$negative} {
    set result "COMPLETE $mode $corner: negative slack, not counted"
} else {
    set result "PASS $mode $corner"
}
lappend summary $result
write_report $report_dir/summary.txt [join $summary \n]
puts $result
exit [string match FAIL* $result]
