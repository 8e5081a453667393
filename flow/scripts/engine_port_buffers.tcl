# ============================================================================
# engine_port_buffers.tcl  Input buffers and legalizing reach before routing
# ============================================================================

# The top scan inputs have no load in the RTL, so the flow's port buffering
# passes them by, and the scan stitch then joins a port straight to the first
# flip-flop. Each such input gets a buffer beside its pin.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added  0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    set buffered 0
    foreach pin [$net getITerms] {
        if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set buffered 1
        }
        lappend loads $pin
    }
    if {$buffered || ![llength $loads]} {
        continue
    }

    set name   [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set buffer [odb::dbInst_create $block $master input_buffer_$stem]
    set output [odb::dbNet_create $block input_buffer_${stem}_net]
    foreach pin $loads {
        $pin disconnect
        $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    incr added
}
global_connect
detailed_placement
utl::info FLW 955 "$added input ports buffered ahead of their logic."

# ----------------------------------------------------------------------------
# Legalizing reach
# ----------------------------------------------------------------------------
# Repair after global routing puts long-wire buffers along a net's route, and
# a net that crosses a slice gets them over the slice, up to 50 um from the
# nearest row. The legalizer's default reach of 27 um left two such buffers
# unplaced (DPL-0036), so this stage's legalizing may move a cell 60 um.
if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        ::flow_detailed_placement -max_displacement {60 60} {*}$args
    }
}
