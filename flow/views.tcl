# LAYOUT AND PARASITICS
source flow/signoff_libraries.tcl
read_db $::env(CHE_ODB)
read_spef $::env(CHE_SPEF)

# CONSTRAINTS
# The timing model written here is only the frame of the delivered one, whose arcs come from the
# sign-off port timing (flow/bound_models.py). The SDC is read without its driving cells and port
# loads, so that the pins' capacitance is the block's own.
set view $::env(CHE_VIEW)
if {$view eq "liberty"} {
  proc set_driving_cell {args} {}
  proc set_load {args} {}
}
set ::clock_tree_built 1
source $::env(CHE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# SDC AS READ
if {$view eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $::env(CHE_OUTPUT)
  exit
}

# TIMING MODEL FRAME
set corner $::env(CHE_CORNER)
set model $::env(CHE_OUTPUT)
write_timing_model -library_name che_$corner -cell_name che $model

# The model lists VDD and VSS as signal inputs. They become supply pins at the corner's voltage.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  utl::error FLW 940 "views: $model has no nominal voltage"
}
set supplies {VDD primary_power VSS primary_ground}
dict for {supply kind} $supplies {
  set pin "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
  set pg "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $kind;\n    }"
  if {[regsub $pin $text $pg text] != 1} {
    utl::error FLW 941 "views: $model has no input pin $supply to turn into a supply pin"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text
set stream [open $model w]
puts -nonewline $stream $text
close $stream
puts "views: $model written at $corner, $volts V"
