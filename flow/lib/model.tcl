# ============================================================================
# model.tcl
# Clean-up of a written block timing model
# ============================================================================

# The min and max clock tree paths on the clock pin are removed, because the
# model's arcs already count the block's clock insertion (its setup values
# are negative) and OpenSTA would add the tree paths on top. At the top's
# placement they read -95 ps of hold on lane outputs, and +18 ps without
# them. The supplies come out as signal inputs, so they become pg_pin
# groups, as in the sensor's views.
proc finish_timing_model {model_file} {
  set model [open $model_file]
  set text [read $model]
  close $model

  set tree_path {\n\s*timing\(\) \{\n\s*timing_sense : \w+;\n\s*timing_type : (min|max)_clock_tree_path;\n(\s*cell_(rise|fall)\(scalar\) \{\n\s*values\("[^"]*"\);\n\s*\}\n)+\s*\}}
  set removed [regsub -all $tree_path $text {} text]
  if {[string match *_clock_tree_path* $text]} {
    utl::error FLW 70 "$model_file keeps a clock tree path"
  }

  set voltage {\n(\s*)nom_voltage\s*:\s*([0-9.]+);}
  if {![regsub $voltage $text "&\n\\1voltage_map (VDD, \\2);\n\\1voltage_map (VSS, 0);" text]} {
    utl::error FLW 71 "$model_file has no nominal voltage"
  }
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set signal_pin [string map [list SUPPLY $supply] {pin\("SUPPLY"\) \{\n(\s*)direction : input;\n\s*capacitance : [0-9.]+;}]
    set pg_pin "pg_pin(\"$supply\") \{\n\\1pg_type : $type;\n\\1voltage_name : \"$supply\";"
    if {![regsub $signal_pin $text $pg_pin text]} {
      utl::error FLW 72 "$model_file has no signal pin $supply"
    }
  }

  set model [open $model_file w]
  puts -nonewline $model $text
  close $model
  utl::report "Clock tree paths removed: $removed"
}
