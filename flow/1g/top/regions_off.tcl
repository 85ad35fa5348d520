# Bank pin registers free again for legalization
# The detailed placer keeps every other cell out of a region, which would
# leave the channel's cells without a legal site, so the regions steer
# global placement only.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
