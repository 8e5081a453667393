# ============================================================================
# lock_eco.tcl  Rule-table lock patched into the routed engine
# ============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

set f [open $::env(ECO_CONE)]
set cone [json::json2dict [read $f]]
close $f

# ----------------------------------------------------------------------------
# Snapshot of the start
# ----------------------------------------------------------------------------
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
set start_cells [llength [$block getInsts]]

proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return "NULL"
}

# The global router follows every edit from here on.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------
# Registers are matched by their RTL names, the part of the instance name
# before the mapper's suffix, without the netlist's escapes.
proc rtl_name {name} {
    return [string map [list "\\" ""] [lindex [split $name "\$"] 0]]
}
set registers_by_name {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set registers_by_name [rtl_name [$inst getName]] $inst
    }
}
proc routed_register {name} {
    set key [rtl_name $name]
    if {[dict exists $::registers_by_name $key]} {
        return [dict get $::registers_by_name $key]
    }
    return "NULL"
}

# A register missing from the start is new: it becomes the scan flip-flop of
# its drive and threshold, as the flow's scan swap makes every flip-flop.
set new_registers {}
dict for {name entry} [dict get $cone registers] {
    set inst_name [dict get $entry instance]
    set inst [routed_register $inst_name]
    if {($inst eq "NULL") != ($name in $::env(ECO_NEW_REGISTERS))} {
        utl::error FLW 999 "ECO: $name is [expr {$inst eq "NULL" ? "missing from" : "already in"}] the routed design, against ECO_NEW_REGISTERS."
    }
    if {$inst eq "NULL"} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [dict get $entry master] -> drive vt]} {
            utl::error FLW 990 "ECO: no scan master for the new register $inst_name ([dict get $entry master])."
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
        lappend new_registers $inst
        dict set registers_by_name [rtl_name $inst_name] $inst
        utl::info FLW 991 "ECO: new register $inst_name ([[$inst getMaster] getName])."
    }
    dict set register_insts $name $inst
}

# ----------------------------------------------------------------------------
# Sources of the cone inputs in the routed design
# ----------------------------------------------------------------------------
# An input port enters through the flow's port buffer, so the cone reads the
# buffer's output, as the logic that it replaces did.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 992 "ECO: no port $name in the routed design."
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            return [$out getNet]
        }
    }
    return $net
}

proc register_net {name pin} {
    set inst [routed_register $name]
    if {$inst eq "NULL"} {
        utl::error FLW 993 "ECO: the register $name of the new netlist is not in the routed design."
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_[string map {/ _ [ _ ] _ . _ $ _} $name]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------
proc eco_name {name} {
    return "eco1_[string map {/ _} $name]"
}

set new_cells {}
set cell_outputs {}
dict for {name cell} [dict get $cone cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        utl::error FLW 994 "ECO: no master [dict get $cell master]."
    }
    set inst [odb::dbInst_create $block $master [eco_name $name]]
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "[eco_name $name]_[[$iterm getMTerm] getName]"]
            $iterm connect $net
            dict set cell_outputs "$name/[[$iterm getMTerm] getName]" $net
        }
    }
}

proc source_net {source} {
    if {[dict exists $source port]} {
        return [port_net [dict get $source port]]
    }
    if {[dict exists $source register]} {
        return [register_net [dict get $source register] [dict get $source pin]]
    }
    return [dict get $::cell_outputs "[dict get $source cell]/[dict get $source pin]"]
}

dict for {name cell} [dict get $cone cells] {
    set inst [$block findInst [eco_name $name]]
    dict for {pin source} [dict get $cell inputs] {
        [$inst findITerm $pin] connect [source_net $source]
    }
}

# ----------------------------------------------------------------------------
# Register inputs and dead gates
# ----------------------------------------------------------------------------
set old_nets {}
dict for {name entry} [dict get $cone registers] {
    set inst [dict get $register_insts $name]
    dict for {pin source} [dict get $entry inputs] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect [source_net $source]
    }
}

# A gate whose outputs drive nothing is removed, and so in turn are the gates
# that only it read. Registers, macros and clock cells stay.
proc unread {net} {
    return [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1}]
}
set removed {}
# Row spans freed by removed gates and filler, to be filled again.
set freed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || ![unread $net]} {
        continue
    }
    set pin [driver_pin $net]
    if {$pin eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$pin getInst]
    if {[is_boundary $inst] || [string match -nocase *clk* [[$inst getMaster] getName]]} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    if {[llength [lmap other $outputs {expr {[unread $other] ? [continue] : $other}}]]} {
        continue
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    set box [$inst getBBox]
    lappend freed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
    odb::dbInst_destroy $inst
    foreach other $outputs {
        odb::dbNet_destroy $other
    }
    lappend queue {*}[lsort -unique $inputs]
}
utl::info FLW 995 "ECO: [llength $new_cells] cone cells added, [llength $removed] dead gates removed."
set f [open $eco_dir/removed_gates.txt w]
puts $f [join $removed \n]
close $f

