# ============================================================================
# picture.tcl : layout picture from a stage DEF
# ============================================================================

# Runs in openroad with QT_QPA_PLATFORM=offscreen, since the router draws no
# pictures and its databases do not load here. PICTURE_DEF and PICTURE_PNG
# name the files.
source [file join [file dirname [info script]] setup.tcl]

read_views
read_def [env_or PICTURE_DEF $::layout_dir/2_place.def]
# Supply nets hidden, so that the placed cells show
save_image -resolution 4.5 -display_option {Nets/Power false} \
  [env_or PICTURE_PNG $::report_dir/2_place.png]
