# Square core sized for the netlist with every flop in its scan twin, at the starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge size flavour]} {
    set master [$db findMaster SDF${edge}x${size}_$flavour]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $flow_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area / $dbu / $dbu / $flow_utilization}]
set sites [expr {int(ceil(sqrt($core_area) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: %d flops, core %.3f x %.3f um for %.1f um2 of cells" \
  $flops $core_width $core_height [expr {$cell_area / $dbu / $dbu}]]

set margin $flow_core_margin
initialize_floorplan -site $flow_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
