set block [ord::get_db_block]

# release the lanes, the spine and the tap allocator once global placement has placed them
set released 0
foreach group [$block getGroups] {
  if {[regexp {^(lane_[0-9]+|reduction|error|allocator)$} [$group getName]]} {
    incr released [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
}
utl::info FLW 955 "$released cells released from their areas"
