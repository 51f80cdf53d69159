# FMA stage timing

set build $::env(FMA_BUILD)
set mapping $::env(FMA_MAPPING)

foreach lib [glob $build/lib/*.lib] {
    read_liberty $lib
}
read_verilog $build/synth_$mapping.v
link_design ewu_fma_timing

# ideal clock at 1 GHz, so each path is launch flop, logic and capture setup
create_clock -name clk -period 1000 [get_ports clk]
set_load 2.0 [all_outputs]

# report the worst path into each stage register
set summary {}
foreach {stage pattern} {1 u_fma.stage1_* 2 u_fma.stage2_* 3 u_fma.stage3_* 4 u_fma.stage4_result*} {
    set endpoints [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == D"]
    puts "fma timing: stage $stage, [llength $endpoints] endpoints"
    report_checks -path_delay max -to $endpoints -format full -digits 1
    set path [lindex [find_timing_paths -to $endpoints -path_delay max] 0]
    set last [lindex [get_property $path points] end]
    lappend summary [format "fma timing: %s stage %s arrival %6.1f ps, slack %6.1f ps, end %s" $mapping $stage \
        [get_property $last arrival] [get_property $path slack] [get_full_name [get_property $last pin]]]
}

# count one FMA, leaving out the operand flops in front of it
set fma_cells [expr {[llength [get_cells *]] - [llength [get_cells input_*]]}]
set fma_flops [expr {[llength [get_cells -filter "ref_name =~ DFF*"]] - [llength [get_cells input_*]]}]
foreach line $summary {
    puts $line
}
puts "fma timing: $mapping mapping, $fma_cells cells and $fma_flops flops in one FMA"
