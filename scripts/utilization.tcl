# Core utilization of a level

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set limit 62.0

# Read the views and the final design named by the caller's level and def
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
if {$level eq "tfe_pipe"} {
  read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
} else {
  read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_lef $pipe_lef
}
puts "util: reading $def"
if {[catch {read_def $def} message]} {
  puts "FAIL util: $level, $def cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL util: $level, $def holds no design"
  exit 1
}
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# Sum the areas by kind
# Fill and decap cells (class CORE SPACER) are left out, because the 62% is
# counted over placed instances, as the floorplan's sizing is. Taps, tie and
# antenna cells are placed instances and count, though IHP needs no taps.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set partition_area 0.0
set partitions 0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getName] eq "tfe_pipe"} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set partition_area [expr {$partition_area + double($width) * $height / $micron / $micron}]
    }
    incr partitions
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Take the partitions out of the top's core
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$level eq "tfe" && $partitions != 4} {
  puts "FAIL util: tfe holds $partitions partitions, not 4"
  exit 1
}
set region [expr {$core_area - $partition_area}]
if {$region <= 0} {
  puts "FAIL util: $level has no core area outside its partitions"
  exit 1
}

# Judge against the limit
set utilization [expr {100.0 * ($cell_area + $macro_area) / $region}]
puts [format "util: %s cells %.0f um2 (%d), macros %.0f um2 (%d), fill %.0f um2 left out, core %.0f um2, partitions %.0f um2" \
  $level $cell_area $cells $macro_area $macros $fill_area $core_area $partition_area]
puts [format "util: %s %.1f%% (limit %g%%)" $level $utilization $limit]
if {$utilization > $limit} {
  puts [format "FAIL util: %s %.1f%% is over %g%%" $level $utilization $limit]
  exit 1
}
