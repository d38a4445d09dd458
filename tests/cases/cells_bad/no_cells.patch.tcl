foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
