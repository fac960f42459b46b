source flow/open.tcl
source $plan/floorplan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

report_design_area
source flow/save.tcl
