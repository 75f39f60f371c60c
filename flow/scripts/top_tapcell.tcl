# Well taps and end caps of mha_top

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# No rows in the head channels
# The channels carry top wiring only. A row left there gets end caps under the channel
# blockage, which the detailed placer then rejects as cells outside any row.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set channel [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$channel xMin] - 2 * [$box dy] && [$box xMax] <= [$channel xMax] + 2 * [$box dy]
            && [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
}
utl::info FLW 931 "Removed $removed row segments in the head channels"

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
