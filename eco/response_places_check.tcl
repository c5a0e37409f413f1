# Run by eco/response_places.tcl in a process of its own, so that the router of the stage's own
# session first reads the design after every other net is held: the router's checker on the box
# CHE_PLACES_BOX (database units) of the database CHE_PLACES_ODB, markers to CHE_PLACES_REPORT.
read_db $::env(CHE_PLACES_ODB)
drt::check_drc -box $::env(CHE_PLACES_BOX) -output_file $::env(CHE_PLACES_REPORT)
if {![file exists $::env(CHE_PLACES_REPORT)]} {
  error "eco: the router's checker wrote no report"
}
