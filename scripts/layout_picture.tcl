# usage: ODB=... PNG=... RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
# highlight colors in unit order: green, yellow, cyan, magenta, red, dark green
read_db $::env(ODB)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # signal wiring on M4 to M7 only, since M2 and M3 would hide the units and M8 and M9 hold the grid
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach layer {M1 V1 M2 V2 M3 V3 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # one highlight group a unit
  set group 0
  foreach unit {u_lane_array u_generator u_scorer u_refit u_match_writer u_regs} {
    select -type Inst -name "$unit/*" -highlight $group
    incr group
  }
  save_image -resolution $::env(RESOLUTION) $::env(PNG)
}

gui::show "draw_picture" false
