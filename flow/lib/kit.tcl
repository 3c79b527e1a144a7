# Kit views and stage files

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the technology, cell and macro LEFs
proc read_kit_lefs {macros} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
}

# Read the cell and macro Liberty of one corner
proc read_kit_libs {corner macros} {
  set cells [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
  } $corner]
  set suffix [dict get {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m55C
  } $corner]
  set files [list $::platform_dir/lib/$cells.lib]
  foreach macro $macros {
    lappend files $::sram_dir/lib/${macro}_$suffix.lib
  }
  foreach file $files {
    read_liberty $file
  }
  return $files
}

# Read the constraints of every mode in MODES, one scene each
proc read_timing_modes {corner libraries} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
  }
  set_mode [lindex $::env(MODES) 0]
}

# Set the wire values, barred cells and tracks shared by both levels
proc apply_kit_settings {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Lay tracks at the cells' own pitch on the signal layers
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Find a placement site in whichever library holds it
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no library holds the site $name"
}

# Write the database and its DEF side by side
proc write_stage {base} {
  file mkdir [file dirname $base]
  write_db $base.odb
  write_def $base.def
  puts "stage: wrote $base.odb and $base.def"
}

# Round a length in microns down to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Hand back the ports of a bus or a single port that match a pattern
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
