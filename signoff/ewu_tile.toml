# Lachute-EWU tile sign-off
include = "signoff/ewu_tile.limits.toml"
design = "designs/ewu_tile.json"

[files]
synth = "build/ewu_tile/synth.v"
odb = "build/ewu_tile/eco.odb"
gds = "build/ewu_tile/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/ewu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewu_tile.shift.sdc"]

# Port budgets of one tile in the column, against its mean clock arrival. A crossing of the tile gets
# 75 ps pin to pin, as the input and output budgets of each feedthrough add up to the period less that.

# drivers and loads, the tile above and below
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# slot-0 operands and the broadcast arrive after the column's crossings, leaving 250 ps inside
[[timing.port]]
name = ["north_op_in", "north_bc_in"]
modes = ["func"]
input_ns = [0.0, 0.705]

# feedthroughs only have to leave after the clock edge, since the tile that captures them checks hold
[[timing.port]]
name = ["south_op_out", "south_bc_out"]
modes = ["func"]
output_ns = [0.008, 0.19]

# the result register leaves within 250 ps
[[timing.port]]
name = ["north_res_out", "north_scan_ret_out"]
modes = ["func"]
output_ns = [0.008, 0.72]

[[timing.port]]
name = ["south_res_in", "south_scan_ret_in"]
modes = ["func"]
input_ns = [0.0, 0.175]

# chain hop, which leaves the register at the north edge within 150 ps and crosses a 10 um channel
[[timing.port]]
name = ["north_max_out"]
modes = ["func"]
output_ns = [0.0, 0.82]

[[timing.port]]
name = ["south_max_in", "south_chain_end"]
modes = ["func"]
input_ns = [0.0, 0.16]

# scan hop, launched by the lockup latch of the tile above on the falling edge
[[timing.port]]
name = ["north_scan_in"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["south_scan_out"]
modes = ["func"]
output_ns = [0.0, 0.30]

# scan shift at 100 MHz, a fifth of the period outside the tile
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.008, 2.0]

# the full top's testbench, which tests all sixteen tiles where they stand
[[extra_bench]]
top = "ewu_tb"
files = ["rtl/top/ewu_axil_regs.v", "rtl/top/ewu_fabric_ctrl.v", "rtl/top/ewu_job_ctrl.v", "rtl/top/ewu_skid.v",
         "rtl/top/ewu_launch.v", "rtl/top/ewu_xdispatch.v", "rtl/top/ewu_capture.v", "rtl/top/ewu_packer.v",
         "rtl/top/ewu_out_fifo.v", "rtl/top/ewu_top.v", "tb/ewu_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=formats", "+test=special", "+test=chain", "+test=backpressure", "+test=skew",
            "+test=registers", "+test=core_reset", "+test=fabric_reset", "+test=both_resets +seed=7",
            "+test=both_resets +seed=11", "+test=random +seed=3"]

# lockup latches at the end of each chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each chain's end holds the last bit through the high phase for the tile below"

[[inserted]]
hold = { "north_bc_in[74]" = 0 }
ports = ["north_scan_in", "south_scan_out"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, with the broadcast scan enable as SE"
