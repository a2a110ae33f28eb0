# Usage: openroad -exit scripts/layout_picture.tcl, with PICTURE_DEF, PICTURE_LEFS and PICTURE_OUT set.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.6 $::env(PICTURE_OUT)
