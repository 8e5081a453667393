# ============================================================================
# slice_pre_cts.tcl  SRAM clock pins off the net before the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# before or after the flip-flops. They are taken off the clock net here and
# hung on an early tap of the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."
