# ============================================================================
# engine_eco_route.tcl  Detailed routing of the route ECO, in a session of its own
# ============================================================================

# Started by engine_route_eco.tcl once for each attempt. Reads the repaired
# database ECO_ROUTE_IN (wires taken off the changed nets, global routing
# done), takes the wire off the net of each pin listed in ECO_ROUTE_CLEAR
# (one pin a line), routes, repairs antennas, places filler and writes
# ECO_ROUTE_OUT.
#
# Detailed routing can stop with DRT-1231, a pin without access point, on an
# unchanged cell whose net kept its wire (route_engine_10: the SE pin of
# u_tag_relay/relay_data[22]). The pin's name then goes to ECO_ROUTE_MISSING
# and the session exits with status 3; the caller adds it to ECO_ROUTE_CLEAR
# and starts a new session from the same database. A new session is needed:
# in route_engine_10 a second detailed_route in the session that had stopped
# began with the stopped run's violations and routed every net again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_IN) $::env(ECO_ROUTE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set clear {}
if {[file exists $::env(ECO_ROUTE_CLEAR)]} {
    set f [open $::env(ECO_ROUTE_CLEAR)]
    set clear [split [string trim [read $f]] \n]
    close $f
}
foreach name $clear {
    set cut  [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    set pin  [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$cut + 1}] end]]}]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 978 "Route ECO: the pin $name that detailed routing named is not in the design."
    }
    set net [$pin getNet]
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 980 "Route ECO: the net [$net getName] of $name has no global route to follow."
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 979 "Route ECO: $name had no access point in an earlier attempt; its net [$net getName] is routed again."
}

proc eco_detailed_route {} {
    set args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
    set ::eco_route_output ""
    if {![catch {tee -variable ::eco_route_output [list detailed_route {*}$args]} message]} {
        return
    }
    if {[regexp {Pin (\S+) does not have access point} $::eco_route_output -> name]} {
        set f [open $::env(ECO_ROUTE_MISSING) w]
        puts $f $name
        close $f
        puts "Route ECO: $name has no access point; this attempt stops."
        exit 3
    }
    utl::error FLW 976 "Route ECO: detailed routing stopped: $message"
}

eco_detailed_route
if {[repair_antennas]} {
    eco_detailed_route
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 973 "Route ECO: the design has unrouted nets."
}
set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations > 0} {
    utl::error FLW 974 "Route ECO: detailed routing ended with $violations violations."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(ECO_ROUTE_OUT)