# ----------------------------------------------------------------------------
# Place near the APB registers
# ----------------------------------------------------------------------------
# The new cells start at the middle of the registers and ports that they
# connect to, and take free sites there. Filler in a window around that point
# is taken out first; what the new cells do not cover is put back unchanged.
set xs {}
set ys {}
dict for {name entry} [dict get $cone registers] {
    set inst [dict get $register_insts $name]
    if {$inst ni $new_registers} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
foreach net [dict values $cell_outputs] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
}
set anchor_x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
set anchor_y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
utl::info FLW 996 [format "ECO: new cells placed around (%.2f, %.2f) um." \
    [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]

set need 0
foreach inst [concat $new_cells $new_registers] {
    set master [$inst getMaster]
    incr need [expr {[$master getWidth] * [$master getHeight]}]
}
set half [expr {round($::env(ECO_WINDOW_UM) * $dbu / 2)}]
set taken {}
set free 0
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $anchor_x) <= $half && abs($y - $anchor_y) <= $half} {
        set master [$inst getMaster]
        incr free [expr {[$master getWidth] * [$master getHeight]}]
        lappend taken [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
utl::info FLW 997 [format "ECO: %d filler cells taken out in a %.1f um window, %.2f um2 free for %.2f um2 of new cells." \
    [llength $taken] $::env(ECO_WINDOW_UM) [expr {$free / double($dbu * $dbu)}] [expr {$need / double($dbu * $dbu)}]]

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst [concat $new_cells $new_registers] {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Filler that no new cell overlaps goes back under its own name.
set boxes {}
foreach inst [concat $new_cells $new_registers] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set filler_removed {}
foreach filler $taken {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend filler_removed "$name ($master_name)"
        lappend freed [list $x $x1 $y $y1 $orient]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
# The gaps that the new cells leave, under removed filler and removed gates,
# take filler of their own name, so that no name of the start is used again.
# The flow's filler_placement cannot serve here: it takes the start's filler
# for free space and places new filler over it.
proc fill_freed {freed boxes} {
    set masters {}
    foreach name $::env(FILL_CELLS) {
        set master [$::db findMaster $name]
        if {$master ne "NULL"} {
            lappend masters [list [$master getWidth] $master]
        }
    }
    # Widest first; among equal widths the flow's order, primary Vt first.
    set masters [lsort -integer -decreasing -index 0 $masters]
    set count 0
    foreach span $freed {
        lassign $span x0 x1 y0 y1 orient
        # A flipped cell stands on a row of the unflipped orientation.
        set orient [string map {MY R0 R180 MX} $orient]
        set pieces [list [list $x0 $x1]]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {!($by0 < $y1 && $y0 < $by1)} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$bx1 <= $p0 || $p1 <= $bx0} {
                    lappend cut $piece
                    continue
                }
                if {$p0 < $bx0} {
                    lappend cut [list $p0 $bx0]
                }
                if {$bx1 < $p1} {
                    lappend cut [list $bx1 $p1]
                }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece cursor end
            while {$cursor < $end} {
                set chosen "NULL"
                foreach entry $masters {
                    if {[lindex $entry 0] <= $end - $cursor} {
                        set chosen [lindex $entry 1]
                        break
                    }
                }
                if {$chosen eq "NULL"} {
                    utl::error FLW 989 "ECO: a gap of [expr {$end - $cursor}] DBU at ($cursor, $y0) is narrower than every filler."
                }
                set inst [odb::dbInst_create $::block $chosen eco1_filler_$count]
                incr count
                $inst setOrient $orient
                $inst setLocation $cursor $y0
                $inst setPlacementStatus PLACED
                incr cursor [$chosen getWidth]
            }
        }
    }
    return $count
}
set filled [fill_freed $freed $boxes]
global_connect
check_placement -verbose
utl::info FLW 998 "ECO: [llength $filler_removed] filler cells removed under new cells, $restored put back, $filled new filler cells in the gaps."
set f [open $eco_dir/removed_filler.txt w]
puts $f [join $filler_removed \n]
close $f

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new flip-flops
# ----------------------------------------------------------------------------
# The clock port above a clock pin, and whether a clock gate stands between.
proc clock_root {iterm} {
    set net [$iterm getNet]
    set gated 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set pin [driver_pin $net]
        if {$pin eq "NULL"} {
            return [list "" $gated]
        }
        set inst [$pin getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return [list "" $gated]
        }
        set net [$input getNet]
    }
    return [list "" $gated]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The scan flip-flop or port that feeds a scan input, through buffers.
proc chain_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set pin [driver_pin $net]
        if {$pin eq "NULL"} {
            return "NULL"
        }
        set inst [$pin getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

set chain $::env(ECO_SCAN_CHAIN)
set pclk_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
        lassign [clock_root [$inst findITerm CLK]] port gated
        if {$port eq "pclk"} {
            lappend pclk_flops [list $inst $gated]
        }
    }
}

# Flip-flops of the chain, from its scan input
set feeds {}
foreach entry $pclk_flops {
    set inst [lindex $entry 0]
    dict set feeds [chain_source [$inst findITerm SI]] $inst
}
set scan_in [$block findBTerm "scan_in\[$chain\]"]
set walk {}
set at $scan_in
while {[dict exists $feeds $at]} {
    set at [dict get $feeds $at]
    lappend walk $at
}
utl::info FLW 1000 "ECO: scan chain $chain holds [llength $walk] flip-flops before the change."

foreach register $new_registers {
    set leaf ""
    set nearest ""
    foreach entry $pclk_flops {
        lassign $entry inst gated
        if {!$gated && ($nearest eq "" || [distance $inst $register] < $nearest)} {
            set nearest [distance $inst $register]
            set leaf [[$inst findITerm CLK] getNet]
        }
    }
    [$register findITerm CLK] connect $leaf
    utl::info FLW 1001 "ECO: [$register getName] clocked from the pclk leaf [$leaf getName]."

    # The new flip-flop goes into the link that it lengthens least.
    set best ""
    set best_cost ""
    set previous $scan_in
    foreach inst $walk {
        if {$previous eq $scan_in} {
            set box [[lindex [$scan_in getBPins] 0] getBBox]
            set span_from [expr {abs([$box xMin] - [lindex [$register getLocation] 0]) + abs([$box yMin] - [lindex [$register getLocation] 1])}]
            set span_link [expr {abs([$box xMin] - [lindex [$inst getLocation] 0]) + abs([$box yMin] - [lindex [$inst getLocation] 1])}]
        } else {
            set span_from [distance $previous $register]
            set span_link [distance $previous $inst]
        }
        set cost [expr {$span_from + [distance $register $inst] - $span_link}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_previous $previous
        }
        set previous $inst
    }
    set successor_pin [$best findITerm SI]
    set link [$successor_pin getNet]
    $successor_pin disconnect
    [$register findITerm SI] connect $link
    $successor_pin connect [[$register findITerm QN] getNet]
    [$register findITerm SE] connect [[$best findITerm SE] getNet]
    set before_name [expr {$best_previous eq $scan_in ? "scan_in\[$chain\]" : [$best_previous getName]}]
    utl::info FLW 1002 [format "ECO: [$register getName] joins scan chain $chain between %s and %s (%.1f um added)." \
        $before_name [$best getName] [expr {$best_cost / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set rewire {}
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
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -end_incremental
utl::info FLW 1003 "ECO: [dict size $rewire] nets to route again ($destroyed had wires), [llength [$block getInsts]] cells against $start_cells at the start."
set f [open $eco_dir/rerouted_nets.txt w]
puts $f [join [lsort [dict keys $rewire]] \n]
close $f

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach register [dict values $register_insts] {
    report_checks -through [$register getName]/D -digits 2 -format end
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -digits 2
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $eco_dir/eco_placed.odb

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
# Each attempt runs in a session of its own (engine_eco_route.tcl). One that
# stops on a pin without access point names the pin, and the next attempt
# takes that pin's net's wire off as well.
set ::env(ECO_ROUTE_IN)      eco/eco_placed.odb
set ::env(ECO_ROUTE_SDC)     6_1_fill.sdc
set ::env(ECO_ROUTE_CLEAR)   $eco_dir/access_pins.txt
set ::env(ECO_ROUTE_MISSING) $eco_dir/missing_pin.txt
set ::env(ECO_ROUTE_OUT)     $::env(RESULTS_DIR)/6_1_fill.odb
file delete -force $::env(ECO_ROUTE_CLEAR) $::env(ECO_ROUTE_OUT)
set cleared {}
while 1 {
    file delete -force $::env(ECO_ROUTE_MISSING)
    if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                     $::env(FLOW_SCRIPTS)/engine_eco_route.tcl >@ stdout 2>@ stderr} message]} {
        break
    }
    if {![file exists $::env(ECO_ROUTE_MISSING)]} {
        utl::error FLW 1004 "ECO: detailed routing stopped: $message"
    }
    set f [open $::env(ECO_ROUTE_MISSING)]
    set name [string trim [read $f]]
    close $f
    if {$name in $cleared} {
        utl::error FLW 1005 "ECO: $name had no access point again after its net lost its wire."
    }
    lappend cleared $name
    set f [open $::env(ECO_ROUTE_CLEAR) w]
    puts $f [join $cleared \n]
    close $f
    utl::warn FLW 1006 "ECO: $name had no access point; the next attempt routes its net again."
}
if {![file exists $::env(ECO_ROUTE_OUT)]} {
    utl::error FLW 1007 "ECO: the routing session wrote no database."
}
utl::info FLW 1008 "ECO: routed after [expr {[llength $cleared] + 1}] attempts."
