# Tap and end cells

source [file join [file dirname [info script]] common.tcl]
open_stage pins

# Taps at 25 um keep every cell within the kit's 30 um of a tap, and rows stop at the macro halo.
set tap_master TAPCELL_ASAP7_75t_[string range [lindex $::env(ASAP7_USE_VT) 0] 0 end-2]
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage taps
