source $::env(PROJECT_DIR)/flow/common/setup.tcl

read_db $build/final.odb
set die [[ord::get_db_block] getDieArea]

# macros, cells and signal routing; the supply grid and fill stay hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1000 -area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]] $::env(PICTURE)
exit
