# ============================================================================
# flat_timing.tcl  Flat timing of the engine and its eight slices
# ============================================================================
# flat_timing.sh passes the inputs as FLAT_* environment variables.

set started     [clock seconds]
set top         acl_engine
set block       acl_slice
set block_count 8

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set rows   {}
set misses {}
set notes  {}

proc stop {message} {
    puts "FLAT TIMING ERROR: $message"
    exit 1
}

proc row {check figure target} {
    lappend ::rows [list $check $figure $target ""]
}

proc judge {check figure limit sense {unit ps}} {
    if {$figure eq ""} {
        set verdict MISS
        set shown "none"
    } else {
        set verdict [expr {($sense eq "min" ? $figure >= $limit : $figure <= $limit) ? "pass" : "MISS"}]
        set shown [format [expr {$unit eq "ps" ? "%.1f" : "%d"}] $figure]
    }
    set target "[expr {$sense eq "min" ? ">=" : "<="}] $limit $unit"
    lappend ::rows [list $check $shown $target $verdict]
    if {$verdict eq "MISS"} { lappend ::misses "$check $shown against $target" }
}

# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
set parasitics $::env(FLAT_PARASITICS)
set libraries  $::env(FLAT_LIBS)
set netlists   [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_ENGINE_NETLIST)]
set sdc        $::env(FLAT_SDC)
set spefs      {}
if {$parasitics ne "none"} {
    set spefs [list $top $::env(FLAT_ENGINE_SPEF) $block $::env(FLAT_SLICE_SPEF)]
}

foreach file [concat $libraries $netlists [list $sdc] [dict values $spefs]] {
    if {![file readable $file]} { stop "missing file $file" }
}

# SPEF of the right design
dict for {design file} $spefs {
    set channel [open $file]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> named]} { stop "$file has no *DESIGN line" }
    if {$named ne $design} { stop "$file is the SPEF of $named, not of $design" }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The kit's simple cells carry output-pin timing groups that OpenSTA ignores.
suppress_msg 1212

foreach library $libraries {
    read_liberty $library
}

# A Liberty cell of the slice would silently replace its netlist.
if {[llength [get_lib_cells -quiet */$block]]} { stop "a Liberty file defines $block; pass the cell libraries only" }

foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch { link_design $top } message] || ![sta::network_is_linked]} { stop "link of $top failed: $message" }

set slices [get_cells -quiet -filter "ref_name == $block" *]
set slice_names [lsort -dictionary [lmap slice $slices { get_full_name $slice }]]
if {[llength $slices] != $block_count} {
    stop "$top holds [llength $slices] instances of $block ([join $slice_names { }]), not $block_count"
}
foreach slice $slices {
    if {![get_property $slice is_hierarchical]} { stop "[get_full_name $slice] has no netlist of $block behind it" }
}

# Black boxes for modules the reader did not find
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [llength [get_lib_cells -quiet -of_objects $instance]] == 0} {
        lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $black_boxes]} {
    stop "[llength $black_boxes] instances have neither a netlist nor a Liberty cell, first [lrange $black_boxes 0 4]"
}
set leaf_count [sta::network_leaf_instance_count]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$parasitics ne "none"} {
    read_spef [dict get $spefs $top]
    foreach name $slice_names {
        read_spef -path $name [dict get $spefs $block]
    }
}

# A driver counts as unannotated only when its net reaches a load. Dummy
# clock loads and unused input ports drive nothing and carry no parasitics.
set report_dir  $::env(FLAT_REPORT_DIR)
set unannotated {}
set drivers     0
if {$parasitics ne "none"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        incr drivers
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            set reach [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
        } else {
            set net [get_nets -quiet $name]
            set reach [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
        }
        if {$reach > 0} { lappend unannotated $name }
    }
    set channel [open $report_dir/unannotated.txt w]
    puts $channel [join $unannotated \n]
    close $channel
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# A level has its tree once no register clock pin sits on the net of its
# clock input. Before extraction, a level placed ahead of its tree then adds
# no clock delay, and the other level's tree is timed alone.
set register_pins [all_registers -clock_pins]
foreach pin $register_pins { set is_register([get_full_name $pin]) 1 }

proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    return $loads
}

proc untreed {net} {
    foreach pin [leaf_loads $net] {
        if {[info exists ::is_register([get_full_name $pin])]} { return 1 }
    }
    return 0
}

set top_clock_ports {clk pclk}
set untreed_levels {}
foreach port $top_clock_ports {
    if {[untreed [get_nets $port]]} { set untreed_levels [list $top] }
}
foreach name $slice_names {
    if {[untreed [get_nets $name/clk]]} { lappend untreed_levels $block; break }
}

