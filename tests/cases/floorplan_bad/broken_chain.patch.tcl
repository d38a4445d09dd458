foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] disconnect
  break
}
