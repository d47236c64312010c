# openroad -no_init -exit scripts/picture.tcl, with PICTURE_DEF and PICTURE_PNG
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, without the grid and pin shapes
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}

save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
