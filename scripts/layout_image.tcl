# Picture of the final layout for the README; DEF and PNG come from the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x21} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Signal and supply wires would cover the whole block, so the picture shows the macros, the cells and the clock nets.
save_image -width 800 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock true} -display_option {Misc/Instances/Names false} \
  $::env(PNG)
