# Standard-cell power from switching activity

source flow/common.tcl
read_libraries
read_def $::env(DEF)
read_constraints

# Parasitics from extraction where the layout has them, else from placement
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "power: parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Annotate the simulated activity and report
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 5
