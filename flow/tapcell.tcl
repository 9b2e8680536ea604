set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_pin [expr { round($::env(RBIN_HALO_PIN_EDGE) * $dbu) }]
set halo_other [expr { round($::env(RBIN_HALO_OTHER) * $dbu) }]

# A halo box cannot be wider on its left than on its right, so both sides of a macro get
# the pin-edge width. The far sides border the die edge or another macro's halo, but for
# the east side of engine 1's bin buffer.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    odb::dbBox_create $inst $halo_pin $halo_other $halo_pin $halo_other
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(RBIN_HALO_OTHER) \
  -halo_width_y $::env(RBIN_HALO_OTHER)
