# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64] {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)

# Draw cells, macros and regions, without nets

set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
save_image {*}$options -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}] $::env(PNG)
puts "wrote $::env(PNG)"
