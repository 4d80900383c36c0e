# The floorplan check counts every instance into the utilisation, so fillers
# and decaps are taken out of the loaded layout first. Nothing is written back.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
