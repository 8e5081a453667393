# ============================================================================
# engine_pdn.tcl  Power grid of the engine top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# M8 and M9 carry power only. Their strap pairs repeat every 6 um at the
# layers' greatest width, so every 20 um bump footprint on the 50 um bump map
# covers three straps of each supply, and each bump lands on those of its own
# supply. M7 straps run over the slices every 2.7 um and reach down to the
# slices' M6 supply pins. With pairs every 10 um on M8 and M9 and every 5.4 um
# on M7, the first routed engine dropped 3.1% at the middle of a slice.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.16
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.16

# The default via arrays break the cut spacing of V6 and of V8, so their cuts
# are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Over each slice the M7 straps stand twice as dense as the core's: pairs
# every 1.35 um at the full width of 0.544 um, 0.131 um apart. The engine's IR
# analysis draws each slice's current at the middle of each of its M6 supply
# pins, so the worst drops of route_engine_12 (9.89 mV VSS, 9.17 mV VDD) lay
# at the slices' middles, with two thirds of a slice's current going up
# through the two M7 straps nearest to them (read from sign-off's current
# file). With these straps an estimate on the floorplan's grid (slices at
# their sign-off power, the bump points as sources) fell from 9.88 to 7.87 mV
# on VSS and from 9.17 to 7.61 mV on VDD. No signal uses M7 over a slice: the
# slice's pins are on M5 at its spine edge and M6 above it is the slice's own
# (route_engine_12 had 17 um of signal wire on M7 over the slices).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells acl_slice \
    -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
