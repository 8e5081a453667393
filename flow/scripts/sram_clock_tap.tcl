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

# A column buffer at the centre of its SRAM pins stands at the end of a row,
# beside the macro's halo, where the rails are fed from one side only: under
# the power virus it was the slice's worst drop on both rails (route_slice_04,
# 0.39% and 0.42%, 28.7 uW in 4 um2). It is moved along its row onto the
# nearest pair of M5 supply straps, whose via stacks then feed its rails where
# it draws.
proc strap_centres {} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer M5]
    set centres {}
    foreach name {VDD VSS} {
        set xs {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} {
                    continue
                }
                if {[$box getDY] > 10 * [$box getDX]} {
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        dict set centres $name [lsort -integer -unique $xs]
    }
    set pairs {}
    foreach vdd [dict get $centres VDD] {
        set best ""
        foreach vss [dict get $centres VSS] {
            if {$best eq "" || abs($vss - $vdd) < abs($best - $vdd)} {
                set best $vss
            }
        }
        if {$best ne ""} {
            lappend pairs [expr {($vdd + $best) / 2}]
        }
    }
    return $pairs
}

# The pair nearest to x whose centre leaves the buffer inside a row at y.
proc strap_place {x y width} {
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        foreach centre $::strap_pairs {
            if {$centre - $width / 2 < [$box xMin] || $centre + $width / 2 > [$box xMax]} {
                continue
            }
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
                set best $centre
            }
        }
    }
    return $best
}
set ::strap_pairs [strap_centres]
if {![llength $::strap_pairs]} {
    utl::error FLW 936 "No M5 supply strap pair found for the SRAM column buffers."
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
    set width  [[$buffer getMaster] getWidth]
    set centre [strap_place $x $y $width]
    if {$centre eq ""} {
        utl::error FLW 937 "No row at the SRAM column $lane's pins holds a strap pair."
    }
    utl::info FLW 938 [format "SRAM column %s buffer centred on the M5 strap pair at x %.3f um (pins' centre %.3f um)." \
        $lane [expr {$centre / double($dbu)}] [expr {$x / double($dbu)}]]
    set x [expr {$centre - $width / 2}]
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
