# SLICE PREDICTOR COPY 0 TURNED, PINS AWAY FROM ITS STORE-SET COPY
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] ne "u_slice_predictor.g_copy\[0\].u_sram.u_macro"} continue
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setOrient MY
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
}
write_db $::env(BAD_ODB)
