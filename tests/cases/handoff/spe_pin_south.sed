/^  PIN halo_xm_valid$/,/^  END halo_xm_valid$/ {
  s/LAYER M6 ;/LAYER M5 ;/
  s/RECT .*/RECT  150.048 0 150.072 0.192 ;/
}
