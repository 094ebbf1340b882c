# ============================================================================
# picture.tcl : layout pictures from a stage DEF
# ============================================================================

# Runs in openroad with QT_QPA_PLATFORM=offscreen, since the router draws no
# pictures and its databases do not load here. PICTURE_DEF names the layout,
# PICTURE_PNG the whole-die picture, and STRAP_VDD_PNG and STRAP_VSS_PNG the
# close views of the north VDD and VSS pads with their straps.
source [file join [file dirname [info script]] setup.tcl]

read_views
read_def [env_or PICTURE_DEF $::layout_dir/5_final.def]

# The north supply pads and their straps, cells and signal nets hidden so
# that the pad bands, the straps and the core ring show
gui::set_display_controls "Instances/*" visible false
foreach {name file} [list pad_vdd_n [env_or STRAP_VDD_PNG $::report_dir/5_final_strap_vdd_n.png] \
                          pad_vss_n [env_or STRAP_VSS_PNG $::report_dir/5_final_strap_vss_n.png]] {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no pad $name"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / 1000.0 - 20.0}]
  set x1 [expr {[$box xMax] / 1000.0 + 20.0}]
  set y0 [expr {[$box yMin] / 1000.0 - 60.0}]
  set y1 [expr {[$box yMax] / 1000.0 + 20.0}]
  save_image -resolution 0.25 -area [list $x0 $y0 $x1 $y1] -display_option {Nets/Signal false} $file
}

# Whole die, supply nets hidden so that the placed cells show. It comes
# last, since the hidden supplies stay hidden in later pictures.
gui::set_display_controls "Instances/*" visible true
save_image -resolution 4.5 -display_option {Nets/Power false} \
  [env_or PICTURE_PNG $::report_dir/5_final.png]
