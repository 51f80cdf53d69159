`verilator_config

// The bottom row's feedthrough outputs end at the die edge, and the B skid's last flag repeats the A skid's.
lint_off -rule PINCONNECTEMPTY -file "*/rtl/top/ewu_top.v"

// Slot 7 of the result bus of rows 1 to 7 only carries the zeros tied in below row 7.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ewu_top.v" -match "*_res'[127:112]*"

// Chains 8 to 10 exist only after scan insertion.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ewu_top.v" -match "*'scan_in'[10:8]*"

// Column 1's chain valid and index repeat column 0's.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ewu_xdispatch.v" -match "*'col1_chain'[5:0]*"

// Register addresses are word aligned.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ewu_axil_regs.v" -match "*addr'[1:0]*"
