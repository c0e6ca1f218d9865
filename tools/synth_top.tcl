# gatesyn tools/synth_top.tcl: the top at the slow corner, rrc_slice kept as a
# black box; settings come from the environment that tools/top.mk sets
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries, the slice's timing view last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay one for one with the RTL and keep its polarity, so that the
# scan swap and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units are built in place as modules and written flat, so that every cell
# carries the path of its unit, and the names match the stages that guide the
# equivalence check.
set_keep_hierarchy -in_place rrc_spine rrc_sequencer rrc_weight_update rrc_registers

read_rtl -top rrc_top -blackbox rrc_slice {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay as instantiated, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/rrc_top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
