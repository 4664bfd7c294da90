# Picture of the routed layout, drawn by OpenROAD from the final DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_PICTURE_DEF)

# Signal wires on M2 to M7 over the cells, without the supply nets, fill
# cells or the wires' shapes inside the cells
set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V*" visible false
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(ROUTED_PICTURE_PNG)
}
gui::show $draw false
