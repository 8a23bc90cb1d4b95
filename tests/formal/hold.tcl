set top $env(FORMAL_TOP)
set work $env(FORMAL_WORK)

# DESIGN
# One copy of the RTL is read with clock gates that pass every edge, so each
# register loads its next value on every edge. The registers start at their
# reset values.
set files {}
foreach file $env(FORMAL_FILES) {
  lappend files $work/design/$file
}
yosys read_slang --top $top {*}$env(FORMAL_PARAMS) {*}$files tests/formal/clock_gate_open.sv
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys sim {*}$env(FORMAL_RESETS) -n 1 -w
yosys expose {*}$env(FORMAL_EXPOSE)
yosys rename $top dut

# CHECK
# The check module holds the design and states, for each clock gate, that the
# registers behind it would load only what they hold while the gate is closed.
yosys read_verilog -formal -sv $env(FORMAL_CHECK)
yosys hierarchy -top [file rootname [file tail $env(FORMAL_CHECK)]]
yosys proc
yosys flatten
yosys opt_clean

# AIGER
# One step is one clock edge. The resets act at the edge, and the registers
# of the check module start at 0.
yosys async2sync
yosys setundef -init -zero
yosys techmap
yosys opt -fast
yosys dffunmap
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys write_aiger -zinit $work/hold.aig
