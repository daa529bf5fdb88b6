# Floorplan candidate: release 3.0's rows on the smaller outline, with the
# top-neighbour stores spread over the north row and the logic in the two
# pockets between them
set north_row {
    {RM_IHPSG13_1P_256x16_c2_bm_bist *}
    channel
    {RM_IHPSG13_1P_1024x64_c2_bm_bist *}
}
