# ============================================================================
# engine_pre_detail.tcl  Region members and the tag relay before legalizing
# ============================================================================

source $::env(FLOW_SCRIPTS)/region_members.tcl

# ----------------------------------------------------------------------------
# Tag relay
# ----------------------------------------------------------------------------
# The tag relay has its key queue 330 um to the west and the result merge
# 330 um to the east, so wire length leaves it anywhere between them. It is
# moved to the middle of the spine before legalizing. A region of its own
# would be too small for the global placer, which counts every tap cell into
# each region and diverged (GPL-0305).
set block [ord::get_db_block]
set die   [$block getDieArea]
set south_top    0
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acl_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {($south_top + $north_bottom) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {[string match u_tag_relay/* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        incr moved
    }
}
utl::info FLW 956 "$moved tag relay cells moved to the middle of the spine."
