# ============================================================================
# sram_clock_tap.tcl  SRAM clock pins hung on an early tap of the tree
# ============================================================================

# The SRAM inputs need 50 ps of hold at every corner. Clocking the SRAMs ahead
# of the flip-flops meets it in the tree rather than with delay buffers at the
# macro pins, and their read paths have room for it. Each SRAM column gets a
# buffer of its own, driven from the tree net whose arrival lies nearest to
# the registers' mean less the lead.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(SRAM_CLOCK_LEAD_PS)
set tap_delay 35.0

# ----------------------------------------------------------------------------
# Register arrival
# ----------------------------------------------------------------------------
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    set total [expr {$total + $arrival}]
    incr count
}
set mean   [expr {$total / $count}]
set target [expr {$mean - $lead}]
utl::info FLW 941 [format "Mean register clock arrival %.1f ps at %d pins, SRAM target %.1f ps." $mean $count $target]

# ----------------------------------------------------------------------------
# Taps on the ungated tree
# ----------------------------------------------------------------------------
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set gated 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$gated} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list $inst $arrival]
}

# ----------------------------------------------------------------------------
# Column buffers
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set columns {}
foreach entry $::sram_clock_pins {
    lassign $entry name net
    regexp {u_ram_([ab])} $name -> lane
    dict lappend columns $lane [[$block findInst $name] findITerm clk]
}

# The wire from the tap to a column buffer is long, so the buffer's own delay
# is measured once it is in and the tap is then chosen again.
proc nearest_tap {taps x y target delay} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost ""
    foreach tap $taps {
        lassign $tap inst arrival
        lassign [$inst getLocation] tx ty
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + $delay - $target) + 0.1 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 942 "No tap on the ungated clock tree"
    }
    return $best
}

proc column_arrival {pins} {
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
        set worst [expr {max($worst, $arrival)}]
    }
    return $worst
}

set buffers {}
dict for {lane pins} $columns {
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    lassign [nearest_tap $taps $x $y $target $tap_delay] source arrival
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$lane]
    set net    [odb::dbNet_create $block sram_clock_$lane]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set buffers $lane [list $buffer $x $y $arrival]
}

estimate_parasitics -placement
dict for {lane entry} $buffers {
    lassign $entry buffer x y arrival
    set pins  [dict get $columns $lane]
    set delay [expr {[column_arrival $pins] - $arrival}]
    lassign [nearest_tap $taps $x $y $target $delay] source arrival
    [$buffer findITerm A] connect [[$source findITerm Y] getNet]
    utl::info FLW 943 [format "SRAM column %s on %s (%.1f ps, column buffer and wire %.1f ps)." \
        $lane [$source getName] $arrival $delay]
}

global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    utl::info FLW 944 [format "%s clock arrival %.1f ps." $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
