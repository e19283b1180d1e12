# Layout reader for the checks

# A check that cannot read its inputs fails.
proc check_fail {name message} {
  puts "$name: FAIL $message"
  exit 1
}
foreach variable {CHECK_DEF CHECK_LEFS FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    check_fail check "$variable is not set"
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  check_fail check "no layout $::env(CHECK_DEF)"
}

# kit views, the level's macros, the layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}

# cells that count: no macros, taps or fill
proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}
proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}
