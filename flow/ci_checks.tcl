source flow/libs.tcl
read_kit_liberty
read_db $::env(FLOW_OUT)/$::env(CHECK_STAGE).odb
set failures {}

# CONSTRAINTS
# Every name must match something. A clock defined anew is expected only when
# modes share a session, which this script does not do.
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "constraints: $line" }
}
set_stage_rc
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
foreach line [split [string trim $setup_log] \n] {
    if {[string trim $line] ne ""} { lappend failures "check_setup: $line" }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} { lappend failures "macro: $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro: $name has orientation [$inst getOrient]" }
    if {![$inst isFixed]} { lappend failures "macro: $name is not fixed" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
# Before detailed placement the cells are off the rails, so only the grid
# itself is checked.
set grid_options [expr {[string match *detail* $::env(CHECK_STAGE)] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$grid_options } message]} { lappend failures "supply: $net $message" }
}

foreach failure [lrange $failures 0 49] { puts "ci_checks: $failure" }
if {[llength $failures]} {
    error "ci_checks: [llength $failures] failures in $::env(CHECK_STAGE) under $::env(CHECK_SDC)"
}
puts "ci_checks: $::env(CHECK_STAGE) passes under $::env(CHECK_SDC)"
