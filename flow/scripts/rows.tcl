# ROWS AROUND MACROS
# Rows are cut back by the halo so no cell lands against an SRAM edge.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
