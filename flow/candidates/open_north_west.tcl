# Floorplan candidate: the three top-neighbour stores side by side at the
# east end, so that the north row leaves one open stretch beside the pin
# channel for the window unit and pass 1, in place of two pockets between
# the stores
set north_row {
    {RM_IHPSG13_1P_256x16_c2_bm_bist *}
    channel
    open
    {RM_IHPSG13_1P_1024x64_c2_bm_bist *}
}
