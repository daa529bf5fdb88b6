# Floorplan candidate: the input and deblocked buffers as two stacked pairs
# at the south-west and south-east corners, with the logic reaching the
# south edge between them and the write port's pins west of the east pair
set south_row {
    {stack RM_IHPSG13_1P_256x64_c2_bm_bist u_in_buf*}
    channel
    {stack RM_IHPSG13_1P_256x64_c2_bm_bist u_dbk_buf*}
}
