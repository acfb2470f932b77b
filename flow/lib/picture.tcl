# Picture of a placed level, drawn from its DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the power grid and the cell pins on M1 and M2 would hide the placement
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/V1 Layers/M2 Layers/V2} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_FILE)
