# PARTITION VIEWS BACK
foreach {inst master} $::open_partitions {
  if { ![$inst swapMaster $master] } {
    utl::error FLW 63 "[$inst getName] does not take [$master getName] back."
  }
}
foreach blockage $::partition_blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 64 "[expr {[llength $::open_partitions] / 2}] partitions back on their views."
