set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(PLACED_DEF)
save_image -resolution 0.25 $::env(PICTURE)
exit
