# Layout picture

set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/lef
puts "picture: $stage"

# Read the kit, the macros and the layout as DEF
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(RESULTS_DIR)/$stage.def

# Draw cells and pins without the power grid
save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    $::env(REPORTS_DIR)/$stage.png
puts "picture: written $::env(REPORTS_DIR)/$stage.png"