if {![llength $untreed_levels]} {
    set clocking "propagated"
    set ::clock_tree_built 1
} elseif {$parasitics eq "extracted"} {
    set clocking "propagated"
    set ::clock_tree_built 1
    lappend misses "no clock tree in [join $untreed_levels { and }]"
} else {
    set clocking "propagated from undriven clock ports ([join $untreed_levels { and }] has no tree)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Ahead of the engine's tree its clock ports drive every top register
# directly, and the constraints' driving cell would then put some 6 ns of
# slew on each slice's root buffer. The clock ports are left undriven then.
if {$clocking ne "propagated"} {
    rename set_driving_cell constrained_driving_cell
    proc set_driving_cell {args} {
        set ports {}
        foreach port [get_ports [lindex $args end]] {
            if {[get_name $port] ni $::top_clock_ports} { lappend ports $port }
        }
        constrained_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}

if {[catch { uplevel #0 [list source $sdc] } message]} { stop "$sdc: $message" }

if {$clocking ne "propagated"} {
    rename set_driving_cell ""
    rename constrained_driving_cell set_driving_cell
}

# The SRAM has a typical view only. The slice constraints derate it by 10%,
# and the engine's constraints cannot name it, so it is set again here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

judge "setup worst slack" $setup_wns 0 min
judge "setup total negative slack" $setup_tns 0 min
judge "hold worst slack" $hold_wns 0 min
judge "hold total negative slack" $hold_tns 0 min

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/hold.rpt

# ----------------------------------------------------------------------------
# Paths across the slice boundary
# ----------------------------------------------------------------------------
# Slice pins but the clock
set boundary_in  {}
set boundary_out {}
foreach name $slice_names {
    foreach pin [get_pins $name/*] {
        if {[get_name $pin] eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend boundary_in $pin } else { lappend boundary_out $pin }
    }
}

foreach {label pins} [list "into slices" $boundary_in "out of slices" $boundary_out] {
    set file [string map {" " _} $label]
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set route "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            }
        }
        judge "$side $label" $worst 0 min
        if {$worst ne ""} { lappend notes "worst $side path $label: $route" }
        report_checks -path_delay $delay -through $pins -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/${side}_$file.rpt
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# Skew is the spread of the late arrival at the active edge over the flop
# clock pins of a group. SRAM clock pins are counted apart, since the skew
# target holds the flops.
set memories {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} { lappend memories [get_name $cell] }
}

# Arrivals by clock, level and kind
set arrivals  {}
set unclocked 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {edge pins} [list rise [all_registers -clock_pins -rise_clock $clock] \
                              fall [all_registers -clock_pins -fall_clock $clock]] {
        foreach pin $pins {
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
                incr unclocked
                continue
            }
            set level $top
            regexp "^(u_slice\\d+)/" $name -> level
            set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $memories ? "memory" : "flop"}]
            dict lappend arrivals [list $clock_name $level $kind] $arrival
        }
    }
}

foreach pin $register_pins {
    if {![llength [get_property $pin clocks]]} { incr unclocked }
}

# Skew figures

proc spread {keys} {
    set values {}
    foreach key $keys {
        if {[dict exists $::arrivals $key]} { lappend values {*}[dict get $::arrivals $key] }
    }
    if {![llength $values]} { return {0 "" "" ""} }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low $high [expr {$high - $low}]]
}

set skew_limit  $::env(FLAT_SKEW_LIMIT_PS)
set slice_flops [lmap name $slice_names { list clk $name flop }]

lassign [spread $slice_flops] count low high skew
judge "clk skew, flops of all slices" $skew $skew_limit max
lappend notes [format "clk arrival at %d slice flops: %.1f to %.1f ps" $count $low $high]

foreach {label keys} [list \
        "clk skew, $top flops"            [list [list clk $top flop]] \
        "clk skew, all flops"             [concat $slice_flops [list [list clk $top flop]]] \
        "pclk skew, $top flops"           [list [list pclk $top flop]] \
        "clk arrival spread, SRAMs"       [lmap name $slice_names { list clk $name memory }]] {
    lassign [spread $keys] count low high skew
    row $label [expr {$count ? [format %.1f $skew] : "none"}] "$count pins"
}

judge "registers no clock reaches" $unclocked 0 max pins

# Arrival table
set channel [open $report_dir/clock_arrival.txt w]
puts $channel [format "%-10s %-10s %-7s %7s %10s %10s %10s" clock level kind pins earliest latest spread]
foreach key [lsort -dictionary [dict keys $arrivals]] {
    lassign [spread [list $key]] count low high skew
    puts $channel [format "%-10s %-10s %-7s %7d %10.1f %10.1f %10.1f" {*}$key $count $low $high $skew]
}
close $channel

# ----------------------------------------------------------------------------
# Parasitics figure
# ----------------------------------------------------------------------------
if {$parasitics ne "none"} {
    judge "unannotated loaded nets" [llength $unannotated] $::env(FLAT_UNANNOTATED_LIMIT) max nets
    lappend notes "$drivers drivers without parasitics, [llength $unannotated] of them with a load (unannotated.txt)"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)

puts ""
puts "Flat timing of $top with $block_count x $block ([join $slice_names { }]), $leaf_count leaf cells"
puts [format "%-12s %s" Corner $corner]
puts [format "%-12s %s (%s)" Mode $mode [file tail $sdc]]
puts [format "%-12s %s" Parasitics [dict get {
    extracted "extracted SPEF of each level"
    estimated "estimated from placement, not extracted"
    none      "none, so wires carry no load (wire-load zero)"} $parasitics]]
puts [format "%-12s %s" Clocks $clocking]
puts ""
puts [format "%-36s %12s  %-14s %s" Check Figure Target Result]
puts [string repeat - 72]
foreach item $rows {
    puts [format "%-36s %12s  %-14s %s" {*}$item]
}
puts [string repeat - 72]
foreach note $notes {
    puts $note
}
puts "Reports in $report_dir"
puts "Run time [expr {[clock seconds] - $started}] s in OpenSTA"
puts ""

# Verdict
if {![llength $misses]} {
    puts "FLAT TIMING PASS: $corner $mode"
    exit 0
}
foreach miss $misses {
    puts "miss: $miss"
}
if {$::env(FLAT_REPORT_ONLY) eq "1"} {
    puts "FLAT TIMING REPORTED: $corner $mode, [llength $misses] misses not judged (--report-only)"
    exit 0
}
puts "FLAT TIMING FAIL: $corner $mode, [llength $misses] misses"
exit 1
