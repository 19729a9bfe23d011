`verilator_config
// Lint scope of rtl/top and rtl/ctrl

// skip areas with lint targets of their own
lint_off -file "*/rtl/link/*"
lint_off -file "*/rtl/find/*"
lint_off -file "*/rtl/build/*"
lint_off -file "*/rtl/fit/*"
lint_off -file "*/rtl/cdc/*"
lint_off -file "*/rtl/decide/*"
lint_off -file "*/rtl/eth/*"
lint_off -file "*/rtl/readout/*"
lint_off -file "*/rtl/prims/prim_iddrx2f.v"
lint_off -file "*/rtl/prims/prim_oddrx2f.v"
lint_off -file "*/rtl/prims/prim_delayf.v"
lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*sim/prims/DP16KD.v"
lint_off -rule PINCONNECTEMPTY
