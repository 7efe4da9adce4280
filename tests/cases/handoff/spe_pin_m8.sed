/^  PIN halo_xm_valid$/,/^  END halo_xm_valid$/ s/LAYER M6 ;/LAYER M8 ;/
