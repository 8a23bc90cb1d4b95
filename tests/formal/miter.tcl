set top $env(FORMAL_TOP)
set work $env(FORMAL_WORK)

# GOLD AND MUTANT
# Each copy is read and flattened on its own, so both keep the RTL's module
# names. The registers start at their reset values and the clock gates'
# latches at 0, so the miter starts from the state after a reset. A register
# that the mutation left without a reset keeps no value in the reset and
# starts free. A file named by an absolute path, such as a kit's memory model,
# is read as it stands, and memories become registers. The RTL's own
# assertions are removed, because they check its inputs in simulation and
# would fail here on free inputs.
proc load {name} {
  global top work env
  set files {}
  foreach file $env(FORMAL_FILES) {
    if {[file pathtype $file] eq "absolute"} {
      lappend files $file
    } else {
      lappend files $work/$name/$file
    }
  }
  yosys read_slang --top $top {*}$env(FORMAL_PARAMS) {*}$files tests/unit/models/sg13g2_slgcp_1.sv
  yosys hierarchy -top $top
  yosys proc
  yosys memory_collect
  yosys memory_map
  yosys flatten
  yosys chformal -remove
  yosys sim {*}$env(FORMAL_RESETS) -n 1 -w
  yosys setattr -set init 1'b0 w:*enable_latch
  yosys rename $top $name
  yosys design -stash $name
}

load gold
load mutant
yosys design -copy-from gold -as gold gold
yosys design -copy-from mutant -as mutant mutant

# MITER
# Every output is compared at every step, and so is the state that a proof
# exposes as outputs of both copies. Where the state must be compared in a
# way of its own, the proof's check module does it.
if {$env(FORMAL_EXPOSE) ne ""} {
  yosys expose {*}$env(FORMAL_EXPOSE)
}
if {$env(FORMAL_CHECK) ne ""} {
  yosys read_verilog -formal -sv $env(FORMAL_CHECK)
  yosys hierarchy -top [file rootname [file tail $env(FORMAL_CHECK)]]
  yosys proc
  yosys flatten
  yosys rename -top miter
} else {
  yosys miter -equiv -flatten -make_assert gold mutant miter
  yosys hierarchy -top miter
  yosys delete -port miter/trigger
}

# Registers and latches of the two copies that have the same inputs, reset
# and start are merged, which leaves apart only what the mutation reaches.
for {set pass 0} {$pass < 60} {incr pass} {
  yosys opt_merge -share_all
}
yosys opt_clean

# GLOBAL CLOCK
# The clock becomes an input like the others, so a reset may come and go
# between two clock edges. The samples that the global clock takes of each
# register start at 0, except those of a register without reset.
yosys clk2fflogic
set cells {t:$ff}
foreach name $env(FORMAL_FREE) {
  lappend cells "w:*$name#sampled*" %ci1:+\$ff\[Q\] t:\$ff %i %d
}
yosys setundef -init -zero {*}$cells

# AIGER
# Undefined bits are taken as 0 in both copies alike.
yosys techmap
yosys opt -fast
yosys dffunmap
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys write_aiger -zinit $work/miter.aig
