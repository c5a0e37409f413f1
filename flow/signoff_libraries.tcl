# The kit's clock-gate views pass no clock edge while the enable is held high, as in mode shift. The
# sign-off run times the registers behind those gates from copies of the libraries without that
# condition, and its copies are read here in place of the kit's.
set copies 0
foreach lib $::env(CHE_LIBS) {
  set copy $::env(CHE_SIGNOFF_LIBERTY)$lib
  if {[file exists $copy]} {
    set lib $copy
    incr copies
  }
  read_liberty $lib
}
puts "libraries: $copies of [llength $::env(CHE_LIBS)] as the sign-off run read them"
