# ============================================================================
# layout_picture.tcl  Layout picture with chosen layers hidden
# ============================================================================

read_db $::env(LAYOUT_ODB)

# The picture needs an explicit area when no window has been drawn yet.
set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set area  [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
                [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

# Layers above the signal routing carry only supply straps, which cover the
# floorplan when drawn.
foreach layer [split [expr {[info exists ::env(LAYOUT_HIDE)] ? $::env(LAYOUT_HIDE) : ""}]] {
    if {$layer ne ""} {
        gui::set_display_controls "Layers/$layer" visible false
    }
}

save_image -area $area -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
