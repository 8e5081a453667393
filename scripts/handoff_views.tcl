# ============================================================================
# handoff_views.tcl  Hand-off timing view and abstract of the engine
# ============================================================================

# Run once a corner, with CORNERS naming only that one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set out    $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)

proc stop {message} {
    puts "HANDOFF VIEWS ERROR: $message"
    exit 1
}

foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(FLOW_SDC)] {
    if {![file readable $file]} { stop "missing file $file" }
}
read_db $::env(HANDOFF_ODB)

# The tree builder escapes the slashes of names under a kept module. They are
# made plain, as sign-off does before its extraction, so that the names of
# its SPEF are found.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off writes its SPEF with '|' as divider, so that the slashes of the
# flat names stay part of the names.
set channel [open $::env(HANDOFF_SPEF)]
set header [read $channel 2048]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> named] || $named ne $design} {
    stop "$::env(HANDOFF_SPEF) is not a SPEF of $design"
}
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { stop "$::env(HANDOFF_SPEF) has no *DIVIDER line" }

sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# A driver counts as unannotated only when its net reaches a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set reach [expr {$net ni {NULL {}} ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
    } else {
        set net [get_nets -quiet $name]
        set reach [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    }
    if {$reach > 0} { incr unannotated }
}
if {$unannotated} { stop "$unannotated loaded nets have no parasitics in $::env(HANDOFF_SPEF)" }

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick while they are read. Without the clock ports'
# driver the arrivals shift by some tenths of a ps unevenly, and among the
# many registers within that of the mean another one can come nearest
# (route_engine_08's pclk: g_stage[0].value[10] here, apb_prdata[6] in
# sign-off). A session of its own (HANDOFF_REFERENCE_OUT) therefore reads the
# constraints as sign-off does, driver included, and writes its picks; the
# view's session then counts its port delays from those registers.
if {[info exists ::env(HANDOFF_REFERENCE_OUT)]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
        stop "the constraints picked no reference register"
    }
    set picks [open $::env(HANDOFF_REFERENCE_OUT) w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        set pin [get_full_name $::clock_arrival::chosen($key)]
        puts $picks "reference $clock $pin"
        utl::info FLW 972 "$clock at $corner: the constraints with the clock driver pick $pin."
    }
    # The driver's edge at each clock port, which the view's session gives
    # the port as its transition.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set slew [get_property $source slew_max]
            puts $picks [format "transition %s %.4f" [get_full_name $source] $slew]
            utl::info FLW 973 [format "Clock port %s at %s: %.2f ps of slew from the constraints' driver." \
                [get_full_name $source] $corner $slew]
        }
    }
    close $picks
    puts "HANDOFF REFERENCE DONE: $design $corner"
    exit 0
}

set ::handoff_reference {}
set transitions {}
if {[info exists ::env(HANDOFF_REFERENCE)]} {
    if {![file readable $::env(HANDOFF_REFERENCE)]} { stop "missing file $::env(HANDOFF_REFERENCE)" }
    set picks [open $::env(HANDOFF_REFERENCE)]
    while {[gets $picks line] >= 0} {
        switch -- [lindex $line 0] {
            reference {
                if {[llength $line] != 3} { stop "$::env(HANDOFF_REFERENCE): unparsed line '$line'" }
                lassign $line - clock name
                if {[dict exists $::handoff_reference $clock]} { stop "$::env(HANDOFF_REFERENCE) picks two registers for $clock" }
                set pin [get_pins -quiet $name]
                if {[llength $pin] != 1} { stop "$::env(HANDOFF_REFERENCE) names $name, which is no pin here" }
                dict set ::handoff_reference $clock $pin
            }
            transition {
                if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
                    stop "$::env(HANDOFF_REFERENCE): unparsed line '$line'"
                }
                lassign $line - port slew
                if {![llength [get_ports -quiet $port]]} { stop "$::env(HANDOFF_REFERENCE) names $port, which is no port here" }
                dict set transitions $port $slew
            }
            default { stop "$::env(HANDOFF_REFERENCE): unparsed line '$line'" }
        }
    }
    close $picks
    if {![dict size $::handoff_reference]} { stop "$::env(HANDOFF_REFERENCE) picks no register" }
}

