# ============================================================================
# acl_slice_func.sdc  Slice constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# Functional mode holds scan shift off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The slice's timing views are written without the clock's driver, which the
# view would count into every arc. The engine's tree drives the pin instead.
if {![info exists ::env(ACL_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface on clk
# ----------------------------------------------------------------------------
# Every slice input is launched by a spine register of the engine and every
# output is captured by one, with the slice input and output registers on the
# slice side. The engine side carries the clock-to-output, up to 150 um of
# repeated spine wire and the skew allowance between the levels, so it gets
# 600 ps of the cycle. The slice keeps 370 ps after uncertainty for one input
# buffer and wire to its input register, or from its output register to the pin.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 600 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

