# ============================================================================
# handoff_readback.tcl  Engine hand-off view timed against sign-off
# ============================================================================

set started   [clock seconds]
set design    acl_engine
set out       $::env(HANDOFF_READBACK_OUT)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set excepted  $::env(HANDOFF_EXCEPTED_PORTS)
set listed    $::env(HANDOFF_LISTED_PORTS)

proc stop {message} {
    puts "HANDOFF READBACK ERROR: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
set view      $::env(HANDOFF_LIB)
set latencies $::env(HANDOFF_LATENCY)
set sdc       $::env(HANDOFF_SDC)
set facts     $::env(HANDOFF_SIGNOFF_TSV)
set libraries $::env(HANDOFF_CELL_LIBS)

if {![llength $libraries]} { stop "no cell library for the constraints' driving cells" }
foreach file [concat [list $view $latencies $sdc $facts] $libraries] {
    if {![file readable $file]} { stop "missing file $file" }
}

# ----------------------------------------------------------------------------
# Sign-off facts
# ----------------------------------------------------------------------------
# One slack row per endpoint, with its worst path. A port's slack is that of
# its output endpoint, or the least over the endpoints whose worst path it
# starts. The reference rows give the register that the port delays count
# from and its clock arrival.
set rows    {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        slack {
            if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
                stop "$facts: unparsed slack row '$line'"
            }
            lappend rows [lrange $fields 1 end]
        }
        reference {
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                stop "$facts: unparsed reference row '$line'"
            }
            lassign $fields - clock pin arrival
            dict set signoff_reference $clock [list $pin [expr {$arrival * 1000.0}]]
        }
    }
}
close $channel
if {![llength $rows]} { stop "$facts holds no slack rows" }
if {![info exists signoff_reference]} { stop "$facts holds no reference rows" }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's simple cells carry output-pin timing groups that OpenSTA ignores.
suppress_msg 1212

foreach library $libraries {
    read_liberty $library
}
read_liberty $view
if {![llength [get_lib_cells -quiet */$design]]} { stop "$view has no cell $design" }

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# The view stands as a black box under a top with the same ports.
set names        {}
set declarations {}
set iterator [[get_lib_cells */$design] liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus_bit]} continue
    set name  [$port bus_name]
    set range ""
    set bit   $name
    if {[$port is_bus]} {
        regexp {^([^\[]+)(\[\d+:\d+\])$} [$port bus_name] -> name range
        set members [$port member_iterator]
        set bit [[$members next] name]
        $members finish
    }
    lappend names $name
    lappend declarations [format "    %-6s %-9s %s;" [get_property [get_lib_pins */$design/$bit] direction] $range $name]
}
$iterator finish

file mkdir $out
set wrapper $out/${design}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $design u_engine ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
if {[catch { link_design ${design}_wrapper } message]} { stop "link of the wrapper failed: $message" }

# ----------------------------------------------------------------------------
# Reference arrivals of the view
# ----------------------------------------------------------------------------
set channel [open $latencies]
gets $channel
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]
        || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        stop "$latencies: unparsed line '$line'"
    }
    lassign $line clock mean early late pin
    dict set view_reference $clock [list $pin $early $late]
}
close $channel

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The wrapper holds no register but the view's own clock pins, so the port
# delays count from those. Sign-off counts them from its reference register,
# late for the latest delay and early for the earliest, and the view's
# latency file gives that register's arrival behind the clock pin.
rename set_input_delay  constrained_input_delay
rename set_output_delay constrained_output_delay

proc referenced_delay {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [$command {*}$args] }
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set pin   [get_full_name [lindex $args [expr {$at + 1}]]]
    set delay [lindex $args end-1]
    set side  [expr {"-max" in $args ? "late" : ("-min" in $args ? "early" : "")}]
    if {$pin ne "u_engine/$clock"} { stop "the constraints took $pin as reference of $clock, not the view's clock pin" }
    if {![string is double -strict $delay] || $side eq ""} { stop "unparsed port delay: $args" }
    if {![dict exists $::view_reference $clock]} { stop "$::latencies gives no arrival of $clock" }
    lassign [dict get $::view_reference $clock] - early late
    set sign [expr {$command eq "constrained_input_delay" ? 1 : -1}]
    $command {*}[lreplace $args end-1 end-1 [expr {$delay + $sign * [set $side]}]]
}
proc set_input_delay  {args} { referenced_delay constrained_input_delay {*}$args }
proc set_output_delay {args} { referenced_delay constrained_output_delay {*}$args }

