# ============================================================================
# front_timing.tcl : slow-corner timing of one synthesized front-end unit
# ============================================================================

set top       $::env(FRONT_TOP)
set libraries $::env(FRONT_LIBERTY)
set macros    $::env(FRONT_MACROS)
set lefs      $::env(FRONT_LEF)
set output    $::env(FRONT_OUTPUT)

foreach lef $lefs {
    read_lef $lef
}
foreach library [concat $libraries $macros] {
    read_liberty $library
}
read_verilog $output.v
link_design $top

# core_clk at the slow corner, without wires or a clock tree
create_clock -name core_clk -period 1250 [get_ports clock]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_timing_derate -late 1.05
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set_timing_derate -late 1.10 $macro
}

# Unit inputs come from registers of the neighbouring units, and unit
# outputs go to their registers, so the boundary is left at zero delay
set unit_inputs [delete_from_list [all_inputs] [get_ports clock]]
set_input_delay 0 -clock core_clk $unit_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $unit_inputs
set_load 4 [all_outputs]

# Fanout and sizing repair, as the flow will do before placement
source $::env(FRONT_RC)
set_max_fanout 16 [current_design]
repair_design -pre_placement -buffer_gain 4.0
repair_timing -setup -skip_pin_swap

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -fields {net fanout} -digits 1 > $output.register.timing
# The synchronous reset reaches every unit through the top's reset
# pipeline, so its fanout is left to that pipeline
set data_inputs [delete_from_list $unit_inputs [get_ports reset]]
report_checks -path_delay max -from $data_inputs -format full -fields {net fanout} -digits 1 > $output.input.timing
report_checks -path_delay max -to [all_outputs] -format full -fields {net fanout} -digits 1 > $output.output.timing
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 > $output.endpoints.timing
report_design_area
