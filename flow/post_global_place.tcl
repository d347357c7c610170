# REGION RELEASE
# The loop engine's region (macros.tcl) serves global placement. The legalizer treats a region as a fence that
# no other cell may enter, so the buffers that the later steps put among the loop's cells, which belong to no
# group, could not stay there (DPL-0036 on 649 of them). Once global placement has placed the loop's cells, the
# region is removed and every later step legalizes without it.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 98 "region release: $released groups removed after global placement"

# SCAN
source [file join [file dirname [info script]] scan_stitch.tcl]
