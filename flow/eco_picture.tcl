source flow/libs.tcl
read_kit_lef
read_def $::env(PICTURE_DEF)

# NEW CELLS
# The counter's flops in one colour and its gates in another, over the
# region that holds them.
select -type Inst -name {u_report.missed_bursts*} -highlight 0
select -type Inst -name {eco_missed_*} -highlight 1
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
}
save_image -area $::env(PICTURE_AREA) -width 640 $::env(PICTURE_PNG)
exit
