# ============================================================================
# sdf.tcl : SDF of the routed layout at the slow and fast corners
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Variable         Default                         Meaning
# SDF_DIR          $LAYOUT_DIR                     where the SDF files are written
# SDF_DB           $LAYOUT_DIR/5_final.odb         routed layout, .odb or .def
# SDF_SPEF_SLOW    $LAYOUT_DIR/5_final_slow.spef   parasitics of the slow corner
# SDF_SPEF_FAST    $LAYOUT_DIR/5_final_fast.spef   parasitics of the fast corner
# SDF_CORNER       (both)                          slow or fast, one session each
set sdf_dir    [env_or SDF_DIR $::layout_dir]
set sdf_db     [env_or SDF_DB $::layout_dir/5_final.odb]
set sdf_corner [env_or SDF_CORNER all]
file mkdir $sdf_dir

# Corner, library file suffixes (cells, pads, SRAMs). The pads take the
# kit's own Liberty, as sign-off does.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set pad_lib_dir $::pdk_root/ihp-sg13g2/libs.ref/sg13g2_io/lib

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

if {$sdf_corner ne "all"} {
  if {![dict exists $corners $sdf_corner]} {
    error "sdf: no corner $sdf_corner"
  }
  set spef [env_or SDF_SPEF_[string toupper $sdf_corner] $::layout_dir/5_final_$sdf_corner.spef]
  foreach input [list $sdf_db $spef] {
    if {![file exists $input]} {
      error "sdf: missing $input"
    }
  }

  # One library set only, so the timer holds this corner alone
  lassign [dict get $corners $sdf_corner] cells pads srams
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty $pad_lib_dir/sg13g2_io_$pads.lib
  foreach master $::macro_masters {
    read_liberty $::sram_dir/lib/${master}_$srams.lib
  }

  # The router's own database, or its DEF where this runs in OpenROAD
  if {[file extension $sdf_db] eq ".def"} {
    read_views
    read_def $sdf_db
  } else {
    read_db $sdf_db
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  read_spef $spef
  puts "sdf: $sdf_corner corner from $sdf_db and $spef"

  # The timer leaves out the reset arcs of the registers unless told, and
  # the simulation of a reset needs them
  set sta_preset_clear_arcs_enabled 1

  # Cell names hold the hierarchy as '/', so the divider is '.' and the
  # names keep their slashes
  set sdf_file $sdf_dir/5_final_$sdf_corner.sdf
  write_sdf -divider . -digits 4 $sdf_file
  puts "sdf: wrote $sdf_file"
  exit
}

# ----------------------------------------------------------------------------
# Both corners, each in a session of its own
# ----------------------------------------------------------------------------

file mkdir $::layout_dir/logs
foreach corner [dict keys $corners] {
  set log $::layout_dir/logs/5_sdf_$corner.log
  puts "sdf: $corner"
  if {[catch {exec env SDF_CORNER=$corner [info nameofexecutable] -no_splash -threads 4 -exit \
      [info script] > $log 2>@1} message]} {
    error "sdf: $corner failed, see $log"
  }
}
puts "sdf: written to $sdf_dir"
