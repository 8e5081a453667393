# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set ::scan_dbu  [$block getDbUnitsPerMicron]
set ::scan_core [$block getCoreArea]

# The clock port that drives a clock pin, through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set input [[$pin getInst] findITerm CLK]
                if {$input eq "NULL"} {
                    set input [[$pin getInst] findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------
set chains {}
foreach {chain port} $::env(SCAN_CHAINS) {
    dict lappend chains $port $chain
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $port]} {
        utl::error FLW 921 "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
# Before the clock tree, the flip-flops of one clock are cut into equal
# vertical strips, one a chain. Each strip is walked in bands of 5.4 um from
# the spine edge, turning at the end of every band, so each link stays short.
proc strip_walk {strip} {
    set core $::scan_core
    set dbu  $::scan_dbu
    set band [expr {round(5.4 * $dbu)}]
    set walk {}
    foreach flop $strip {
        lassign $flop x y inst
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend walk [list $row $key $inst]
    }
    set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
    set order {}
    foreach step $walk {
        lappend order [lindex $step 2]
    }
    return $order
}

# Once the tree is built, a shift link between two leaves of the tree sees
# their skew and the derate of all that they do not share. The chains are then
# stitched again leaf by leaf, each leaf walked to its nearest flip-flop. The
# next leaf is the nearest one under the same clock gate, or the nearest of
# all once that gate's leaves are done, so that few links cross and none is
# long.

# The flip-flops by clock leaf, each leaf keyed by its clock gate and net.
proc leaves_of {members} {
    set leaves {}
    foreach flop $members {
        set net [[[lindex $flop 2] findITerm CLK] getNet]
        dict lappend leaves [list [clock_gate $net] [$net getName]] $flop
    }
    return $leaves
}

# The key of the leaf with the flip-flop nearest to 'at', among the leaves
# under 'gate' while any is left, else among all.
proc next_leaf {leaves gate at} {
    set same [lsearch -all -inline -exact -index 0 [dict keys $leaves] $gate]
    set pending [expr {[llength $same] ? $same : [dict keys $leaves]}]
    set best ""
    set best_distance ""
    foreach key $pending {
        foreach flop [dict get $leaves $key] {
            set distance [expr {abs([lindex $flop 0] - [lindex $at 0]) + abs([lindex $flop 1] - [lindex $at 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
    }
    return $best
}

# Walks a leaf's flip-flops from 'at', each time to the nearest, until the
# leaf is done or 'room' flip-flops are taken (0: no bound). Returns the
# walk, the flip-flops left and where the walk stopped.
proc walk_leaf {rest at room} {
    set walk {}
    while {[llength $rest] && ($room == 0 || [llength $walk] < $room)} {
        set index 0
        set nearest ""
        set position 0
        foreach flop $rest {
            set distance [expr {abs([lindex $flop 0] - [lindex $at 0]) + abs([lindex $flop 1] - [lindex $at 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set position $index
            }
            incr index
        }
        set flop [lindex $rest $position]
        set rest [lreplace $rest $position $position]
        lappend walk [lindex $flop 2]
        set at [lrange $flop 0 1]
    }
    return [list $walk $rest $at]
}

proc leaf_walk {members {here {0 0}} {limit 0}} {
    set leaves [leaves_of $members]
    set order {}
    set gate ""
    while {[dict size $leaves] && ($limit == 0 || [llength $order] < $limit)} {
        set best [next_leaf $leaves $gate $here]
        set rest [dict get $leaves $best]
        dict unset leaves $best
        set gate [lindex $best 0]
        set room [expr {$limit == 0 ? 0 : $limit - [llength $order]}]
        lassign [walk_leaf $rest $here $room] walk - here
        lappend order {*}$walk
    }
    return $order
}

# A chain walked out from both of its ports at once. The two walks take a
# leaf in turn, the one that is further from its share first, each the
# nearest leaf to where it stands (under its own clock gate first), and meet
# in the middle of the chain. Walked one after the other, the first walk took
# every flip-flop near both ports when they stood close together: chain 17
# of the engine, whose ports are 76 um apart, then ended 443 um from its
# output, and the port missed its budget by 116 ps after global routing.
# Returns the walk from the input's side and the one from the output's side.
proc paired_walk {members ins outs parts} {
    set leaves [leaves_of $members]
    set here  [list $ins $outs]
    set gates [list "" ""]
    set walks [list {} {}]
    while {[dict size $leaves]} {
        set shares [lmap walk $walks part $parts {expr {$part - [llength $walk]}}]
        if {[lindex $shares 0] <= 0 && [lindex $shares 1] <= 0} {
            break
        }
        set side [expr {[lindex $shares 1] > [lindex $shares 0] ? 1 : 0}]
        set best [next_leaf $leaves [lindex $gates $side] [lindex $here $side]]
        set rest [dict get $leaves $best]
        dict unset leaves $best
        lset gates $side [lindex $best 0]
        lassign [walk_leaf $rest [lindex $here $side] [lindex $shares $side]] walk rest at
        if {[llength $rest]} {
            dict set leaves $best $rest
        }
        lset walks $side [concat [lindex $walks $side] $walk]
        lset here $side $at
    }
    return $walks
}

# The clock gate above a clock net, or the clock port's net.
proc clock_gate {net} {
    while {1} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set by_leaf [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set buffer  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

dict for {port members} $flops {
    set count  [llength [dict get $chains $port]]
    set length [expr {([llength $members] + $count - 1) / $count}]
    if {$by_leaf && [info exists ::env(SCAN_ENDS_AT_PORTS)]} {
        # Each chain is walked out from both of its ports, half from each, and
        # the two walks meet in the middle of the chain, so that both ends
        # stand by their ports. Split from one walk, a chain of the engine
        # ended 400 um from its output and missed the port's budget by 48 ps
        # in func.
        set order {}
        foreach chain [dict get $chains $port] {
            set size [expr {min($length, [llength $members])}]
            set ends {}
            foreach end {scan_in scan_out} {
                set box [[lindex [[$block findBTerm "$end\[$chain\]"] getBPins] 0] getBBox]
                lappend ends [list [$box xMin] [$box yMin]]
            }
            lassign [paired_walk $members {*}$ends [list [expr {($size + 1) / 2}] [expr {$size / 2}]]] from_in from_out
            set taken {}
            foreach inst [concat $from_in $from_out] {
                dict set taken $inst 1
            }
            set members [lmap flop $members {expr {[dict exists $taken [lindex $flop 2]] ? [continue] : $flop}}]
            lappend order {*}$from_in {*}[lreverse $from_out]
        }
    } elseif {$by_leaf} {
        set order [leaf_walk $members]
    } else {
        set order {}
        set members [lsort -integer -index 0 $members]
        while {[llength $members]} {
            lappend order {*}[strip_walk [lrange $members 0 [expr {$length - 1}]]]
            set members [lrange $members $length end]
        }
    }

    foreach chain [dict get $chains $port] {
        set walk  [lrange $order 0 [expr {$length - 1}]]
        set order [lrange $order $length end]

        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set link [$scan_in getNet]
        foreach inst $walk {
            [$inst findITerm SI] connect $link
            set link [[$inst findITerm QN] getNet]
        }

        # The RTL ties each scan output low, through a buffer or straight from
        # a tie cell. The last flip-flop takes over the buffer, or a new one.
        set out_net [$scan_out getNet]
        set driver "NULL"
        foreach pin [$out_net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
            [$driver findITerm Y] connect $out_net
            $driver setLocation {*}[[lindex $walk end] getLocation]
            $driver setPlacementStatus PLACED
        } elseif {![string match BUF* $master]} {
            utl::error FLW 922 "scan_out\[$chain\] is driven by '$master', not by a tie"
        } elseif {[info exists ::env(SCAN_ENDS_AT_PORTS)]} {
            # The port's buffer stood by the chain's old end, so it follows
            # the new one.
            $driver setLocation {*}[[lindex $walk end] getLocation]
        }
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $link
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }

        # The reach of the chain's ends to its ports, once the ports have pins.
        set reach {}
        foreach end [list $scan_in $scan_out] inst [list [lindex $walk 0] [lindex $walk end]] {
            set pins [$end getBPins]
            if {![llength $pins]} {
                continue
            }
            set box [[lindex $pins 0] getBBox]
            lassign [$inst getLocation] x y
            lappend reach [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($::scan_dbu)}]
        }
        if {[llength $reach] == 2} {
            utl::info FLW 923 [format "Scan chain %s on %s: %d flip-flops, the first %.1f um from scan_in, the last %.1f um from scan_out." \
                $chain $port [llength $walk] {*}$reach]
        } else {
            utl::info FLW 923 "Scan chain $chain on $port: [llength $walk] flip-flops (ports not placed yet)."
        }
    }
}
