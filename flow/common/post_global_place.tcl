source $::env(FLOW_COMMON)/scan_chains.tcl
check_constraints "scan stitching"

# REGIONS
# Regions guide global placement only. check_placement fails with
# an internal range error on a database that still holds regions, and the
# legalizer moves cells only locally, so the regions end here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
