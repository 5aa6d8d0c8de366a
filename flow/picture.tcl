# Placement picture from a DEF. The supply wiring is left out so that cells,
# regions, macros and pins stay visible. Runs with QT_QPA_PLATFORM=offscreen.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 800 $::env(PICTURE_PNG)