# A port delay of a picked clock counts from the picked register.
proc picked_delay {command args} {
    set at [lsearch -exact $args -reference_pin]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {$at >= 0 && [dict exists $::handoff_reference $clock]} {
        lset args [expr {$at + 1}] [dict get $::handoff_reference $clock]
    }
    $command {*}$args
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The engine's constraints give every input a driving cell, its clock ports
# too, and the view would count that cell into every arc. The clock ports are
# left out of it here, as the constraints of both levels do by themselves
# under ACL_TIMING_VIEW. HANDOFF_CLOCK_DRIVER=1 keeps the driver, for the
# read-back's planted fault only, and so leaves ACL_TIMING_VIEW unset: with it
# set, the engine's constraints drop the clock driver themselves and the
# planted view came out equal to the good one.
set keep_driver [expr {[info exists ::env(HANDOFF_CLOCK_DRIVER)] && $::env(HANDOFF_CLOCK_DRIVER) eq "1"}]
if {!$keep_driver} {
    set ::env(ACL_TIMING_VIEW) 1
}
if {!$keep_driver} {
    rename set_driving_cell constrained_driving_cell
    proc set_driving_cell {args} {
        set sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
        }
        set ports {}
        foreach port [get_ports [lindex $args end]] {
            if {[get_full_name $port] ni $sources} { lappend ports $port }
        }
        if {[llength $ports]} { constrained_driving_cell {*}[lrange $args 0 end-1] $ports }
    }
}

if {[dict size $::handoff_reference]} {
    rename set_input_delay  unpicked_input_delay
    rename set_output_delay unpicked_output_delay
    proc set_input_delay  {args} { picked_delay unpicked_input_delay {*}$args }
    proc set_output_delay {args} { picked_delay unpicked_output_delay {*}$args }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

if {!$keep_driver} {
    rename set_driving_cell ""
    rename constrained_driving_cell set_driving_cell
}
if {[dict size $::handoff_reference]} {
    rename set_input_delay  ""
    rename set_output_delay ""
    rename unpicked_input_delay  set_input_delay
    rename unpicked_output_delay set_output_delay
}
set_propagated_clock [all_clocks]

# The view's arcs are tables over the output load only, so the edge at a clock
# port is fixed when the view is written. Without the driver the port had an
# ideal edge, which the tree's first stage passes on faster than the driver's:
# on the engine of run route_engine_15 at SS the output setup checks read up
# to 10.42 ps more slack through the view than in sign-off (apb_prdata[4],
# whose pclk port has 175 ps of slew), and with the driver's slew as the
# port's transition at most 2.13 ps. The driver's delay stays out of the view.
if {!$keep_driver} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_full_name $source]
            if {![dict exists $transitions $port]} { stop "no transition of clock port $port from the reference session" }
            # An undriven port has no slew until it is given one.
            set slew [get_property $source slew_max]
            if {$slew != 0} { stop "clock port $port is driven ($slew ps of slew)" }
            set_input_transition [dict get $transitions $port] [get_ports $port]
        }
    }
}

# The view holds the latency of the tree, not the source's.
set_clock_latency -source 0 [all_clocks]

# The view's output tables take their load from the top, and the load that
# the constraints put on the ports would count a second time there. A load
# set after the parasitics is timed only once they are read again.
set_load 0 [all_outputs]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# A clock port has the driver's edge and no driver.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set slew [get_property $source slew_max]
        utl::info FLW 970 [format "Clock port %s: %.2f ps of slew." $port $slew]
        if {$keep_driver} continue
        if {abs($slew - [dict get $transitions $port]) > 0.01} {
            stop "clock port $port has $slew ps of slew, not the driver's [dict get $transitions $port] ps"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which the view
# cannot carry. The mean of each clock and the arrivals at the register that
# the constraints chose as reference are written beside the view.
set latency [open $out/${design}_$corner.latency w]
puts $latency [format "%-6s %10s %10s %10s  %s" clock mean_ps early_ps late_ps reference]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $::handoff_reference $name]} {
        set pin [dict get $::handoff_reference $name]
    } else {
        set words [at_mean_arrival $name]
        if {[llength $words] != 4} { stop "$name reaches no register" }
        set pin [lindex $words 3]
    }
    set mean [mean_clock_arrival $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    puts $latency [format "%-6s %10.2f %10.2f %10.2f  %s" $name $mean $early $late [get_full_name $pin]]
    utl::info FLW 971 [format "%s at %s: mean register arrival %.2f ps, reference %s %.2f to %.2f ps." \
        $name $corner $mean [get_full_name $pin] $early $late]
}
close $latency

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -scene $corner $out/${design}_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "HANDOFF VIEWS DONE: $design $corner"
