#!/usr/bin/env bash
# Top timing check with the tiles as black boxes

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/timing
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$build"

# unpack the LVT SS libraries
echo "timing.sh: libraries"
libs=()
for group in AO INVBUF OA SIMPLE; do
    packed=$(ls "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
    lib=$build/$(basename "$packed" .gz)
    gunzip -c "$packed" > "$lib"
    libs+=("$lib")
done
seq_lib=$(ls "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
cp "$seq_lib" "$build/"
seq_lib=$build/$(basename "$seq_lib")

# make the black boxes and the tile budget model
python3 "$root/tests/unit/top/tile_budget_lib.py" "$root/rtl/tile/ewu_tile.v" "$build/ewu_tile_budget.lib"
awk '{print} /^\);/ {exit}' "$root/rtl/tile/ewu_tile.v" > "$build/ewu_tile_ports.v"
echo endmodule >> "$build/ewu_tile_ports.v"
cat > "$build/icg_ports.v" <<'CELL'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
endmodule
CELL

# synthesize the top alone
echo "timing.sh: synthesis"
liberty_args=""
for lib in "${libs[@]}"; do
    liberty_args="$liberty_args -liberty $lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
# Extend abc's default script for -D with buffering and sizing, so that the wide selects get fanout trees.
cat > "$build/synth.ys" <<YS
read_verilog -lib $build/ewu_tile_ports.v $build/icg_ports.v
read_verilog $root/rtl/lib/ewu_clock_gate.v $root/rtl/lib/ewu_sync.v $root/rtl/lib/ewu_reset_sync.v
read_verilog $(ls "$root"/rtl/top/*.v | tr '\n' ' ')
hierarchy -check -top ewu_top
synth -flatten -top ewu_top
dfflibmap -liberty $seq_lib $dont_use
abc -D 1000 -script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-p;upsize,{D};dnsize,{D}" $liberty_args -liberty $seq_lib $dont_use
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
tee -o $build/stat.txt stat $liberty_args -liberty $seq_lib
write_verilog -noattr -noexpr $build/ewu_top.v
YS
yosys -q -l "$build/synth.log" -s "$build/synth.ys"
cells=$(awk '$NF == "cells" {print $1; exit}' "$build/stat.txt")
tiles=$(awk '$NF == "ewu_tile" {print $1; exit}' "$build/stat.txt")
flops=$(awk '$NF ~ /^DFF/ {n += $1} END {print n + 0}' "$build/stat.txt")
gates=$(awk '$NF ~ /^ICG/ {n += $1} END {print n + 0}' "$build/stat.txt")
[ -n "$cells" ] && [ "$tiles" = 16 ] || { echo "FAIL no cell count in $build/stat.txt"; exit 1; }
echo "timing.sh: $((cells - tiles)) cells of the top's own, $flops flops, $gates clock gates, $tiles tiles"

# time it at the slow corner
echo "timing.sh: timing"
cat > "$build/sta.tcl" <<TCL
foreach lib {${libs[*]} $seq_lib $build/ewu_tile_budget.lib} {
    read_liberty \$lib
}
read_verilog $build/ewu_top.v
link_design ewu_top

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty 30 [get_clocks core_clk]
set_input_delay 450 -clock core_clk [get_ports {s_axis_a_tdata* s_axis_a_tvalid s_axis_b_tdata* s_axis_b_tvalid}]
set_output_delay 450 -clock core_clk [get_ports {s_axis_a_tready s_axis_b_tready}]
set_input_delay 650 -clock core_clk [get_ports m_axis_tready]
set_output_delay 650 -clock core_clk [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# fabric_clk
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty 30 [get_clocks fabric_clk]
set_input_delay 1000 -clock fabric_clk [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_output_delay 1000 -clock fabric_clk [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# report each class of path
set summary {}
proc path_class {title from to} {
    puts "class: \$title"
    report_checks -path_delay max -from \$from -to \$to -fields {fanout} -digits 1
    set path [lindex [find_timing_paths -path_delay max -from \$from -to \$to] 0]
    lappend ::summary [format "  %-31s slack %6.1f ps, arrival %6.1f ps" \$title [get_property \$path slack] [get_property [lindex [get_property \$path points] end] arrival]]
}

set flops [get_cells -filter "ref_name =~ DFF*"]
set endpoints [concat \$flops [get_cells -filter "ref_name =~ ICG*"]]
set tiles [get_cells u_tile_*]
path_class "top registers to top registers" \$flops \$endpoints
path_class "tile outputs to top registers" \$tiles \$endpoints
path_class "top registers to tile inputs" \$flops \$tiles
path_class "input ports to registers" [all_inputs] \$endpoints
path_class "registers to output ports" \$flops [all_outputs]

puts "summary"
puts [join \$summary "\n"]
report_worst_slack -max
TCL
sta -no_init -exit -threads 3 "$build/sta.tcl" > "$build/sta.log" 2>&1 || { tail -20 "$build/sta.log"; echo "FAIL sta"; exit 1; }
sed -n '/^summary/,/^worst slack/p' "$build/sta.log"
worst=$(awk '/^worst slack/ {print $NF}' "$build/sta.log")
[ -n "$worst" ] || { echo "FAIL no slack in $build/sta.log"; exit 1; }
echo "timing.sh: report in $build/sta.log"
awk -v slack="$worst" 'BEGIN {exit !(slack + 0 >= 0)}' || { echo "FAIL negative slack $worst ps"; exit 1; }
echo "PASS timing at 1000 ps, worst slack $worst ps"
