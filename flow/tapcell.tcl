# Rows: none under the SRAMs or their halos

# The kit has no tap cells, so this only cuts the rows. The halo is the
# narrow one beside the SRAMs and the wide one on their pin edges.
cut_rows -halo_width_x $::env(FLOORPLAN_SIDE_HALO) -halo_width_y $::env(FLOORPLAN_PIN_HALO) \
  -row_min_width $::env(FLOORPLAN_PIN_HALO)
