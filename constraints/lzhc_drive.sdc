# Kept apart from the mode files, because a timing view written with a driver on clk_core counts the driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
