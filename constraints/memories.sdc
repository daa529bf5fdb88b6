# Top-neighbour store reads over two cycles

# A 1024x64 store's access (7.35 ns at the slow corner, 8.0 ns derated) does
# not fit one 8.333 ns cycle, so each read takes two: the wrapper loads its
# read-data register at the second edge after the read (read_late_q), and
# the window unit never reads one store at two edges in a row, so the
# macro's output holds still in between. The wrapper's assertion checks
# this in every testbench run, and a proof of the window unit shows it at
# any lane count (formal/store_reads.sby). The macros drive nothing but
# their wrappers' read-data registers. Hold stays at the launch edge.
set store_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
set_multicycle_path 2 -setup -from $store_macros
set_multicycle_path 1 -hold -from $store_macros
