# ============================================================================
# engine_route_eco.tcl  Timing ECO on the routed engine
# ============================================================================

# Runs after the route stage, on 5_route.odb, and writes 6_1_fill.odb, which
# the finish stage reads. Repair after global routing works on estimated
# wire, and the routed design times differently: in route_engine_07 the
# broadcast to pair 3 met setup by 20.86 ps at global routing and missed it
# by 29.92 ps on the routed wire (the flow's extraction and sign-off's agree
# to the hundredth of a ps there). This stage times the routed design on its
# own extracted parasitics and repairs what fails:
#   1. extraction of the routed database, in a process of its own, since a
#      database written after extraction in the same session can lose wires,
#      and the constraints read again on its parasitics;
#   2. slew and capacitance repair, setup repair with a margin and hold repair
#      with a margin, all without removing buffers;
#   3. legalizing of the new and resized cells only, the others held;
#   4. wires taken off every net whose pins changed or moved, incremental
#      global routing and detailed routing of those nets, then filler.
# Timing after the repair reads the extracted parasitics for unchanged nets
# and the resizer's own estimate for the changed ones; the finish stage
# extracts the result again and reports it.
#
# The estimate can be wrong for the changed nets. In route_engine_13 the
# broadcast to pair 3 stood at -2.05 ps before repair; slew repair put a
# buffer into its 134 um last net, and the estimate then read +21.02 ps, but
# the routed result missed by 5.20 ps in sign-off. So the stage runs a second
# round (ROUTE_ECO_ROUND = 2) on the first round's routed database
# (ROUTE_ECO_IN), which repairs again on extracted parasitics where an
# endpoint is still below zero, and passes the database on unchanged where
# none is.

set eco_round [expr {[info exists ::env(ROUTE_ECO_ROUND)] ? $::env(ROUTE_ECO_ROUND) : 1}]
set eco_in    [expr {[info exists ::env(ROUTE_ECO_IN)] ? $::env(ROUTE_ECO_IN) : "5_route.odb"}]
utl::info FLW 985 "Route ECO, round $eco_round, on $eco_in."

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_in 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set setup_margin $::env(ROUTE_ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(ROUTE_ECO_HOLD_MARGIN_PS)
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

proc eco_slacks {label} {
    utl::info FLW 971 "Route ECO, $label:"
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -digits 2
    utl::info FLW 975 "Route ECO, $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints below zero."
    report_check_types -max_slew -max_capacitance -violators
}

# ----------------------------------------------------------------------------
# Parasitics of the routed design
# ----------------------------------------------------------------------------
set before_eco $eco_dir/route_before_eco_$eco_round
orfs_write_db $before_eco.odb
set ::env(ECO_EXTRACT_ODB)  $before_eco.odb
set ::env(ECO_EXTRACT_SPEF) $before_eco.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $before_eco.spef
}

# The port budgets count from the register at the mean clock arrival, which
# the constraints pick when they are read. The flow picked it after the tree,
# on estimated wire (u_key_queue/entries[7][32]), and sign-off, which reads the
# constraints on the routed design, picked u_spine/g_pair[3].index[5], 30 ps
# later at SS. A repair on the tree's pick put a hold buffer on res_ready that
# left it 10 ps short of setup in sign-off (route_engine_08, first pass). The
# constraints are read again here on the extracted parasitics and written out
# for the finish stage; this session then picks u_spine/g_pair[3].data[204],
# beside sign-off's. The picks need not be equal: sign-off times one corner a
# session, and this session has the slow and fast corners loaded together.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_slacks "before repair (extracted parasitics)"

# A later round with no endpoint below zero passes its database on as it is.
if {$eco_round > 1 && [sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/$eco_in $::env(RESULTS_DIR)/6_1_fill.odb
    utl::info FLW 986 "Route ECO, round $eco_round: no endpoint below zero, nothing repaired."
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each cell's master and place, and each signal net's pins, are noted first,
# so that what the repair changes can be found afterwards.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    return [lsort $pins]
}
set net_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set net_before [$net getName] [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalizing.
set touched {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires come off every net whose pins changed, or whose cells were added,
# resized or moved.
set rewire {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rewire [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
        dict set rewire $name $net
    }
}
set destroyed 0
dict for {name net} $rewire {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
utl::info FLW 972 "Route ECO: [llength $touched] cells added or resized, [dict size $rewire] nets to route again ($destroyed had wires)."
eco_slacks "after repair (extracted parasitics, changed nets estimated)"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Detailed routing, antenna repair and filler run in sessions of their own
# (engine_eco_route.tcl), each from the repaired database written here. An
# attempt that stops on a pin without access point (DRT-1231) names the pin;
# the next attempt takes that pin's net's wire off as well. The same pin
# named twice stops the stage.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $eco_dir/eco_repaired.odb
set ::env(ECO_ROUTE_IN)      eco/eco_repaired.odb
set ::env(ECO_ROUTE_SDC)     5_route.sdc
set ::env(ECO_ROUTE_CLEAR)   $eco_dir/access_pins.txt
set ::env(ECO_ROUTE_MISSING) $eco_dir/missing_pin.txt
set ::env(ECO_ROUTE_OUT)     $::env(RESULTS_DIR)/6_1_fill.odb
file delete -force $::env(ECO_ROUTE_CLEAR) $::env(ECO_ROUTE_OUT)
set cleared {}
while 1 {
    file delete -force $::env(ECO_ROUTE_MISSING)
    utl::info FLW 981 "Route ECO: detailed routing, attempt [expr {[llength $cleared] + 1}]."
    if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                     $::env(FLOW_SCRIPTS)/engine_eco_route.tcl >@ stdout 2>@ stderr} message]} {
        break
    }
    if {![file exists $::env(ECO_ROUTE_MISSING)]} {
        utl::error FLW 976 "Route ECO: detailed routing stopped: $message"
    }
    set f [open $::env(ECO_ROUTE_MISSING)]
    set name [string trim [read $f]]
    close $f
    if {$name in $cleared} {
        utl::error FLW 977 "Route ECO: $name had no access point again after its net lost its wire."
    }
    lappend cleared $name
    set f [open $::env(ECO_ROUTE_CLEAR) w]
    puts $f [join $cleared \n]
    close $f
    utl::warn FLW 982 "Route ECO: $name had no access point; the next attempt routes its net again."
}
if {![file exists $::env(ECO_ROUTE_OUT)]} {
    utl::error FLW 983 "Route ECO: the routing session wrote no database."
}
utl::info FLW 984 "Route ECO: routed after [expr {[llength $cleared] + 1}] attempts; nets routed again for access: [llength $cleared]."
