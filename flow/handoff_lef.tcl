source flow/libs.tcl

set lef $::env(HANDOFF_LEF)
set checks $::env(HANDOFF_CHECKS)
set top $::env(DESIGN_TOP)

set failures {}
set report {}
proc note {line} { global report; lappend report $line; puts "handoff_lef: $line" }
proc fail {line} { global failures; lappend failures $line; puts "handoff_lef: FAIL $line" }

proc finish {} {
    global report failures lef
    set channel [open $::env(HANDOFF_REPORT) w]
    puts $channel "Read-back of $lef with the platform's technology LEF, the kit's cells and SRAMs, against $::env(FLOW_OUT)/final/bsync.def"
    puts $channel [join $report \n]
    foreach failure $failures { puts $channel "FAIL $failure" }
    close $channel
    if {[llength $failures]} { exit 1 }
    puts "handoff_lef: passed"
    exit 0
}

proc shapes {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# Edge of the die that a pin shape touches.
proc edge {shape} {
    global die
    lassign $shape - x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

# KIT NAMES
# Every cell and macro of the kit and the platform, taken from the LEF text,
# so that a clash cannot hide behind the first of two masters of one name.
set kit_names {}
foreach file [concat [glob $kit/*/lef/*.lef] [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/*.lef]] {
    set channel [open $file]
    foreach {- name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $channel]] { dict set kit_names $name $file }
    close $channel
}
if {[dict size $kit_names] < 100} { fail "only [dict size $kit_names] kit cells found under $kit" }

# READ BACK
# The abstract is read after the kit's technology, cells and SRAMs, as the
# chip will read it.
read_kit_lef
set db [ord::get_db]
set libraries [$db getLibs]
read_lef -library $lef
set masters {}
foreach library [$db getLibs] {
    if {$library ni $libraries} { lappend masters {*}[$library getMasters] }
}
if {[llength $masters] != 1} {
    fail "$lef holds [llength $masters] macros, not one"
    finish
}
set master [lindex $masters 0]
set name [$master getName]
if {$name ne $top} { fail "macro $name, not $top" }
if {[dict exists $kit_names $name]} { fail "macro $name clashes with a kit cell in [dict get $kit_names $name]" }
if {[$master getType] ne "BLOCK"} { fail "macro $name is of class [$master getType], not BLOCK" }
set micron [$db getDbuPerMicron]
note [format "macro %s, class %s, size %.2f x %.2f um, no clash with %d kit cells" $name [$master getType] \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] [dict size $kit_names]]

read_def $::env(FLOW_OUT)/final/bsync.def
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
    fail "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from the macro size"
}

# PINS
# A pin of the abstract has exactly the shapes of the DEF's pin, so the
# same layer and edge. Supply pins lie inside the outline.
set terms {}
foreach mterm [$master getMTerms] {
    dict set terms [$mterm getName] [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
}
set sides {}
set buses {}
foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    set shapes [shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
    if {![dict exists $terms $pin]} {
        fail "DEF pin $pin is no pin of the abstract"
        continue
    }
    if {[dict get $terms $pin] ne $shapes} { fail "pin $pin: abstract [lrange [dict get $terms $pin] 0 1] against DEF [lrange $shapes 0 1]" }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set edges [lsort -unique [lmap shape $shapes { edge $shape }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layers ne "TopMetal1"} { fail "supply pin $pin on $layers, not TopMetal1" }
        note "supply pin $pin: [llength $shapes] straps on $layers"
        continue
    }
    if {[llength $edges] != 1 || $edges eq "inside"} { fail "pin $pin lies on $edges" }
    regsub {\[\d+\]$} $pin {} bus
    dict set buses "$edges $layers" $bus 1
    dict incr sides "$edges $layers"
}
foreach side [lsort [dict keys $sides]] {
    note [format "%-17s %3d pins: %s" $side [dict get $sides $side] [lsort [dict keys [dict get $buses $side]]]]
}
if {[dict size $terms] != [llength [$block getBTerms]]} {
    fail "abstract has [dict size $terms] pins, DEF [llength [$block getBTerms]]"
}

set channel [open $checks/ports.txt]
set ports [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
close $channel
set missing [lmap port $ports { expr {[dict exists $terms $port] ? [continue] : $port} }]
if {[llength $missing]} { fail "[llength $missing] netlist ports are no pins of the abstract: [lrange $missing 0 9]" }
note "all [llength $ports] port bits of the final netlist are pins of the abstract"

# LAYERS
# The abstract must close every layer that the layout uses: wires, supply
# shapes and the masters placed in it.
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict set used [[$decoder getLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] { if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 } }
    }
}
set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getMaster] 1 }
foreach used_master [dict keys $placed] {
    set boxes [$used_master getObstructions]
    foreach mterm [$used_master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes { if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 } }
}
set closed {}
foreach box [$master getObstructions] { dict set closed [[$box getTechLayer] getName] 1 }
if {![dict size $closed]} { fail "abstract has no obstruction" }
set routing [lmap layer [[$db getTech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set free [lmap layer $routing { expr {[dict exists $closed $layer] ? [continue] : $layer} }]
set unclosed [lmap layer [dict keys $used] { expr {[dict exists $closed $layer] ? [continue] : $layer} }]
if {[llength $unclosed]} { fail "layers used but not closed by the abstract: $unclosed" }
note "layers used by the layout: [lsort [dict keys $used]]"
note "obstructions on: [dict keys $closed]"
note "routing layers left free: $free"

finish
