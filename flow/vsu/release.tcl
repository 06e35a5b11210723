set block [ord::get_db_block]

# The stations stand in their regions now. Buffers that later repairs add
# join no group, and a fence would push them out of the channels.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
