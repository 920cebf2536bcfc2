source [file join [file dirname [info script]] common.tcl]
set picture_odb [setting PICTURE_ODB build/final/l2_prefetch.odb]
set picture [setting PICTURE build/final/layout.png]

read_platform
read_db $picture_odb

# routed layout: macros and signal wiring on M2 to M7, without fill and supplies
set ::env(QT_QPA_PLATFORM) [setting QT_QPA_PLATFORM offscreen]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  save_image -width 1400 $picture
} false
