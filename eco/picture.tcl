# Layout picture of an ECO level database: the cells that the netlist edit
# added (named eco_cell_*) highlighted over the other cells and the signal
# routing, without the supply mesh and the fill.
# Environment: DB (the database), PICTURE (the PNG to write).
source flow/setup.tcl
read_db $::env(DB)
set picture $::env(PICTURE)
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Nets/* visible true
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Inst -name eco_cell_* -highlight 0
  gui::clear_selections
  gui::fit
  save_image -resolution 0.5 $picture
" false
if {![file exists $picture]} {
  error "no layout picture"
}
