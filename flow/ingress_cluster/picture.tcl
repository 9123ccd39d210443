# Top layout picture

set def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)
puts "picture: $def"

# Read the kit, the macros and the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def

# Draw macros, cells and pins without the power grid or the taps
# Cells show only in a close view, so PICTURE_AREA (x0 y0 x1 y1 in um) can frame one.
set view {}
if {[info exists ::env(PICTURE_AREA)]} {
    set view [list -area $::env(PICTURE_AREA)]
}
save_image {*}$view -width 3200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $image
puts "picture: written $image"
