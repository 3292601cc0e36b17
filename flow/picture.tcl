# ---------------------------------------------------------------------------
# picture.tcl  Image of the placed layout
# ---------------------------------------------------------------------------

source flow/settings.tcl

set stage 7_detail
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set image $build_dir/$stage.png

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Instances to mark in a second colour, such as the clusters a metal
# change uses
set marked {}
if {[info exists ::env(PICTURE_MARK)]} {
  set marked $::env(PICTURE_MARK)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# The display controls work only inside the viewer, which runs offscreen here
gui::show "
  gui::set_display_controls {Nets/Power}           visible false
  gui::set_display_controls {Nets/Ground}          visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Scale bar}       visible true
  select -type Inst -name spare_* -highlight 2
  foreach pattern {$marked} {
    select -type Inst -name \$pattern -highlight 4
  }
  save_image -width $width $image
" false

if {![file exists $image]} {
  error "no image written to $image"
}
