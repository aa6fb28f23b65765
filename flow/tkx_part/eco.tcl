# tkx_part ECO settings

# The routed partition is left as it is. A fresh global route puts the clock tree up to 0.66 ns later than
# extraction does (u_tile_store/m_column[0] at 2.77 against 2.11 ns on part_final_3), so the ECO of run
# part_eco_3 read -0.44 ns where the route stage's extraction read +0.11 ns, repaired paths that met, and
# stopped in the buffer removal (GRT-0013). Setup and hold are closed with margins after the tree instead.
set eco_repair 0
