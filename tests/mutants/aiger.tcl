yosys read_rtlil $::env(AIGER_MITER)
set options {}
foreach define $::env(AIGER_DEFINES) {
    lappend options -D $define
}
yosys read_verilog -sv {*}$options $::env(AIGER_ENV)
yosys prep -top $::env(AIGER_TOP)
yosys flatten
yosys setundef -undriven -expose

# Every clock becomes an input that may rise in any step, so tclk and lclk
# take every order of edges.
yosys clk2fflogic
yosys opt -fast
yosys techmap
yosys opt -fast
yosys abc -g AND
yosys opt_clean
yosys write_aiger -zinit $::env(AIGER_OUT)
yosys stat
