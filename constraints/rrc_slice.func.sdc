# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

set period 889
set budget [expr {0.6 * $period}]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The clock pin needs a driving cell like the data pins, and a driving cell
# hides any set_input_transition on the same port. The slowest edge that the top
# delivers (about 60 ps) is therefore made by that buffer, with a 60 ps edge at
# its input, driving 6 fF of the top's wire (about 35 um) besides the pin. The
# pin then sees 58 to 60 ps at SS.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 60 -input_transition_fall 60 [get_ports clk]
set_load 6 [get_ports clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# mode
# Scan shift is off in this mode, so the shift paths are timed in the shift mode
# alone. The flow sets FLOW_SCAN_FREE to leave scan_en free, so that the shift
# paths get hold repair; every timing run holds it.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Left free, scan_en reaches the clock gates, which sit near the root of the
  # tree, with the functional budget. It changes only around shift cycles of
  # 10 ns, so the flow gives its paths two cycles.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# port groups
set sequencer_inputs [get_ports {seq_* app_data*}]
set decoder_outputs [get_ports {cmb_* cnt_count*}]
set detector_inputs [get_ports {cap_* pri_req pri_zero pri_addr* pri_phase*}]
set detector_outputs [get_ports {pri_valid pri_data*}]
set weight_inputs [get_ports {wgt_*}]
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set inputs [concat $sequencer_inputs $detector_inputs $weight_inputs $reset_inputs $scan_inputs]
set outputs [concat $decoder_outputs $detector_outputs $scan_outputs]

# drivers and loads
# The load is one spine register (0.5 fF) and about 20 um of wire at 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

# budgets
# Every slice port is registered inside the slice, and 60% of the period belongs
# to the top, counted from the mean clock arrival at the slice's registers.
set outside [at_mean_arrival clk]

# sequencer and decoder side
set_input_delay {*}$outside -max $budget $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs
set_output_delay {*}$outside -max $budget [get_ports cnt_count*]
set_output_delay {*}$outside -min 0 [get_ports cnt_count*]
# The combined words of the upper copies run the length of the spine to the
# decoder stage, and the spine registers beside the lower copies want them held
# past the copy's clock. Flat timing of the routed assembly gave up to 535 ps and
# 22.5 ps, so the top gets 580 ps and the copies hold the words 35 ps.
set_output_delay {*}$outside -max 580 [get_ports cmb_*]
set_output_delay {*}$outside -min -35 [get_ports cmb_*]

# detector side
set_input_delay {*}$outside -max $budget $detector_inputs
set_input_delay {*}$outside -min 0 $detector_inputs
set_output_delay {*}$outside -max $budget $detector_outputs
set_output_delay {*}$outside -min 0 $detector_outputs

# weights and reset
set_input_delay {*}$outside -max $budget $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_input_delay {*}$outside -max $budget $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# scan
# The chains carry no data in this mode, but their ports keep the common budget
# so that no endpoint is left unconstrained.
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
