# ============================================================================
# release_channels.tcl : bank channel fences lifted after global placement
# ============================================================================

# The channel groups have done their work once the registers stand beside
# their macros. The legalizer treats a region as a fence that no other cell
# may enter, so repair, clock and hold buffers for the channel cells would
# land outside it, tens of microns from their loads. The groups and regions
# are removed here, before any of those buffers is made.
set block    [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 13 "Released $released bank channel groups."
