source flow/libs.tcl
read_kit_lef
read_def $::env(PICTURE_DEF)

# COUNTERS AND SPARE CELLS IN USE
# The counters' flops in one colour, the spare cells that the ECO took in
# another, and the changed nets drawn alone.
select -type Inst -name {u_report.report_drops*} -highlight 0
select -type Inst -name {u_report.missed_bursts*} -highlight 0
set file [open $::env(PICTURE_USED)]
gets $file
while {[gets $file line] >= 0} {
    select -type Inst -name [lindex [split $line ,] 0] -highlight 1
}
close $file
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
}
select -type Net -name {eco13_*} -highlight 2
save_image -area $::env(PICTURE_AREA) -width 800 $::env(PICTURE_PNG)
exit
