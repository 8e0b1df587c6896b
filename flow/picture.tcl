# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(LAYOUT_DEF)

# Show cells, register files and pins without the supply straps
set width 1600
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
    set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
puts "picture: $::env(LAYOUT_PICTURE)"
