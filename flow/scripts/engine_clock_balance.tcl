# ============================================================================
# engine_clock_balance.tcl  Trunk leaves delayed to the slices' insertion
# ============================================================================

# A slice's registers see its clock pin's arrival plus the insertion that its
# slow view gives. Each leaf of the trunk is delayed until the mean arrival of
# its registers equals that of the slice pair on its tap plus this insertion.
set block [ord::get_db_block]
set view  [open $::env(SLICE_VIEWS)/acl_slice_slow.lib]
set text  [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    utl::error FLW 951 "The slice's slow view gives no clock tree path."
}
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Registers' clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } else {
                lappend found "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# One delay buffer ahead of the loads of the net driven by a pin.
proc insert_delay {driver_pin name} {
    set block [ord::get_db_block]
    set net   [$driver_pin getNet]
    set inst  [odb::dbInst_create $block $::delay_master $name]
    set fresh [odb::dbNet_create $block ${name}_net]
    $fresh setSigType CLOCK
    $driver_pin disconnect
    $driver_pin connect $fresh
    [$inst findITerm A] connect $fresh
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[[$driver_pin getInst] getLocation]
    $inst setPlacementStatus PLACED
    return [$inst findITerm Y]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set leaf_sinks {}
foreach leaf $::clock_trunk_leaves {
    lappend leaf_sinks [clock_sinks $leaf]
}

for {set tap 0} {$tap < 4} {incr tap} {
    set slices {}
    foreach entry $::clock_trunk_blocks {
        if {[lindex $entry 1] == $tap} {
            lappend slices [lindex $entry 0]/clk
        }
    }
    foreach index [list [expr {2 * $tap}] [expr {2 * $tap + 1}]] {
        set leaf    [lindex $::clock_trunk_leaves $index]
        set sinks   [lindex $leaf_sinks $index]
        set driver  [[$block findInst clock_trunk_3_$index] findITerm Y]
        set inserted 0
        while {1} {
            estimate_parasitics -placement
            set target  [expr {[mean_arrival $slices] + $insertion}]
            set arrival [mean_arrival $sinks]
            if {$arrival >= $target - 10.0 || $inserted >= 24} {
                break
            }
            set driver [insert_delay $driver clock_delay_${index}_$inserted]
            incr inserted
        }
        utl::info FLW 952 [format "Leaf %d: %d registers at %.1f ps, slices %.1f + %.1f ps, %d delay buffers." \
            $index [llength $sinks] $arrival [mean_arrival $slices] $insertion $inserted]
    }
}