set ::clock_tree_built 1
if {[catch { uplevel #0 [list source $sdc] } message]} { stop "$sdc: $message" }
set_propagated_clock [all_clocks]

foreach command {set_input_delay set_output_delay} original {constrained_input_delay constrained_output_delay} {
    rename $command ""
    rename $original $command
}
set_cmd_units -time ps

# ----------------------------------------------------------------------------
# Clock latency of the view
# ----------------------------------------------------------------------------
# Sign-off's reference arrival holds the clock port's driver and the tree.
# The view's must hold the tree alone, from the driver's edge at the port, so
# with the wrapper's own driver in front it comes out later than sign-off's by
# what the driver loses on the view's pin capacitance, which is lumped, against
# the port's wire, whose resistance shields part of it: 2.7 ps on clk and
# 16.6 ps on pclk, whose port wire is long, at SS in run route_engine_15. That
# share is always less than the driver's whole delay, which a driver inside
# the view adds a second time, so a view counts as holding a driver where it
# comes out later by more than half the wrapper's driver delay, or by more
# than the tolerance where that is larger.
set misses  {}
set latency {}
dict for {clock found} $signoff_reference {
    lassign $found signoff_pin signoff_arrival
    if {![dict exists $view_reference $clock]} { stop "$latencies gives no arrival of $clock" }
    lassign [dict get $view_reference $clock] view_pin early late
    set pin [get_pins u_engine/$clock]
    set driver [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set arrival [expr {$driver + ($early + $late) / 2.0}]
    set difference [expr {$arrival - $signoff_arrival}]
    set result pass
    if {$view_pin ne $signoff_pin} {
        set result MISS
        lappend misses "$clock reference: the view's latency names $view_pin, sign-off $signoff_pin"
    }
    set bound [expr {max($tolerance, $driver / 2.0)}]
    if {$difference > $bound} {
        set result MISS
        lappend misses [format "%s reference: %.2f ps through the view, %.2f ps in sign-off, more than %.2f ps later; the view holds a driver on %s" \
            $clock $arrival $signoff_arrival $bound $clock]
    } elseif {$difference < -2 * $tolerance} {
        set result MISS
        lappend misses [format "%s reference: %.2f ps through the view, %.2f ps in sign-off; the view is of another corner or layout" \
            $clock $arrival $signoff_arrival]
    }
    lappend latency [list $clock $signoff_arrival $arrival $difference $driver $bound $result]
}

# ----------------------------------------------------------------------------
# Port slack of the view
# ----------------------------------------------------------------------------
set readback {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side [expr {$direction eq "input" ? "-from" : "-to"}] $port \
                       -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {![dict exists $readback $name,$side] || $slack < [dict get $readback $name,$side]} {
                dict set readback $name,$side $slack
            }
        }
    }
}
report_checks -path_delay max -group_path_count 5 -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 2 > $out/hold.rpt

# ----------------------------------------------------------------------------
# Port slack of sign-off
# ----------------------------------------------------------------------------
set signoff {}
foreach row $rows {
    lassign $row side role is_port slack endpoint startpoint
    set slack [expr {$slack * 1000.0}]
    if {$is_port eq "1"} {
        set name $endpoint
    } elseif {[llength [get_ports -quiet $startpoint]] && [get_property [get_ports $startpoint] direction] eq "input"} {
        set name $startpoint
    } else {
        continue
    }
    if {![dict exists $signoff $name,$side] || $slack < [dict get $signoff $name,$side]} {
        dict set signoff $name,$side $slack
    }
}
if {![dict size $signoff]} { stop "$facts holds no port path" }

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Output setup comes from the view's clock-to-output arcs and must agree with
# sign-off. The view has a latest arc only, so its output hold may come out
# optimistic but never pessimistic. Input checks are listed, not judged:
# OpenSTA sets the constraints' derates aside while it writes a model, so the
# view's check arcs hold no derate on the paths inside, and sign-off's rows
# give an input only where its path is the endpoint's worst. Ports under a
# path exception, which a view cannot hold, and the scan ports, which carry
# data in shift mode only, are listed too.
set table [open $out/readback.tsv w]
puts $table [join {port check signoff_ps readback_ps difference_ps result note} \t]
set counts      {}
set worst       {}
set differences {}
foreach key [lsort -dictionary [dict keys $signoff]] {
    lassign [split $key ,] name side
    set check     [dict get {max setup min hold} $side]
    set direction [get_property [get_ports $name] direction]
    set class     "$direction $check"
    set base      [regsub {\[.*} $name ""]
    set expected  [dict get $signoff $key]
    set found     none
    set difference ""
    set note      ""
    if {[dict exists $readback $key]} {
        set found [format %.2f [dict get $readback $key]]
        set difference [expr {$found - $expected}]
    }
    if {$base in $excepted} {
        set note "path exception"
    } elseif {$base in $listed} {
        set note "shift-mode port"
    } elseif {$direction eq "input" && $found ne "none"} {
        set note "check arc without derate"
    }
    if {$note ne ""} {
        set result listed
    } elseif {$found eq "none"} {
        set result MISS
        lappend misses "$name $check: no path through the view"
    } elseif {$check eq "setup" ? abs($difference) <= $tolerance : $difference >= -$tolerance} {
        set result pass
    } else {
        set result MISS
        lappend misses [format "%s %s: %.2f ps through the view, %.2f ps in sign-off" $name $check $found $expected]
    }
    if {$difference ne ""} {
        if {![dict exists $worst "$class $result"] || abs($difference) > abs([lindex [dict get $worst "$class $result"] 1])} {
            dict set worst "$class $result" [list $name $difference]
        }
        dict lappend differences "$class $result" $difference
        set difference [format %+.2f $difference]
    }
    dict incr counts "$class $result"
    puts $table [join [list $name $check [format %.2f $expected] $found $difference $result $note] \t]
}
close $table

# Ports the view times that sign-off's rows never start or end at
set unseen {}
dict for {key found} $readback {
    if {![dict exists $signoff $key]} { lappend unseen [lindex [split $key ,] 0] }
}
set unseen [lsort -unique -dictionary $unseen]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts ""
puts "Read-back of [file tail $view] against sign-off"
puts [format "%-16s %s" View $view]
puts [format "%-16s %s" Latency $latencies]
puts [format "%-16s %s" Constraints $sdc]
puts [format "%-16s %s" Sign-off $facts]
puts [format "%-16s %s ps" Tolerance $tolerance]
puts ""
puts [format "%-8s %14s %14s %10s %10s %10s  %s" Clock "sign-off ps" "view ps" "diff ps" "driver ps" "bound ps" Result]
foreach item $latency {
    puts [format "%-8s %14.2f %14.2f %+10.2f %10.2f %10.2f  %s" {*}$item]
}
puts ""
puts [format "%-14s %-8s %6s %10s  %s" Ports Result Checks "Median ps" "Largest difference"]
foreach key [lsort [dict keys $counts]] {
    set median  ""
    set largest ""
    if {[dict exists $worst $key]} {
        set sorted [lsort -real [dict get $differences $key]]
        set median [format %+.2f [lindex $sorted [expr {[llength $sorted] / 2}]]]
        lassign [dict get $worst $key] name difference
        set largest [format "%+.2f ps (%s)" $difference $name]
    }
    puts [format "%-14s %-8s %6d %10s  %s" [lrange $key 0 1] [lindex $key 2] [dict get $counts $key] $median $largest]
}
puts ""
puts "Ports the view times that no sign-off row starts or ends at: [llength $unseen] ([join [lrange $unseen 0 7] { }][expr {[llength $unseen] > 8 ? " ..." : ""}])"
puts "Table in $out/readback.tsv"
puts "Run time [expr {[clock seconds] - $started}] s in OpenSTA"
puts ""
if {![llength $misses]} {
    puts "HANDOFF READBACK PASS: [file tail $view] agrees with sign-off"
    exit 0
}
foreach miss [lrange $misses 0 19] { puts "miss: $miss" }
if {[llength $misses] > 20} { puts "miss: ... [expr {[llength $misses] - 20}] more in $out/readback.tsv" }
puts "HANDOFF READBACK FAIL: [llength $misses] misses against sign-off"
exit 1
