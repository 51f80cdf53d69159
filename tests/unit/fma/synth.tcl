# FMA timing synthesis

yosys -import

set build $::env(FMA_BUILD)
set root $::env(FMA_ROOT)
set mapping $::env(FMA_MAPPING)
set seq_lib $build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set lib_args {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_args -liberty [glob $build/lib/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*} {
    lappend dont_use_args -dont_use $pattern
}

# read the clock gate cell as a black box, then the RTL
read_liberty -lib $seq_lib
read_verilog $build/ewu_fma_timing.v $root/rtl/lib/ewu_clock_gate.v {*}[glob $root/rtl/tile/ewu_fma*.v]
hierarchy -check -top ewu_fma_timing

# synthesize flat with the flow's Kogge-Stone carry map, naming each flop after its register
synth -flatten -noabc -top ewu_fma_timing -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire {t:$_*DFF*}

# map flops and logic to the LVT SS cells, buffered against the flow's drive and load
dfflibmap -liberty $seq_lib {*}$dont_use_args
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
if {$mapping eq "flow"} {
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $build/abc.constr {*}$lib_args {*}$dont_use_args
} else {
    abc -D 1000 -constr $build/abc.constr {*}$lib_args {*}$dont_use_args
}
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# report and write
tee -o $build/synth_$mapping.stat stat {*}$lib_args -liberty $seq_lib
write_verilog -noattr -noexpr $build/synth_$mapping.v
