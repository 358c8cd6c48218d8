set block [ord::get_db_block]
set db [ord::get_db]

# The density cap has served global placement. The detailed placer takes a capped blockage
# as a hard one and would empty the region, so the region lives on as an inclusive region
# that holds the spare pool.
set eco_blockage NULL
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set eco_blockage $blockage
  }
}
if {$eco_blockage eq "NULL"} {
  utl::error FLW 950 "no eco region"
}
set region [$eco_blockage getBBox]
set eco_region [odb::dbRegion_create $block eco_region]
$eco_region setRegionType INCLUSIVE
odb::dbBox_create $eco_region [$region xMin] [$region yMin] [$region xMax] [$region yMax]
# The detailed placer keeps every cell outside a group out of the group's region. A level that
# shares the region with the logic around it places the pool there without a group, and the
# region keeps only its outline.
set shared [expr {[info exists ::env(ECO_REGION_SHARED)] && $::env(ECO_REGION_SHARED)}]
if {!$shared} {
  set eco_group [odb::dbGroup_create $eco_region eco_spares]
}

# a pool of plain gates for the late change: no flops, so the tree builder is free
set kinds {NAND2x1 NOR2x1 INVx2 BUFx2 AND2x2 OR2x2 XOR2x1 AO22x1 OA21x2 AOI22x1 NAND3x1 AO21x1}
set copies 12
set columns 6
set x0 [$region xMin]
set y0 [$region yMin]
set step_x [expr {([$region xMax] - $x0) / $columns}]
set step_y [expr {([$region yMax] - $y0) / ([llength $kinds] * $copies / $columns + 1)}]
set spares {}
set ties {}
set index 0
foreach kind $kinds {
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no cell $kind"
  }
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie_$kind]
  set tie_net [odb::dbNet_create $block spare_tie_net_$kind]
  [$tie findITerm L] connect $tie_net
  for {set copy 0} {$copy < $copies} {incr copy} {
    set inst [odb::dbInst_create $block $master spare_${kind}_$copy]
    set x [expr {$x0 + ($index % $columns + 0.5) * $step_x}]
    set y [expr {$y0 + ($index / $columns + 0.5) * $step_y}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        $iterm connect $tie_net
      }
    }
    if {!$shared} {
      $eco_group addInst $inst
    }
    lappend spares spare_${kind}_$copy
    incr index
  }
  $tie setLocation [expr {int($x)}] [expr {int($y)}]
  $tie setPlacementStatus PLACED
  if {!$shared} {
    $eco_group addInst $tie
  }
  lappend ties spare_tie_$kind
  $tie_net setDoNotTouch 1
}
odb::dbBlockage_destroy $eco_blockage
global_connect
set_dont_touch [get_cells [concat $spares $ties]]
utl::info FLW 952 "[llength $spares] spare gates in the eco region"
