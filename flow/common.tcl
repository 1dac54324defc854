# Common set-up of the layout stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/piedmont"}]
set report_dir $build_dir/reports
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/piedmont_func.sdc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $report_dir
set_thread_count $thread_count

set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_128x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner only: every stage up to placement is timed at SS
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_128x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

proc read_libraries {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::liberty_files { read_liberty $lib }
}

proc read_constraints {} {
  read_sdc $::sdc_file

  # Weak cells and the sub-unit drives stay out of repair; scan flops and clock gates are
  # placed only by the flow. BUFx16f stays out too: its current in one rail segment made
  # release 2.0's worst supply drop.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUFx16f_ASAP7*}
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which the grid analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
  puts "loaded $stage: [llength [[ord::get_db_block] getInsts]] instances"
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $stage"
}

# Netlist names may escape brackets and use either separator
proc plain_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

proc insts_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string first "$prefix." $name] == 0 || $name eq $prefix} {
      lappend found $inst
    }
  }
  return $found
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Scan twin of a plain flop, or an empty string
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQN?x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Repair hold with the kit's hold buffers, which the platform bars from every other repair
proc repair_hold {} {
  set hold_buffers [get_lib_cells HB*xp67_ASAP7_75t_R]
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin 5
  set_dont_use $hold_buffers
}
