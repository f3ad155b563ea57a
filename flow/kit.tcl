# Liberty of the kit's cells at one corner (SS, TT or FF). The kit gives the FF SIMPLE RVT file
# twice (211120 and 250407), and the older one is read, as at the other corners.
proc kit_libraries {corner} {
  set kit $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend files $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
