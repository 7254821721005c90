# Placement clean-up

# Drop the density caps once global placement has spread the cells
# The legalizer counts every tap under a capped area as a fault.
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "place_post: $dropped density caps dropped"
