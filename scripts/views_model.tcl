read_db $::env(VIEWS_ODB)
set corner $::env(VIEWS_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The functional mode as signed off, less driving cells and output loads
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MODEL
# One corner per session, because with several loaded the model takes the
# slow corner's delays for every one.
set block [ord::get_db_block]
set name [$block getName]
write_timing_model -library_name ${name}_$::env(VIEWS_CORNER_NAME) -cell_name $name $::env(VIEWS_LIBERTY)

# SUPPLY PINS
# The model lists the supply ports as data inputs. They are rewritten as
# supply pins, so that the model agrees with the abstract and the powered
# netlist.
set file [open $::env(VIEWS_LIBERTY)]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  utl::error FLW 1311 "the model gives no nominal voltage"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set supply [$bterm getName]
  set pin_group "pin\\(\"$supply\"\\) \\{\[^{}\]*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {[regsub $pin_group $text $pg_group text] != 1} {
    utl::error FLW 1312 "the model has no single pin group for $supply"
  }
  append maps "  voltage_map ($supply, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text
set file [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $file $text
close $file
