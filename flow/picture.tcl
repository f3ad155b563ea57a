source $::env(FLOW_DIR)/lef.tcl
read_def $::env(DEF_FILE)

# The supply grid hides the cells at this scale, so it is dropped from this session's copy.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PNG_FILE)
