# ============================================================================
# engine_pre_cts.tcl  Regions released before the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# The end regions held the key and result logic through placement. The tree
# builder's buffers join no group, and the detailed placer keeps them out of
# the regions, so the regions are released once the cells stand in place.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
utl::info FLW 947 "$released placement regions released before the clock tree."

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The slices reach their registers some 350 ps after their clock pins. They
# are taken off the clock net here and hung on the spine's trunk once the
# tree of the top's own registers is built.
set ::block_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acl_slice"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::block_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 948 "[llength $::block_clock_pins] slice clock pins taken off the clock net."

source $::env(FLOW_SCRIPTS)/engine_clock_trunk.tcl
