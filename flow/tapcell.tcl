# TAPS
# Rows keep 1 um from the macros; a row piece under 14 um beside a macro is
# dropped, since it would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 \
  -halo_width_y 1 \
  -row_min_width 14
