# Synthesis

yosys -import
source flow/config.tcl
source flow/lib.tcl
source flow/$::env(EWU_LEVEL)/setup.tcl

set out [ewu::build_dir]

# unpack the mapping corner's Liberty, which ABC reads as plain text
file mkdir $out/lib
set libs {}
foreach lib [ewu::liberty $ewu::synth_corner $ewu::synth_flavour] {
    set plain $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    lappend libs $plain
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $ewu::dont_use {
    lappend dont_use_args -dont_use $pattern
}

# read cells and blocks as black boxes
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $ewu::block_views {
    read_liberty -overwrite -lib [string map {CORNER ss} $lib]
}

# read the RTL
ewu::say "reading the RTL of $ewu::top"
read_slang --std 1364-2005 --threads 1 --keep-hierarchy --top $ewu::top {*}$ewu::rtl
hierarchy -check -top $ewu::top
setattr -unset init

# Keep the listed units whole until they are mapped, so that their cells carry the unit's name into the layout.
# Slang names each copy of a module after its instance.
foreach module $ewu::keep_modules {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# coarse synthesis, flat but for the kept units
synth -flatten -top $ewu::top -run :fine -extra-map $ewu::carry_map
synth -top $ewu::top -run fine: -noabc -extra-map $ewu::carry_map
opt_clean -purge

# Name each flop after the register it holds, so that the scan swap can tell synchronizer stages apart.
yosys rename -wire {t:$_*DFF*}
opt -purge

# map flops and logic
ewu::say "mapping to $ewu::synth_flavour cells at $ewu::synth_corner"
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $ewu::abc_driver"
puts $constraints "set_load $ewu::abc_load"
close $constraints
abc -script $ewu::abc_script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr
opt_clean -purge

# name the mapped cells and flatten the kept units
yosys rename -enumerate
foreach module $ewu::keep_modules {
    setattr -mod -unset keep_hierarchy "$module\$*"
}
flatten
splitnets
opt_clean -purge

# Feedthroughs stay plain wires here, and the floorplan buffers every port.
hilomap -singleton -hicell {*}$ewu::tie_high -locell {*}$ewu::tie_low

# report and write
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
set stat [open $out/reports/synth_stat.txt]
set text [read $stat]
close $stat
regexp {(\d+)\s+\S+\s+cells\n} $text -> cells
regexp {Chip area for module '[^']+': ([0-9.]+)} $text -> area
ewu::say "wrote $out/synth.v with $cells cells, $area um2"
