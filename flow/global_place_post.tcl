# -----------------------------------------------------------------------------
# global_place_post.tcl: release the pin-side room, stitch the chains
# -----------------------------------------------------------------------------

# The partial blockages keep room for hold buffers beside the SRAM pins during
# global placement only, because the detailed placer takes every blockage as
# a hard one.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
